VIEWS = $(BUILD)/views
VIEW_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES = func shift
VIEW_FILES = $(VIEWS)/riverain_dfe.lef \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/riverain_dfe_$(corner).lib $(VIEWS)/riverain_dfe_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(VIEWS)/riverain_dfe_$(mode).sdc)
CLOCK_DB ?= $(BUILD)/final.odb

.PHONY: cts route eco finish views clock-report clock-report-fault

cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
finish: $(BUILD)/final.gds
views: $(VIEW_FILES)

$(BUILD)/cts.odb: $(BUILD)/place.odb flow/cts.tcl flow/clock_tree.tcl constraints/func.sdc grade3/grade3.tcl
	$(OPENROAD) flow/cts.tcl > $(BUILD)/cts.log 2>&1 || (tail -20 $(BUILD)/cts.log; exit 1)
	grep -h '^[a-z_]*:' $(BUILD)/cts_clock.txt

$(BUILD)/route.odb: $(BUILD)/cts.odb flow/route.tcl
	$(OPENROAD) flow/route.tcl > $(BUILD)/route.log 2>&1 || (tail -20 $(BUILD)/route.log; exit 1)
	grep -h 'worst slack\|tns\|violations' $(BUILD)/route.log | tail -6

# Extraction and its timing report run in a session of their own for each
# routed stage.
$(BUILD)/%_slow.spef: $(BUILD)/%.odb flow/extract.tcl flow/names.tcl
	STAGE=$* $(OPENROAD) flow/extract.tcl > $(BUILD)/extract_$*.log 2>&1 || (tail -20 $(BUILD)/extract_$*.log; exit 1)
	grep -h -A3 '^$*:' $(BUILD)/extract_$*.log

$(BUILD)/eco.odb: $(BUILD)/route.odb $(BUILD)/route_slow.spef flow/eco.tcl
	$(OPENROAD) flow/eco.tcl > $(BUILD)/eco.log 2>&1 || (tail -20 $(BUILD)/eco.log; exit 1)
	grep -h '^eco:\|worst slack\|tns' $(BUILD)/eco.log

$(BUILD)/final.gds: $(BUILD)/eco.odb $(BUILD)/eco_slow.spef flow/finish.tcl flow/stream.py
	$(OPENROAD) flow/finish.tcl > $(BUILD)/finish.log 2>&1 || (tail -20 $(BUILD)/finish.log; exit 1)
	grep -h '^stream:' $(BUILD)/finish.log

# Each view is written in a session of its own.
$(VIEWS)/riverain_dfe.lef: $(BUILD)/final.gds flow/views.tcl
	VIEW=lef $(OPENROAD) flow/views.tcl > $(BUILD)/views_lef.log 2>&1 || (tail -20 $(BUILD)/views_lef.log; exit 1)

$(VIEWS)/riverain_dfe_%.lib: $(BUILD)/final.gds flow/views.tcl constraints/func.sdc
	VIEW=$* $(OPENROAD) flow/views.tcl > $(BUILD)/views_$*.log 2>&1 || (tail -20 $(BUILD)/views_$*.log; exit 1)

# The corner's session writes its SPEF beside the Liberty.
$(VIEWS)/riverain_dfe_%.spef: $(VIEWS)/riverain_dfe_%.lib
	test -s $@

$(VIEWS)/riverain_dfe_%.sdc: $(BUILD)/final.gds flow/views.tcl constraints/%.sdc
	VIEW=$* $(OPENROAD) flow/views.tcl > $(BUILD)/views_$*.log 2>&1 || (tail -20 $(BUILD)/views_$*.log; exit 1)

# The clock check runs at both corners and fails on either. Its fault case
# is the placed database, whose clocks have no tree.
clock-report: $(CLOCK_DB)
	CLOCK_DB=$(CLOCK_DB) CLOCK_CORNER=slow $(OPENROAD) flow/clock_report.tcl
	CLOCK_DB=$(CLOCK_DB) CLOCK_CORNER=fast $(OPENROAD) flow/clock_report.tcl

clock-report-fault: $(BUILD)/place.odb
	! CLOCK_DB=$(BUILD)/place.odb CLOCK_CORNER=slow $(OPENROAD) flow/clock_report.tcl
