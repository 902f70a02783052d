VIEWS = $(BUILD)/views
VIEW_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES = func shift
VIEW_MODELS = $(foreach corner,$(VIEW_CORNERS),riverain_dfe_$(corner) riverain_dfe_$(corner)_shift)
VIEW_FILES = $(VIEWS)/riverain_dfe.lef \
	$(foreach model,$(VIEW_MODELS),$(VIEWS)/$(model).lib $(VIEWS)/$(model)_early.lib) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/riverain_dfe_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(VIEWS)/riverain_dfe_$(mode).sdc)
FUNC_MODELS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/riverain_dfe_$(corner).lib)
SHIFT_MODELS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/riverain_dfe_$(corner)_shift.lib)
PORT_SLACKS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(BUILD)/port_slacks/$(mode)_$(corner).tsv))
MODEL_SOURCES = flow/views.tcl flow/timing_model.tcl flow/view_budgets.tcl grade3/grade3.tcl
CLOCK_DB ?= $(BUILD)/final.odb

.PHONY: cts route eco finish views clock-report clock-report-fault trunk-spacing-fault

cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
finish: $(BUILD)/final.gds
views: $(VIEW_FILES) $(PORT_SLACKS)

$(BUILD)/cts.odb: $(BUILD)/place.odb $(call stamps,flow/cts.tcl flow/clock_tree.tcl flow/clock_corrections.txt constraints/func.sdc grade3/grade3.tcl)
	$(OPENROAD) flow/cts.tcl > $(BUILD)/cts.log 2>&1 || (tail -20 $(BUILD)/cts.log; exit 1)
	grep -h '^[a-z_]*:' $(BUILD)/cts_clock.txt

$(BUILD)/grt.odb: $(BUILD)/cts.odb $(call stamps,flow/route.tcl)
	$(OPENROAD) flow/route.tcl > $(BUILD)/route.log 2>&1 || (tail -20 $(BUILD)/route.log; exit 1)
	grep -h 'worst slack\|tns' $(BUILD)/route.log | tail -3

# Sessions of flow/trunk_runs.tcl on $(BUILD)/$(1)_rounds.odb with $(2)
# threads, until one writes $(BUILD)/$(1).odb.
define trunk_runs
for session in 1 2 3 4 5 6 7; do \
	  RUNS_TAG=$(1) RUNS_THREADS=$(2) RUNS_SESSION=$$session $(OPENROAD) flow/trunk_runs.tcl > $(BUILD)/$(1)_runs_$$session.log 2>&1 || { tail -20 $(BUILD)/$(1)_runs_$$session.log; exit 1; }; \
	  grep -h '^runs:\|^time:' $(BUILD)/$(1)_runs_$$session.log; \
	  if [ -f $(BUILD)/$(1).odb ]; then break; fi; \
	done
endef

# The trunk nets are routed first and alone, kept below met3 to windows
# around their pins, and then each net that still runs below met3 alone
# with the other trunk wires held. The other nets follow with every
# trunk wire held.
$(BUILD)/route_trunks.odb: $(BUILD)/grt.odb $(call stamps,flow/route_trunks.tcl flow/trunk_runs.tcl flow/trunk_guides.tcl flow/held_wires.tcl flow/diodes.tcl)
	rm -f $@ $(BUILD)/route_trunks_rounds.odb $(BUILD)/route_trunks_[0-9].odb $(BUILD)/route_trunks_[0-9].log \
	  $(BUILD)/route_trunks_runs_[0-9].odb $(BUILD)/route_trunks_runs_[0-9].log
	for round in 1 2 3 4 5 6 7 8; do \
	  TRUNK_ROUND=$$round $(OPENROAD) flow/route_trunks.tcl > $(BUILD)/route_trunks_$$round.log 2>&1 || { tail -20 $(BUILD)/route_trunks_$$round.log; exit 1; }; \
	  grep -h '^trunks:\|^trunk guides:' $(BUILD)/route_trunks_$$round.log; \
	  if [ -f $(BUILD)/route_trunks_rounds.odb ]; then break; fi; \
	done
	test -f $(BUILD)/route_trunks_rounds.odb
	$(call trunk_runs,route_trunks,8)
	test -f $@

$(BUILD)/route_drt.odb: $(BUILD)/route_trunks.odb $(call stamps,flow/route_signals.tcl flow/trunk_guides.tcl flow/held_wires.tcl flow/diodes.tcl)
	$(OPENROAD) flow/route_signals.tcl > $(BUILD)/route_signals.log 2>&1 || (tail -20 $(BUILD)/route_signals.log; exit 1)
	grep -h '^signals:\|^time:' $(BUILD)/route_signals.log

# Diodes that the detailed routes still need are placed and routed in a
# stage of their own, with the clock wires held.
$(BUILD)/route.odb: $(BUILD)/route_drt.odb $(call stamps,flow/antenna.tcl flow/held_wires.tcl flow/diodes.tcl)
	$(OPENROAD) flow/antenna.tcl > $(BUILD)/antenna.log 2>&1 || (tail -20 $(BUILD)/antenna.log; exit 1)
	grep -h '^antenna:' $(BUILD)/antenna.log

# Extraction and its timing report run in a session of their own for each
# routed stage.
$(BUILD)/%_slow.spef: $(BUILD)/%.odb $(call stamps,flow/extract.tcl flow/names.tcl)
	STAGE=$* $(OPENROAD) flow/extract.tcl > $(BUILD)/extract_$*.log 2>&1 || (tail -20 $(BUILD)/extract_$*.log; exit 1)
	grep -h -A3 '^$*:' $(BUILD)/extract_$*.log

# The ECO patches the routed database with the clock wires held, in two
# passes: the second reads the extraction of the first's result. That
# result becomes eco.odb only when extraction shows no figure worse than
# the routed database's, in either mode at any corner, clocks included.
$(BUILD)/eco_patched.odb: $(BUILD)/route.odb $(BUILD)/route_slow.spef $(call stamps,flow/eco.tcl flow/held_wires.tcl flow/diodes.tcl)
	ECO_SOURCE=route ECO_TAG=eco $(OPENROAD) flow/eco.tcl > $(BUILD)/eco.log 2>&1 || (tail -20 $(BUILD)/eco.log; exit 1)
	grep -h '^eco:' $(BUILD)/eco.log

$(BUILD)/eco2_patched.odb: $(BUILD)/eco_patched.odb $(BUILD)/eco_patched_slow.spef $(call stamps,flow/eco.tcl flow/held_wires.tcl flow/diodes.tcl)
	ECO_SOURCE=eco_patched ECO_TAG=eco2 $(OPENROAD) flow/eco.tcl > $(BUILD)/eco2.log 2>&1 || (tail -20 $(BUILD)/eco2.log; exit 1)
	grep -h '^eco:' $(BUILD)/eco2.log

$(BUILD)/timing_%_func.txt: $(BUILD)/%_slow.spef $(call stamps,flow/stage_timing.tcl constraints/func.sdc)
	STAGE=$* MODE=func $(OPENROAD) flow/stage_timing.tcl > $(BUILD)/timing_$*_func.log 2>&1 || (tail -20 $(BUILD)/timing_$*_func.log; exit 1)

$(BUILD)/timing_%_shift.txt: $(BUILD)/%_slow.spef $(call stamps,flow/stage_timing.tcl constraints/shift.sdc)
	STAGE=$* MODE=shift $(OPENROAD) flow/stage_timing.tcl > $(BUILD)/timing_$*_shift.log 2>&1 || (tail -20 $(BUILD)/timing_$*_shift.log; exit 1)

# The clock report's own verdict is read later; here only its figures.
$(BUILD)/clock_%_slow.txt $(BUILD)/clock_%_fast.txt: $(BUILD)/%.odb $(call stamps,flow/clock_report.tcl)
	rm -f $(BUILD)/clock_$*_slow.txt $(BUILD)/clock_$*_fast.txt
	-CLOCK_DB=$(BUILD)/$*.odb CLOCK_CORNER=slow CLOCK_SUMMARY=$(BUILD)/clock_$*_slow.txt $(OPENROAD) flow/clock_report.tcl > $(BUILD)/clock_$*_slow.log 2>&1
	-CLOCK_DB=$(BUILD)/$*.odb CLOCK_CORNER=fast CLOCK_SUMMARY=$(BUILD)/clock_$*_fast.txt $(OPENROAD) flow/clock_report.tcl > $(BUILD)/clock_$*_fast.log 2>&1
	test -s $(BUILD)/clock_$*_slow.txt && test -s $(BUILD)/clock_$*_fast.txt

ECO_SUMMARIES = $(foreach stage,route eco_patched eco2_patched,$(BUILD)/timing_$(stage)_func.txt $(BUILD)/timing_$(stage)_shift.txt \
	$(BUILD)/clock_$(stage)_slow.txt $(BUILD)/clock_$(stage)_fast.txt)

# The better of the two passes is kept, and it may be no worse than the
# routed database.
$(BUILD)/eco.odb: $(BUILD)/eco2_patched.odb $(ECO_SUMMARIES) $(call stamps,flow/eco_compare.tcl flow/eco_choice.tcl)
	CHOICE=$(BUILD)/eco_choice.txt tclsh flow/eco_choice.tcl > $(BUILD)/eco_choice.log 2>&1 || (cat $(BUILD)/eco_choice.log; exit 1)
	cat $(BUILD)/eco_choice.log
	kept=$$(cat $(BUILD)/eco_choice.txt); \
	PATCHED=$$kept tclsh flow/eco_compare.tcl > $(BUILD)/eco_compare.log 2>&1 || { cat $(BUILD)/eco_compare.log; exit 1; }; \
	cat $(BUILD)/eco_compare.log; \
	cp $(BUILD)/$$kept.odb $@; \
	for corner in slow typical fast; do cp $(BUILD)/$${kept}_$$corner.spef $(BUILD)/eco_$$corner.spef; done

$(BUILD)/eco_slow.spef: $(BUILD)/eco.odb
	test -s $@

$(BUILD)/final.gds: $(BUILD)/eco.odb $(BUILD)/eco_slow.spef $(call stamps,flow/finish.tcl flow/stream.py)
	$(OPENROAD) flow/finish.tcl > $(BUILD)/finish.log 2>&1 || (tail -20 $(BUILD)/finish.log; exit 1)
	grep -h '^stream:' $(BUILD)/finish.log

# Each view is written in a session of its own.
$(VIEWS)/riverain_dfe.lef: $(BUILD)/final.gds $(call stamps,flow/views.tcl)
	VIEW=lef $(OPENROAD) flow/views.tcl > $(BUILD)/views_lef.log 2>&1 || (tail -20 $(BUILD)/views_lef.log; exit 1)

# The functional model's session extracts its corner and writes the SPEF
# before its Liberty, and the shift model's session reads that SPEF. Each
# writes a late and an early file.
$(SHIFT_MODELS): $(VIEWS)/riverain_dfe_%_shift.lib: $(VIEWS)/riverain_dfe_%.lib $(VIEWS)/riverain_dfe_shift.sdc \
		$(call stamps,$(MODEL_SOURCES) constraints/shift.sdc)
	VIEW=$*_shift $(OPENROAD) flow/views.tcl > $(BUILD)/views_$*_shift.log 2>&1 || (tail -20 $(BUILD)/views_$*_shift.log; exit 1)
	grep -h '^model ' $(BUILD)/views_$*_shift.log

$(FUNC_MODELS:.lib=_early.lib) $(SHIFT_MODELS:.lib=_early.lib): $(VIEWS)/riverain_dfe_%_early.lib: $(VIEWS)/riverain_dfe_%.lib
	test -s $@

$(FUNC_MODELS): $(VIEWS)/riverain_dfe_%.lib: $(BUILD)/final.gds $(VIEWS)/riverain_dfe_func.sdc $(call stamps,$(MODEL_SOURCES) constraints/func.sdc)
	VIEW=$* $(OPENROAD) flow/views.tcl > $(BUILD)/views_$*.log 2>&1 || (tail -20 $(BUILD)/views_$*.log; exit 1)
	grep -h '^model ' $(BUILD)/views_$*.log

# The corner's session writes its SPEF beside the Liberty.
$(FUNC_MODELS:.lib=.spef): $(VIEWS)/riverain_dfe_%.spef: $(VIEWS)/riverain_dfe_%.lib
	test -s $@

$(VIEWS)/riverain_dfe_%.sdc: $(BUILD)/final.gds $(call stamps,flow/views.tcl constraints/%.sdc)
	VIEW=$* $(OPENROAD) flow/views.tcl > $(BUILD)/views_$*.log 2>&1 || (tail -20 $(BUILD)/views_$*.log; exit 1)

# The block's own port slacks under the budgets of the SDC view, moved to
# the clock pin as the views read moves them, for holding each model
# against the routed netlist.
$(BUILD)/port_slacks/func_%.tsv: $(VIEWS)/riverain_dfe_%.lib $(VIEWS)/riverain_dfe_func.sdc $(call stamps,flow/port_slacks.tcl flow/view_budgets.tcl)
	PORTS_MODE=func PORTS_CORNER=$* $(OPENROAD) flow/port_slacks.tcl > $(BUILD)/port_slacks_func_$*.log 2>&1 \
		|| (tail -20 $(BUILD)/port_slacks_func_$*.log; exit 1)

$(BUILD)/port_slacks/shift_%.tsv: $(VIEWS)/riverain_dfe_%_shift.lib $(VIEWS)/riverain_dfe_shift.sdc $(call stamps,flow/port_slacks.tcl flow/view_budgets.tcl)
	PORTS_MODE=shift PORTS_CORNER=$* $(OPENROAD) flow/port_slacks.tcl > $(BUILD)/port_slacks_shift_$*.log 2>&1 \
		|| (tail -20 $(BUILD)/port_slacks_shift_$*.log; exit 1)

# The clock check runs at both corners, followed by the trunk spacing check.
# Each runs even when an earlier one has failed, and the target fails on any.
# The clock check's fault case is the placed database, whose clocks have no
# tree.
clock-report: $(CLOCK_DB)
	status=0; \
	CLOCK_DB=$(CLOCK_DB) CLOCK_CORNER=slow $(OPENROAD) flow/clock_report.tcl || status=1; \
	CLOCK_DB=$(CLOCK_DB) CLOCK_CORNER=fast $(OPENROAD) flow/clock_report.tcl || status=1; \
	CLOCK_DB=$(CLOCK_DB) $(OPENROAD) flow/trunk_spacing.tcl || status=1; \
	exit $$status

clock-report-fault: $(BUILD)/place.odb
	! CLOCK_DB=$(BUILD)/place.odb CLOCK_CORNER=slow $(OPENROAD) flow/clock_report.tcl

# The spacing check's fault cases are small blocks read from DEF, each with
# one shape of another net closer to a trunk wire than the rule allows, and
# one with no trunk wire at the rule's width. The good block must pass.
trunk-spacing-fault: $(KIT)/stamp
	bash tests/trunk_spacing/faults.sh $(BUILD)/faults/trunk_spacing

# Hold at every SRAM data, address and control pin in each mode at each
# corner, on a placed database with its tree (the tree stage's by default).
HOLD_DB ?= $(BUILD)/cts.odb
.PHONY: macro-hold
macro-hold: $(HOLD_DB)
	for mode in func shift; do \
	  MODE=$$mode HOLD_DB=$(HOLD_DB) HOLD_REPORT=$(BUILD)/macro_hold_$$mode.txt $(OPENROAD) flow/macro_hold.tcl > $(BUILD)/macro_hold_$$mode.log 2>&1 || { tail -5 $(BUILD)/macro_hold_$$mode.log; exit 1; }; \
	  cat $(BUILD)/macro_hold_$$mode.txt; \
	done

# CLOCK CORRECTIONS
# Writes flow/clock_corrections.txt from this build's routed database,
# which the tree stage then reads. The file is committed, so it is made
# by hand from a build of the commit that it names.
.PHONY: clock-corrections
clock-corrections: $(BUILD)/route.odb $(call stamps,flow/clock_corrections.tcl)
	CORRECTION_DB=$< CORRECTION_SOURCE=$$(git rev-parse --short HEAD) $(OPENROAD) flow/clock_corrections.tcl > $(BUILD)/clock_corrections.log 2>&1 || (tail -20 $(BUILD)/clock_corrections.log; exit 1)
	grep -h '^corrections:' $(BUILD)/clock_corrections.log

# TRUNK TRIAL
# The trunk nets routed alone on the clock-tree database, and the clock
# report's count of their runs below met3 at the slow corner. The report
# fails on such a database anyway (the leaf nets are not routed), so only
# its count is read here.
.PHONY: trunk-trial
$(BUILD)/trunk_trial.odb: $(BUILD)/cts.odb $(call stamps,flow/trunk_trial.tcl flow/trunk_runs.tcl flow/trunk_guides.tcl flow/held_wires.tcl flow/diodes.tcl)
	rm -f $@ $(BUILD)/trunk_trial_rounds.odb $(BUILD)/trunk_trial_[0-9].odb $(BUILD)/trunk_trial_[0-9].log \
	  $(BUILD)/trunk_trial_runs_[0-9].odb $(BUILD)/trunk_trial_runs_[0-9].log
	for round in 1 2 3 4 5 6 7 8; do \
	  TRIAL_ROUND=$$round $(OPENROAD) flow/trunk_trial.tcl > $(BUILD)/trunk_trial_$$round.log 2>&1 || { tail -20 $(BUILD)/trunk_trial_$$round.log; exit 1; }; \
	  grep -h '^trial:\|^trunk guides:\|^guides \|^time:' $(BUILD)/trunk_trial_$$round.log; \
	  if [ -f $(BUILD)/trunk_trial_rounds.odb ]; then break; fi; \
	done
	test -f $(BUILD)/trunk_trial_rounds.odb
	$(call trunk_runs,trunk_trial,4)
	test -f $@

trunk-trial: $(BUILD)/trunk_trial.odb $(call stamps,flow/clock_report.tcl)
	rm -f $(BUILD)/clock_trunk_trial.txt
	-CLOCK_DB=$< CLOCK_CORNER=slow CLOCK_SUMMARY=$(BUILD)/clock_trunk_trial.txt $(OPENROAD) flow/clock_report.tcl > $(BUILD)/clock_trunk_trial.log 2>&1
	test -s $(BUILD)/clock_trunk_trial.txt
	grep -h 'violation' $(BUILD)/trunk_trial_[0-9].log | tail -1
	grep -h ' runs .* um on ' $(BUILD)/clock_trunk_trial.log | awk '{for (i = 1; i < NF; i++) if ($$i == "runs") print $$(i + 1), $$0}' | sort -g -r | cut -d' ' -f2- | head -5
	grep -h 'low_trunk\|narrow_trunk' $(BUILD)/clock_trunk_trial.txt

# The solver's clock gate and its group buffers with the trunk wires only
# (cells, met1 to met4).
.PHONY: gate-image
GATE_AREA ?= 1900 596 1995 636
gate-image: $(BUILD)/final.gds $(call stamps,flow/trunk_def.tcl flow/image.py)
	$(OPENROAD) flow/trunk_def.tcl > $(BUILD)/trunk_def.log 2>&1 || (tail -20 $(BUILD)/trunk_def.log; exit 1)
	klayout -b -r flow/image.py -rd def=$(BUILD)/final_trunks.def -rd png=$(BUILD)/solver_gate.png -rd lefs="$(LEFS)" \
		-rd width=1200 -rd area="$(GATE_AREA)"

# Every diode of the trunk net that carries the most is taken out of the
# routed database; the antenna stage must then stop and name that net.
.PHONY: antenna-trunk-fault
antenna-trunk-fault: $(BUILD)/route_drt.odb $(call stamps,flow/trunk_diode_fault.tcl flow/antenna.tcl flow/held_wires.tcl flow/diodes.tcl)
	$(OPENROAD) flow/trunk_diode_fault.tcl > $(BUILD)/trunk_diode_fault.log 2>&1 || (tail -20 $(BUILD)/trunk_diode_fault.log; exit 1)
	grep -h '^fault:' $(BUILD)/trunk_diode_fault.log
	net=$$(sed -n 's/^fault: .* taken out of //p' $(BUILD)/trunk_diode_fault.log); \
	if ANTENNA_SOURCE=route_drt_fault ANTENNA_RESULT=route_fault $(OPENROAD) flow/antenna.tcl > $(BUILD)/antenna_fault.log 2>&1; then \
	  echo "antenna-trunk-fault: the antenna stage passed with the diodes taken out of $$net"; exit 1; \
	fi; \
	grep -h 'trunk nets' $(BUILD)/antenna_fault.log | tail -2; \
	if grep 'trunk nets' $(BUILD)/antenna_fault.log | grep -qF -- "$$net"; then \
	  echo "antenna-trunk-fault: the antenna stage stopped and named $$net"; \
	else \
	  echo "antenna-trunk-fault: the antenna stage failed without naming $$net"; exit 1; \
	fi
