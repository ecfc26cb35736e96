SHELL := /bin/bash
.DEFAULT_GOAL := test

PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/cnb.toml

# TESTS

.PHONY: test ci unit model-test cases bench reset-four-state
test: unit model-test bench reset-four-state formal clock-gate crossing-reset

unit:
	bash tests/unit/run_arith.sh
	bash tests/unit/run_periphery.sh
	bash tests/unit/run_formers.sh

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

.PHONY: formal clock-gate crossing-reset
# The proofs run side by side on FORMAL_JOBS solver processes in all (the R Q write proof on its
# own), and each log is printed when all have ended. The proofs' time-outs were measured with 4.
FORMAL_PROOFS = norm_lead cov_hold scale beat_reset rq_write
FORMAL_JOBS ?= 4
formal: export FORMAL_JOBS := $(FORMAL_JOBS)
formal:
	mkdir -p build
	for proof in $(FORMAL_PROOFS); do \
	  bash tests/formal/run_$${proof}_proof.sh > build/formal_$$proof.log 2>&1 & \
	done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	for proof in $(FORMAL_PROOFS); do cat build/formal_$$proof.log; done; \
	exit $$status

clock-gate:
	bash tests/clock_gate/run_clock_gate.sh

crossing-reset:
	bash tests/crossing/run_crossing.sh

# The bench runs with a turnaround monitor bound in, then the planted one-stage coefficient
# delay, which the monitor must report.
.PHONY: turnaround
turnaround:
	bash tests/turnaround/run_turnaround.sh
	bash tests/turnaround/run_turnaround.sh --patch tests/faults/coefficient_stage.patch \
	  > build/turnaround/fault.txt 2>&1; status=$$?; cat build/turnaround/fault.txt; \
	  test $$status -ne 0 && grep -q "Gram-Schmidt coefficient turnaround 10 cycles, limit 9" build/turnaround/fault.txt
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

.PHONY: clock-report clock-census clock-census-final cts-trial
clock-report: cts
	CNB_ODB=$(FLOW_RESULTS)/4_cts.odb openroad -exit -threads 4 scripts/clock_report.tcl

# Latency by the gates on each path, each gate against its group, the port registers' branches,
# the memories against their read captures, and the hold buffer count: at the clock tree stage
# from the placement estimate, and on the signed-off layout from its extraction.
clock-census: cts
	mkdir -p build/clock-census
	for corner in SS FF; do \
	  openroad -python -exit scripts/clock_tree_census.py --odb $(FLOW_RESULTS)/4_cts.odb --corner $$corner \
	    --out build/clock-census/cts_$$corner.txt > build/clock-census/cts_$$corner.log 2>&1 || exit 1; \
	done

# A trial of the tree on the placed database, judged by the hold shortfall before repair. The
# flow's scan order is kept and put back afterwards.
CTS_TRIAL ?= build/cts-trial
cts-trial: place
	mkdir -p $(CTS_TRIAL)
	cp $(FLOW_RESULTS)/scan_chains.txt $(CTS_TRIAL)/scan_chains.txt
	$(ORFS_LATE) run RUN_SCRIPT=$(abspath scripts/cts_trial.tcl) RUN_LOG_NAME_STEM=cts_trial \
	  CNB_TRIAL_ODB=$(abspath $(CTS_TRIAL))/4_cts.odb CNB_TRIAL_ARGS="$(CTS_TRIAL_ARGS)" \
	  > $(CTS_TRIAL)/trial.log 2>&1; status=$$?; \
	  cp $(CTS_TRIAL)/scan_chains.txt $(FLOW_RESULTS)/scan_chains.txt; \
	  grep "FLW-0970" $(CTS_TRIAL)/trial.log; test $$status -eq 0 && grep -q "FLW-0970.*fast" $(CTS_TRIAL)/trial.log

clock-census-final:
	mkdir -p build/clock-census
	for corner in SS FF; do \
	  openroad -python -exit scripts/clock_tree_census.py --odb $(ECO_RESULTS)/6_final.odb --corner $$corner \
	    --spef build/signoff/cnb/parasitics/$$corner.spef \
	    --out build/clock-census/final_$$corner.txt > build/clock-census/final_$$corner.log 2>&1 || exit 1; \
	done

# The worst paths by class, one timing session per mode and corner of a whole sign-off run.
# TIMING_SESSIONS names another run's timing folder, and TIMING_RUN that run as the excerpts name
# it. When the run's checkout is gone, TIMING_ROOT names a checkout of the same commit, whose
# constraint files the sessions read instead.
.PHONY: timing-record
TIMING_SESSIONS ?= build/signoff/cnb/timing
TIMING_ROOT ?=
TIMING_RUN ?=
TIMING_ENV = CNB_SESSION_ROOT=$(TIMING_ROOT)
timing-record:
	$(TIMING_ENV) CNB_SESSION=$(TIMING_SESSIONS)/func/SS/sta.tcl openroad -exit -threads 4 scripts/timing_record.tcl
	$(TIMING_ENV) CNB_SESSION=$(TIMING_SESSIONS)/func/FF/sta.tcl openroad -exit -threads 4 scripts/timing_record.tcl
	$(TIMING_ENV) CNB_SESSION=$(TIMING_SESSIONS)/shift/SS/sta.tcl openroad -exit -threads 4 scripts/timing_record.tcl
	$(TIMING_ENV) CNB_SESSION=$(TIMING_SESSIONS)/shift/FF/sta.tcl openroad -exit -threads 4 scripts/timing_record.tcl
	$(PYTHON) scripts/timing_excerpt.py $(if $(TIMING_RUN),--run-name "$(TIMING_RUN)") build/timing-record \
	  runs/excerpts/timing_paths.txt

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
	  --gates build/timing-record/func_SS.txt --run build/signoff/cnb $(if $(TIMING_RUN),--run-name "$(TIMING_RUN)") \
	  --out runs/excerpts/clock_tree.txt

.PHONY: accumulator-report
accumulator-report:
	mkdir -p build/accumulator
	openroad -exit -threads 4 scripts/accumulator_path.tcl | tee build/accumulator/report.txt; \
	  test $${PIPESTATUS[0]} -eq 0
	{ echo "Generated by make accumulator-report (scripts/accumulator_path.tcl) in the sign-off timing session of func at SS, run folder build/signoff/cnb. Times in ps."; \
	  echo; awk '/^Startpoint/ {found = 1} found {print} found && /slack \(/ {exit}' build/accumulator/report.txt; \
	} > runs/excerpts/accumulator_setup.txt
	grep -q "slack (MET)" runs/excerpts/accumulator_setup.txt

# The hand-off views of the ECO layout. The constraints and timing models come from the sign-off
# tool's own timing sessions of that layout, one for each mode and corner, and cnb.spef is their
# extraction. It has one RC corner, so its SS and FF files hold the same extraction. VIEW_SIGNOFF
# names the sign-off run folder they are taken from: a timing run of their own by default, the
# whole run's folder in make signoff.
.PHONY: views views-check
VIEWS = build/views
VIEW_SIGNOFF = $(VIEWS)/signoff
VIEW_SESSIONS = func/SS func/FF shift/SS shift/FF
VIEW_ENV = FLOW_HOME=$(FLOW_HOME) CNB_ODB=$(ECO_RESULTS)/6_final.odb CNB_VIEWS=$(VIEWS)
views: eco $(VIEW_SIGNOFF)/timing/func/SS/sta.tcl
	rm -rf $(VIEWS)/cnb* $(VIEWS)/model_sdc $(VIEWS)/ports $(VIEWS)/work $(VIEWS)/liberty $(VIEWS)/layout.txt
	mkdir -p $(VIEWS)/model_sdc $(VIEWS)/ports
	for corner in SS FF; do \
	  $(PYTHON) scripts/views_icg_liberty.py --corner $$corner --lib-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM \
	    --out $(VIEWS)/liberty || exit 1; \
	done
	$(VIEW_ENV) openroad -exit -threads 4 scripts/views.tcl
	cp $(ECO_RESULTS)/6_final.gds $(VIEWS)/cnb.gds
	cp $(ECO_RESULTS)/6_final.v $(VIEWS)/cnb.v
	cp $(VIEW_SIGNOFF)/parasitics/SS.spef $(VIEWS)/cnb.spef
	for session in $(VIEW_SESSIONS); do \
	  $(VIEW_ENV) CNB_MODE=$${session%/*} CNB_CORNER=$${session#*/} CNB_SESSION=$(VIEW_SIGNOFF)/timing/$$session/sta.tcl \
	    openroad -exit -threads 4 scripts/views_sdc.tcl > $(VIEWS)/sdc_$${session/\//_}.log 2>&1 \
	    || { tail -20 $(VIEWS)/sdc_$${session/\//_}.log; exit 1; }; \
	done
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/views_check.py --views $(VIEWS) --write-parent $(VIEWS)/work
	for session in $(VIEW_SESSIONS); do \
	  $(VIEW_ENV) CNB_MODE=$${session%/*} CNB_CORNER=$${session#*/} bash scripts/views_models.sh $(VIEWS) \
	    > $(VIEWS)/models_$${session/\//_}.log 2>&1 & \
	done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	grep "^Error\|views_liberty_finish" $(VIEWS)/models_*.log; exit $$status

VIEW_TIMING_KEY := $(call stage_key,$(ECO_KEY),$(SIGNOFF_FILES))

# Only the views' own timing run is made here. In make signoff, VIEW_SIGNOFF names the whole
# run's folder, which this rule must never empty.
$(VIEWS)/signoff/timing/func/SS/sta.tcl: $(call redo,VIEW_TIMING) | $(ECO_RESULTS)/6_final.gds
	$(SIGNOFF) run $(CONFIG) --only timing --out $(VIEWS)/signoff
	$(call record,VIEW_TIMING)

# Reads back what make views left in build/views as a parent would, compares every port arc of the
# models and the slack that each SDC view gives with flat timing, then plants one fault at a time
# in a copy, each of which the check must refuse.
views-check:
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/views_check.py --arcs runs/excerpts/views_arcs.txt
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/views_check.py --damage all

.PHONY: scan-flush
scan-flush: place-global
	bash tests/scan/run_scan_flush.sh --odb $(GLOBAL_PLACED_ODB)

# The whole run, then the project's own checks on the same layout, the views among them, built
# from the run's own timing sessions. The checks run under -k, so that a failing one hides none
# after it. make signoff fails when a check fails, and otherwise exits as the sign-off run did.
SIGNOFF_CHECKS = signoff-floorplan signoff-scan-flush reset-four-state accumulator-report turnaround \
  clock-gate crossing-reset signoff-views

.PHONY: $(SIGNOFF_CHECKS)
signoff: eco
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_ARGS); echo $$? > build/signoff.exit
	$(MAKE) --no-print-directory -k $(SIGNOFF_CHECKS) VIEW_SIGNOFF=build/signoff/cnb
	exit $$(cat build/signoff.exit)

signoff-floorplan:
	openroad -python -exit scripts/check_floorplan.py --odb $(ECO_RESULTS)/6_final.odb \
	  --netlist $(FLOW_RESULTS)/1_2_yosys.v --config flow/config.mk --chains

signoff-scan-flush:
	bash tests/scan/run_scan_flush.sh --odb $(ECO_RESULTS)/6_final.odb

# The check follows the views it reads, so that a set left by an earlier run is never passed.
signoff-views: views
	$(MAKE) --no-print-directory views-check

# CONTINUOUS INTEGRATION

# The tests, the function checks of the sign-off tool and the flow to global placement share
# nothing, so the three run side by side. Each one's output goes to its own log, printed when all
# have ended.
.PHONY: ci ci-layout
ci: cases
	mkdir -p build
	$(MAKE) --no-print-directory test > build/ci-test.log 2>&1 & tests=$$!; \
	$(MAKE) --no-print-directory signoff-function > build/ci-function.log 2>&1 & function=$$!; \
	$(MAKE) --no-print-directory ci-layout > build/ci-layout.log 2>&1; layout=$$?; \
	wait $$tests; tests_status=$$?; wait $$function; function_status=$$?; \
	cat build/ci-test.log build/ci-function.log build/ci-layout.log; \
	echo "tests exit $$tests_status, function checks exit $$function_status, layout checks exit $$layout"; \
	test $$tests_status -eq 0 && test $$function_status -eq 0 && test $$layout -eq 0

ci-layout: check-place signoff-early floorplan-targets scan-flush

# Worst setup paths into the three-lane datapath's register classes on the placed database, with
# the placement estimate at the slow corner and ideal clocks. FLOW_WORK may name another run's
# flow folder; nothing is rebuilt here.
.PHONY: placed-paths
placed-paths:
	test -f $(PLACED_ODB)
	mkdir -p build/placed-paths
	$(ORFS_LATE) run RUN_SCRIPT=$(abspath scripts/placed_paths.tcl) RUN_LOG_NAME_STEM=placed_paths \
	  > build/placed-paths/report.txt 2>&1; status=$$?; \
	  grep "^CLASS\|^ *-\?[0-9.]* ps " build/placed-paths/report.txt; test $$status -eq 0
