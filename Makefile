SHELL := /bin/bash
CONFIG = signoff/riverain_dfe.toml
JOBS ?= 8

.PHONY: all model model-test units bench bench-faults xcheck scan-sim scan-procedures eco-compare-faults ci ci-signoff ci-flow signoff handoff clean

all: handoff

include flow/flow.mk
-include flow/backend.mk
-include flow/reports.mk

# MODEL AND VECTORS
# The generated package and vectors are committed; this target writes them again.
model:
	python3 -m model.gen_numeric_pkg
	python3 -m model.gen_fp_vectors
	python3 -m model.gen_cases

model-test:
	python3 -m unittest discover -s tests/model
	python3 tests/model/mutations.py

# SIMULATION
units:
	for unit in ingest chest lanes solver feedback softbit ctrl sram; do bash tests/units/$$unit/run.sh || exit 1; done

bench:
	bash tests/run_bench.sh

bench-faults:
	bash tests/run_bench.sh faults

xcheck:
	bash tests/xcheck/run.sh

scan-sim:
	bash tests/scan/run.sh

# The chain lengths of the procedure file are compared with the placed chains.
scan-procedures: $(BUILD)/place.odb
	bash tests/scan/procedures.sh

# The ECO's comparison against the routed database, on good and bad
# summaries.
eco-compare-faults:
	bash tests/eco/compare_faults.sh

# POWER
# Port duty of the bench's workload run, the clock-pin power that the
# Liberty gives for it, and the flow's own power report by group, unit and
# instance from a gate-level run of the workload on POWER_SOURCE's netlist.
POWER = build/power
POWER_SOURCE ?= $(BUILD)
POWER_RUN ?= $(POWER)/final
POWER_INPUTS = POWER_DB=$(POWER_SOURCE)/final.odb POWER_NETLIST=$(POWER_SOURCE)/final.v POWER_SPEF=$(POWER_SOURCE)/eco_typical.spef
.PHONY: power-duty power-predict power-predict-fault power-activity power-report power-report-fault

power-duty:
	bash tests/power/duty.sh

power-predict: power-duty
	python3 tests/power/predict.py --duty $(POWER)/duty.txt --out $(POWER)/prediction.txt

power-predict-fault: power-duty
	mkdir -p $(POWER)/faults
	grep -v '^u_llr  *port1' $(POWER)/duty.txt > $(POWER)/faults/duty_missing_port.txt
	! python3 tests/power/predict.py --duty $(POWER)/faults/duty_missing_port.txt --out $(POWER)/faults/prediction.txt

power-activity: $(POWER_RUN)/workload.saif
$(POWER_RUN)/workload.saif: $(POWER_SOURCE)/final.v tests/power/activity.sh
	POWER_NETLIST=$< POWER_SAIF=$@ bash tests/power/activity.sh

power-report: $(POWER_RUN)/workload.saif
	$(POWER_INPUTS) POWER_SAIF=$< POWER_OUT=$(POWER_RUN) $(OPENROAD) flow/power_report.tcl > $(POWER_RUN)/power.log 2>&1 \
		|| (tail -5 $(POWER_RUN)/power.log; exit 1)
	grep -h '^power:\|^PASS power' $(POWER_RUN)/power.log
	cat $(POWER_RUN)/groups.txt

power-report-fault: $(POWER_RUN)/workload.saif
	mkdir -p $(POWER)/faults/wrong_scope
	sed '0,/^ (INSTANCE riverain_dfe_tb$$/s//(INSTANCE bench/' $< > $(POWER)/faults/wrong_scope/workload.saif
	! $(POWER_INPUTS) POWER_SAIF=$(POWER)/faults/wrong_scope/workload.saif POWER_OUT=$(POWER)/faults/wrong_scope \
		$(OPENROAD) flow/power_report.tcl > $(POWER)/faults/wrong_scope/power.log 2>&1
	grep -h '^FAIL power: .* unannotated' $(POWER)/faults/wrong_scope/power.log

# CONTINUOUS INTEGRATION
ci-signoff:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(JOBS) --out build/signoff/ci

ci-flow: place
	$(MAKE) check derate derate-fault scan-procedures
	signoff run $(CONFIG) --early $(BUILD)/place.odb -j $(JOBS)

# Every target runs even when an earlier one fails, and the count comes
# from the targets that ran.
CI_TARGETS = model-test xcheck eco-compare-faults views-read-fault trunk-spacing-fault ci-signoff ci-flow
ci:
	@passed=0; failed=0; \
	for target in $(CI_TARGETS); do \
	  if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$target failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# SIGN-OFF
# RECORD=1 writes the run's figures to runs/signoff.csv.
# Every own check runs even when an earlier one fails, and so does the
# sign-off run; the target fails if any of them failed.
OWN_CHECKS = clock-report check derate xcheck scan-sim scan-procedures views-read
signoff: finish views timing-reports
	status=0; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > $(BUILD)/own_$$check.log 2>&1; then echo "own check $$check: pass"; \
	  else echo "own check $$check: FAIL (see $(BUILD)/own_$$check.log)"; tail -5 $(BUILD)/own_$$check.log; status=1; fi; \
	done; \
	signoff run $(CONFIG) -j $(JOBS) --out build/signoff/full $(if $(RECORD),--record) || status=1; \
	exit $$status

handoff: finish views timing-reports
	$(MAKE) --no-print-directory views-read

clean:
	rm -rf build/*
