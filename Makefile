SHELL := /bin/bash
.DEFAULT_GOAL := test

PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/cnb.toml

# TESTS

.PHONY: test ci unit model-test cases bench reset-four-state
test: unit model-test bench reset-four-state formal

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

.PHONY: formal
formal:
	bash tests/formal/run_scale_proof.sh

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

.PHONY: accumulator-report
accumulator-report:
	openroad -exit -threads 4 scripts/accumulator_path.tcl

.PHONY: views
VIEWS = build/views
VIEW_ENV = CNB_ODB=$(ECO_RESULTS)/6_final.odb CNB_SPEF=$(ECO_RESULTS)/6_final.spef CNB_VIEWS=$(VIEWS)
views: eco
	$(VIEW_ENV) CNB_CORNER=none openroad -exit -threads 4 scripts/views.tcl
	$(VIEW_ENV) CNB_CORNER=SS openroad -exit -threads 4 scripts/views.tcl
	$(VIEW_ENV) CNB_CORNER=FF openroad -exit -threads 4 scripts/views.tcl
	cp $(ECO_RESULTS)/6_final.gds $(VIEWS)/cnb.gds
	cp $(ECO_RESULTS)/6_final.spef $(VIEWS)/cnb.spef
	cp constraints/cnb_func.sdc constraints/cnb_shift.sdc constraints/cnb_clocks.sdc constraints/cnb_paths.sdc $(VIEWS)/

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
