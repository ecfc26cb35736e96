SHELL := /bin/bash
.DEFAULT_GOAL := test

PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/cnb.toml

# TESTS

.PHONY: test ci unit model-test cases bench reset-four-state
test: unit model-test bench reset-four-state formal clock-gate

unit:
	bash tests/unit/run_arith.sh
	bash tests/unit/run_periphery.sh

model-test:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/gen_rsqrt_seed.py
	$(PYTHON) tests/gen_cases.py
	git diff --exit-code -- rtl/cnb_rsqrt_seed.sv tests/cases

bench:
	bash tests/run_bench.sh

reset-four-state:
	bash tests/reset/run_reset.sh

.PHONY: formal clock-gate
formal:
	bash tests/formal/run_scale_proof.sh
	bash tests/formal/run_beat_reset_proof.sh
	bash tests/formal/run_cov_hold_proof.sh

clock-gate:
	bash tests/clock_gate/run_clock_gate.sh

# The bench runs with a turnaround monitor bound in, then the planted two-stage coefficient
# delay, which the monitor must report.
.PHONY: turnaround
turnaround:
	bash tests/turnaround/run_turnaround.sh
	bash tests/turnaround/run_turnaround.sh --patch tests/faults/coefficient_stage.patch \
	  > build/turnaround/fault.txt 2>&1; status=$$?; cat build/turnaround/fault.txt; \
	  test $$status -ne 0 && grep -q "coefficient turnaround 10 cycles, limit 9" build/turnaround/fault.txt
	@echo "turnaround monitor fires on the planted fault"

# FLOW

include flow/flow.mk

# SIGN-OFF
# The function checks, the early constraint check on the globally placed
# database, and the whole run on the routed one.

GLOBAL_PLACED_ODB = $(FLOW_RESULTS)/3_3_place_gp.odb

.PHONY: signoff-function signoff-early floorplan-targets signoff
signoff-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function

signoff-early: place-global
	$(SIGNOFF) run $(CONFIG) --early $(GLOBAL_PLACED_ODB)

floorplan-targets: place-global
	openroad -python -exit scripts/check_floorplan.py --odb $(GLOBAL_PLACED_ODB) \
	  --netlist $(FLOW_RESULTS)/1_2_yosys.v --config flow/config.mk --chains

.PHONY: clock-report
clock-report: cts
	CNB_ODB=$(FLOW_RESULTS)/4_cts.odb openroad -exit -threads 4 scripts/clock_report.tcl

# The worst paths by class, one timing session per mode and corner of a whole sign-off run.
# TIMING_SESSIONS names another run's timing folder.
.PHONY: timing-record
TIMING_SESSIONS ?= build/signoff/cnb/timing
timing-record:
	CNB_SESSION=$(TIMING_SESSIONS)/func/SS/sta.tcl openroad -exit -threads 4 scripts/timing_record.tcl
	CNB_SESSION=$(TIMING_SESSIONS)/func/FF/sta.tcl openroad -exit -threads 4 scripts/timing_record.tcl
	CNB_SESSION=$(TIMING_SESSIONS)/shift/SS/sta.tcl openroad -exit -threads 4 scripts/timing_record.tcl
	CNB_SESSION=$(TIMING_SESSIONS)/shift/FF/sta.tcl openroad -exit -threads 4 scripts/timing_record.tcl
	$(PYTHON) scripts/timing_excerpt.py build/timing-record runs/excerpts/timing_paths.txt

# Clock figures of the signed-off layout, in the same run's extraction, at SS and at TT.
.PHONY: clock-record
clock-record: timing-record
	mkdir -p build/clock-record
	for corner in SS TT; do \
	  CNB_ODB=$(TIMING_SESSIONS)/../layout/final.odb CNB_SPEF=$(TIMING_SESSIONS)/../parasitics/$$corner.spef \
	    CNB_CORNER=$$corner openroad -exit -threads 4 scripts/clock_report.tcl > build/clock-record/$$corner.txt \
	    || exit 1; \
	done
	$(PYTHON) scripts/clock_excerpt.py --report SS=build/clock-record/SS.txt --report TT=build/clock-record/TT.txt \
	  --gates build/timing-record/func_SS.txt --run build/signoff/cnb --out runs/excerpts/clock_tree.txt

.PHONY: accumulator-report
accumulator-report:
	openroad -exit -threads 4 scripts/accumulator_path.tcl

# The hand-off views of the ECO layout. The timing models and cnb.spef take the sign-off tool's
# own extraction of that layout, the parasitics the block is signed off with. It has one RC
# corner, so its SS and FF files hold the same extraction. Each model has a session of its own.
.PHONY: views views-check
VIEWS = build/views
VIEW_PARASITICS = $(VIEWS)/signoff/parasitics
VIEW_ENV = FLOW_HOME=$(FLOW_HOME) CNB_ODB=$(ECO_RESULTS)/6_final.odb CNB_VIEWS=$(VIEWS)
views: eco $(VIEW_PARASITICS)/SS.spef
	rm -rf $(VIEWS)/cnb* $(VIEWS)/model_sdc $(VIEWS)/layout.txt
	$(VIEW_ENV) openroad -exit -threads 4 scripts/views.tcl
	$(VIEW_ENV) CNB_CORNER=SS CNB_SPEF=$(VIEW_PARASITICS)/SS.spef openroad -exit -threads 4 scripts/views_liberty.tcl
	$(VIEW_ENV) CNB_CORNER=FF CNB_SPEF=$(VIEW_PARASITICS)/FF.spef openroad -exit -threads 4 scripts/views_liberty.tcl
	cp $(ECO_RESULTS)/6_final.gds $(VIEWS)/cnb.gds
	cp $(ECO_RESULTS)/6_final.v $(VIEWS)/cnb.v
	cp $(VIEW_PARASITICS)/SS.spef $(VIEWS)/cnb.spef

$(VIEWS)/signoff/parasitics/SS.spef: $(ECO_RESULTS)/6_final.gds
	$(SIGNOFF) run $(CONFIG) --only parasitics --out $(VIEWS)/signoff

# Reads back what make views left in build/views and compares a few arcs with flat timing, then
# plants one fault at a time in a copy, each of which the check must refuse.
views-check:
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/views_check.py --arcs runs/excerpts/views_arcs.txt
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/views_check.py --damage all

.PHONY: scan-flush
scan-flush: place-global
	bash tests/scan/run_scan_flush.sh --odb $(GLOBAL_PLACED_ODB)

# The whole run, then the project's own checks on the same layout.
signoff: eco
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_ARGS); echo $$? > build/signoff.exit
	openroad -python -exit scripts/check_floorplan.py --odb $(ECO_RESULTS)/6_final.odb \
	  --netlist $(FLOW_RESULTS)/1_2_yosys.v --config flow/config.mk --chains
	bash tests/scan/run_scan_flush.sh --odb $(ECO_RESULTS)/6_final.odb
	bash tests/reset/run_reset.sh
	openroad -exit -threads 4 scripts/accumulator_path.tcl
	$(MAKE) --no-print-directory turnaround
	exit $$(cat build/signoff.exit)

# CONTINUOUS INTEGRATION

# The RTL checks and the flow to global placement share nothing, so they run side by side,
# four threads each. Each side's output goes to its own log, printed when both have ended.
.PHONY: ci ci-rtl ci-layout
ci: cases
	mkdir -p build
	$(MAKE) --no-print-directory ci-rtl > build/ci-rtl.log 2>&1 & rtl=$$!; \
	$(MAKE) --no-print-directory ci-layout > build/ci-layout.log 2>&1; layout=$$?; \
	wait $$rtl; rtl_status=$$?; \
	cat build/ci-rtl.log build/ci-layout.log; \
	echo "RTL checks exit $$rtl_status, layout checks exit $$layout"; \
	test $$rtl_status -eq 0 && test $$layout -eq 0

ci-rtl: test signoff-function

ci-layout: check-place signoff-early floorplan-targets scan-flush
