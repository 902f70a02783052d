BUILD ?= build/riverain_dfe
KIT ?= build/grade3
RTL ?= $(sort $(wildcard rtl/*.sv))
export BUILD KIT RTL

# SOURCE STAMPS
# A stamp is rewritten only when its source's hash changes, so the new dates
# of a fresh checkout rebuild nothing. The "+" runs the check under -n, -q
# and -t too. Stamps are explicit targets because a stamp reached only
# through constraints/%.sdc would be intermediate and deleted after each run.
# The sources of old stamps are listed too, so that a deleted source still
# stops the build instead of leaving a stale stamp in its place.
STAMP_DIR = $(BUILD)/stamps
SOURCES = $(sort $(RTL) $(wildcard flow/* constraints/* grade3/*) $(patsubst $(STAMP_DIR)/%.sha256,%,$(wildcard $(STAMP_DIR)/*/*.sha256)))
stamps = $(addprefix $(STAMP_DIR)/,$(addsuffix .sha256,$(1)))

.PHONY: FORCE

$(call stamps,$(SOURCES)): $(STAMP_DIR)/%.sha256: % FORCE
	+@mkdir -p $(@D) && sum=$$(sha256sum $<) && { [ "$$sum" = "$$(cat $@ 2>/dev/null)" ] || echo "$$sum" > $@; }

OPENROAD = openroad -no_init -exit

.PHONY: kit synth floorplan pdn place image final-image check check-faults derate derate-fault early

kit: $(KIT)/stamp
synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
place: $(BUILD)/place.odb

$(KIT)/stamp: $(call stamps,grade3/grade3.tcl flow/kit.tcl flow/block.tcl)
	tclsh flow/kit.tcl $(KIT)
	touch $@

$(BUILD)/synth.v: $(call stamps,$(RTL) flow/synth.tcl) $(KIT)/stamp
	mkdir -p $(BUILD)
	yosys -c flow/synth.tcl > $(BUILD)/synth.log 2>&1 || (tail -20 $(BUILD)/synth.log; exit 1)
	tail -4 $(BUILD)/synth_stat.txt

$(BUILD)/floorplan.odb: $(BUILD)/synth.v $(call stamps,flow/setup.tcl flow/floorplan.tcl)
	$(OPENROAD) flow/floorplan.tcl > $(BUILD)/floorplan.log 2>&1 || (tail -20 $(BUILD)/floorplan.log; exit 1)
	cat $(BUILD)/floorplan.txt

$(BUILD)/pdn.odb: $(BUILD)/floorplan.odb $(call stamps,flow/pdn.tcl)
	$(OPENROAD) flow/pdn.tcl > $(BUILD)/pdn.log 2>&1 || (tail -20 $(BUILD)/pdn.log; exit 1)

$(BUILD)/place.odb: $(BUILD)/pdn.odb $(call stamps,flow/place.tcl flow/scan.tcl constraints/func.sdc grade3/grade3.tcl)
	$(OPENROAD) flow/place.tcl > $(BUILD)/place.log 2>&1 || (tail -20 $(BUILD)/place.log; exit 1)
	cat $(BUILD)/place_slack.txt $(BUILD)/scan_chains.txt

LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	$(wildcard $(KIT)/*.lef)

image: $(BUILD)/place.png

$(BUILD)/place.png: $(BUILD)/place.odb $(call stamps,flow/image.py)
	klayout -b -r flow/image.py -rd def=$(BUILD)/place.def -rd png=$@ -rd lefs="$(LEFS)" -rd width=1600

final-image: $(BUILD)/final.png
$(BUILD)/final.png: $(BUILD)/final.gds $(call stamps,flow/image.py)
	klayout -b -r flow/image.py -rd def=$(BUILD)/final.def -rd png=$@ -rd lefs="$(LEFS)" -rd width=1600 -rd wires=1

check: $(BUILD)/place.odb
	$(OPENROAD) flow/check_floorplan.tcl

check-faults: $(BUILD)/place.odb
	$(OPENROAD) flow/check_floorplan_faults.tcl

# The aging derate that each mode's SDC applies, read back from OpenSTA;
# the fault case is the functional SDC without its derate call.
derate: $(BUILD)/place.odb $(call stamps,flow/derate_check.tcl constraints/func.sdc constraints/shift.sdc grade3/grade3.tcl)
	DERATE_SDC=constraints/func.sdc $(OPENROAD) flow/derate_check.tcl > $(BUILD)/derate_func.log 2>&1 || (cat $(BUILD)/derate_func.log; exit 1)
	grep -h '^derate check' $(BUILD)/derate_func.log
	DERATE_SDC=constraints/shift.sdc $(OPENROAD) flow/derate_check.tcl > $(BUILD)/derate_shift.log 2>&1 || (cat $(BUILD)/derate_shift.log; exit 1)
	grep -h '^derate check' $(BUILD)/derate_shift.log

derate-fault: $(BUILD)/place.odb $(call stamps,flow/derate_check.tcl)
	mkdir -p $(BUILD)/faults
	sed '/grade3::derate/d' constraints/func.sdc > $(BUILD)/faults/func_no_derate.sdc
	! DERATE_SDC=$(BUILD)/faults/func_no_derate.sdc $(OPENROAD) flow/derate_check.tcl > $(BUILD)/derate_fault.log 2>&1
	grep -h '^derate check' $(BUILD)/derate_fault.log

CONFIG ?= signoff/riverain_dfe.toml

early: $(BUILD)/place.odb
	signoff run $(CONFIG) --early $(BUILD)/place.odb
