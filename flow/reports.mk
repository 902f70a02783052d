TIMING = $(BUILD)/timing
TIMING_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
TIMING_MODES = func shift
TIMING_REPORTS = $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(TIMING)/$(mode)_$(corner).rpt))
TIMING_SOURCES = flow/timing_reports.tcl flow/setup.tcl flow/block.tcl flow/names.tcl grade3/grade3.tcl

.PHONY: timing-reports timing-reports-fault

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
