TIMING = $(BUILD)/timing
TIMING_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
TIMING_MODES = func shift
TIMING_REPORTS = $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(TIMING)/$(mode)_$(corner).rpt))
TIMING_SOURCES = flow/timing_reports.tcl flow/setup.tcl flow/block.tcl flow/names.tcl grade3/grade3.tcl

.PHONY: timing-reports timing-reports-fault timing-excerpt

# DERATED TIMING REPORTS
# One session for each mode and corner, on the final database with the
# SPEF of the hand-off views.
timing-reports: $(TIMING_REPORTS)
	grep -h '^timing ' $(TIMING_REPORTS:.rpt=.log)

timing_session = mkdir -p $(@D) && TIMING_MODE=$(1) TIMING_CORNER=$* $(OPENROAD) flow/timing_reports.tcl > $(@:.rpt=.log) 2>&1 \
	|| (tail -20 $(@:.rpt=.log); exit 1)

$(TIMING)/func_%.rpt: $(BUILD)/final.odb $(BUILD)/views/riverain_dfe_%.spef $(KIT)/stamp $(call stamps,$(TIMING_SOURCES) constraints/func.sdc)
	$(call timing_session,func)

$(TIMING)/shift_%.rpt: $(BUILD)/final.odb $(BUILD)/views/riverain_dfe_%.spef $(KIT)/stamp $(call stamps,$(TIMING_SOURCES) constraints/shift.sdc)
	$(call timing_session,shift)

# EXCERPT FOR THE RECORD
# RUN names the run; the excerpt goes to runs/ with the record.
timing-excerpt: $(TIMING_REPORTS)
	python3 flow/timing_excerpt.py $(TIMING) --run $(RUN) > runs/timing_$(RUN).txt

# FAULT CASES
# A corner without its SPEF, and the functional SDC without its derates.
# Each session runs in a folder of its own under faults/ and must fail.
FAULT_CORNER = ss_100C_1v60

timing-reports-fault: $(BUILD)/final.odb $(BUILD)/views/riverain_dfe_$(FAULT_CORNER).spef $(KIT)/stamp
	mkdir -p $(BUILD)/faults/no_spef $(BUILD)/faults/no_derate/views
	ln -sf $(abspath $(BUILD)/final.odb) $(BUILD)/faults/no_spef/final.odb
	! BUILD=$(BUILD)/faults/no_spef TIMING_MODE=func TIMING_CORNER=$(FAULT_CORNER) $(OPENROAD) flow/timing_reports.tcl \
		> $(BUILD)/faults/timing_no_spef.log 2>&1
	grep -h '^FAIL timing' $(BUILD)/faults/timing_no_spef.log
	ln -sf $(abspath $(BUILD)/final.odb) $(BUILD)/faults/no_derate/final.odb
	ln -sf $(abspath $(BUILD)/views/riverain_dfe_$(FAULT_CORNER).spef) $(BUILD)/faults/no_derate/views/
	sed '/grade3::derate/d' constraints/func.sdc > $(BUILD)/faults/no_derate/func.sdc
	! BUILD=$(BUILD)/faults/no_derate TIMING_SDC=$(BUILD)/faults/no_derate/func.sdc TIMING_MODE=func TIMING_CORNER=$(FAULT_CORNER) \
		$(OPENROAD) flow/timing_reports.tcl > $(BUILD)/faults/timing_no_derate.log 2>&1
	grep -h '^FAIL timing' $(BUILD)/faults/timing_no_derate.log

# HAND-OFF VIEWS READ AS A PARENT WOULD
# The abstract in a top floorplan, the GDS against the abstract, and each
# corner's timing model against the port budgets of the functional SDC.
# The views are read as they stand; make them first.
PYTHON_EXE ?= python3
VIEWS_READ = $(BUILD)/views_read
VIEWS_READ_CASES = tests/cases/views_read
VIEWS_READ_FAULTS = $(BUILD)/faults/views_read

.PHONY: views-read views-read-fault views-read-cases

views-read:
	$(PYTHON_EXE) flow/views_read.py --views $(BUILD)/views --gds $(BUILD)/final.gds --netlist $(BUILD)/final.v \
		--def $(BUILD)/final.def --pins doc/integration.rst --slacks $(BUILD)/port_slacks --out $(VIEWS_READ)

# FAULT CASES
# A test block of ten pins with its own views. The control must pass, and
# each case must fail on its own check: a pin moved off the block edge, a
# GDS pin and label moved with a wire in the open strip, a clock-to-output
# arc over its budget, a fast corner written with the slow delays, and a
# slow model without the grade derates against the block's port slacks.
VIEWS_READ_FILES = riverain_dfe.lef riverain_dfe_func.sdc riverain_dfe_shift.sdc \
	$(foreach corner,$(TIMING_CORNERS),$(foreach model,$(corner) $(corner)_shift,riverain_dfe_$(model).lib riverain_dfe_$(model)_early.lib))

views_read_run = $(PYTHON_EXE) flow/views_read.py --views $(VIEWS_READ_FAULTS)/$(2) --gds $(VIEWS_READ_FAULTS)/$(3) \
	--netlist $(VIEWS_READ_CASES)/riverain_dfe.v --def $(VIEWS_READ_CASES)/riverain_dfe.def \
	--pins $(VIEWS_READ_FAULTS)/pins.rst --slacks $(VIEWS_READ_CASES)/slacks --out $(VIEWS_READ_FAULTS)/$(1) \
	> $(VIEWS_READ_FAULTS)/$(1).log 2>&1

views-read-fault:
	mkdir -p $(VIEWS_READ_FAULTS)
	python3 flow/pin_table.py $(VIEWS_READ_CASES)/riverain_dfe.def > $(VIEWS_READ_FAULTS)/pins.rst
	$(PYTHON_EXE) $(VIEWS_READ_CASES)/make_gds.py $(VIEWS_READ_CASES)/riverain_dfe.lef $(VIEWS_READ_FAULTS)/block.gds
	$(PYTHON_EXE) $(VIEWS_READ_CASES)/make_gds.py $(VIEWS_READ_CASES)/riverain_dfe.lef $(VIEWS_READ_FAULTS)/moved_pin.gds fault
	for views in control pin_off_edge budget_miss corner_order no_derate; do \
	  mkdir -p $(VIEWS_READ_FAULTS)/$$views.views; \
	  for file in $(VIEWS_READ_FILES); do \
	    rm -f $(VIEWS_READ_FAULTS)/$$views.views/$$file; \
	    ln -s $(abspath $(VIEWS_READ_CASES))/$$file $(VIEWS_READ_FAULTS)/$$views.views/$$file; \
	  done; \
	done
	ln -sf $(abspath $(VIEWS_READ_CASES))/pin_off_edge.lef $(VIEWS_READ_FAULTS)/pin_off_edge.views/riverain_dfe.lef
	ln -sf $(abspath $(VIEWS_READ_CASES))/budget_miss_ss_100C_1v60.lib $(VIEWS_READ_FAULTS)/budget_miss.views/riverain_dfe_ss_100C_1v60.lib
	rm -f $(VIEWS_READ_FAULTS)/corner_order.views/riverain_dfe_ff_n40C_1v95.lib
	sed 's/riverain_dfe_ss_100C_1v60/riverain_dfe_ff_n40C_1v95/' $(VIEWS_READ_CASES)/riverain_dfe_ss_100C_1v60.lib \
		> $(VIEWS_READ_FAULTS)/corner_order.views/riverain_dfe_ff_n40C_1v95.lib
	ln -sf $(abspath $(VIEWS_READ_CASES))/no_derate_ss_100C_1v60.lib $(VIEWS_READ_FAULTS)/no_derate.views/riverain_dfe_ss_100C_1v60.lib
	ln -sf $(abspath $(VIEWS_READ_CASES))/no_derate_ss_100C_1v60_early.lib \
		$(VIEWS_READ_FAULTS)/no_derate.views/riverain_dfe_ss_100C_1v60_early.lib
	$(call views_read_run,control,control.views,block.gds) || (cat $(VIEWS_READ_FAULTS)/control.log; exit 1)
	! $(call views_read_run,pin_off_edge,pin_off_edge.views,block.gds)
	grep -h '^FAIL lef: pin smp_valid shape .* touches 0 block edges' $(VIEWS_READ_FAULTS)/pin_off_edge.log
	! $(call views_read_run,moved_pin,control.views,moved_pin.gds)
	grep -h '^FAIL gds: smp_valid met3 .*: no GDS pin shape covers it' $(VIEWS_READ_FAULTS)/moved_pin.log
	grep -h '^FAIL gds: GDS has met2 layout where the LEF leaves met2 open' $(VIEWS_READ_FAULTS)/moved_pin.log
	! $(call views_read_run,budget_miss,budget_miss.views,block.gds)
	grep -h '^FAIL timing_ss_100C_1v60: negative slack: sb_valid output setup' $(VIEWS_READ_FAULTS)/budget_miss.log
	! $(call views_read_run,corner_order,corner_order.views,block.gds)
	grep -h '^FAIL corners: sb_valid clock to output: ss .* not slow above fast' $(VIEWS_READ_FAULTS)/corner_order.log
	! $(call views_read_run,no_derate,no_derate.views,block.gds)
	grep -h '^FAIL block: func ss_100C_1v60 smp_valid setup: .* outside ' $(VIEWS_READ_FAULTS)/no_derate.log
	@echo "views-read-fault: control passed, 5 fault cases failed on their own checks"

# Test block views from their description
views-read-cases:
	$(PYTHON_EXE) $(VIEWS_READ_CASES)/make_cases.py $(VIEWS_READ_CASES)
