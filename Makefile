# Entiat-APC

SHELL := /bin/bash
BUILD_DIR ?= $(CURDIR)/build
NUM_CORES ?= 4
PYTHON ?= python3
SIGNOFF ?= signoff

include Makefile.flow

all: final-lane final-top pictures handoff
.PHONY: all

# Hand-off views of both levels in build/handoff: GDS, the lane's LEF and Liberty at each corner, netlists,
# SPEF, constraints by mode, and the scan chain and phase listings
HANDOFF := $(BUILD_DIR)/handoff
handoff: final-lane final-top netlist-views
	@mkdir -p $(HANDOFF)/apc_lane $(HANDOFF)/entiat_apc
	cp $(LANE)/final/apc_lane.gds $(LANE)/final/apc_lane.spef $(LANE)/views/apc_lane.lef $(LANE)/views/apc_lane_*.lib \
		$(LANE)/views/apc_lane.v $(LANE)/place/apc_lane.scan_chains.txt constraints/apc_lane/*.sdc $(HANDOFF)/apc_lane/
	cp $(TOP)/final/entiat_apc.gds $(TOP)/final/entiat_apc.spef $(TOP)/views/entiat_apc.v \
		$(TOP)/place/entiat_apc.scan_chains.txt constraints/entiat_apc/*.sdc constraints/entiat_apc/scan_phases.tcl \
		$(HANDOFF)/entiat_apc/
.PHONY: handoff

# ---------------------------------------------------------------- models and vectors

# Run the reference model's own tests and compare the committed vectors with a fresh run
check-model:
	cd model && $(PYTHON) apc_power_model_test.py
	cd model && $(PYTHON) apc_lane_model_test.py
	cd model && $(PYTHON) apc_top_model_test.py
	$(PYTHON) model/gen_cases.py --check
	$(PYTHON) model/gen_accuracy_cases.py --check
.PHONY: check-model

cases:
	$(PYTHON) model/gen_cases.py
	$(PYTHON) model/gen_accuracy_cases.py
.PHONY: cases

error-run:
	$(PYTHON) model/error_run.py --stages
.PHONY: error-run

schedule:
	$(PYTHON) model/apc_schedule.py
.PHONY: schedule

# ---------------------------------------------------------------- simulation

# Unit testbenches of the lane's units and of the top
unit:
	tests/unit/covariance/run.sh
	tests/unit/solver/run.sh
	tests/unit/power/run.sh
	tests/unit/lane/run.sh
	tests/unit/top/run.sh
.PHONY: unit

# Lane assertions, each quiet before reset and firing on its own conflict after it
assertions:
	BUILD_DIR=$(BUILD_DIR) tests/assertions/run.sh
.PHONY: assertions

# Top-level testbench, every run
bench:
	tb/run_bench.sh
.PHONY: bench

# Two pulses a beam: the steady-state interval must not exceed the one-pulse latency that the workload run reports
throughput:
	BENCH_BUILD=$(BUILD_DIR)/throughput tb/run_bench.sh "+test=workload +pulses=2"
.PHONY: throughput

# ---------------------------------------------------------------- sign-off

SIGNOFF_OUT := $(BUILD_DIR)/signoff

# Function checks at both levels: lock, design, bench, coverage and mutants
# The top's bench mutates the lanes' RTL too. The two levels run side by side, each on a few cores.
FUNCTION_CORES ?= 3

function-checks-lane:
	$(SIGNOFF) run signoff/apc_lane.toml -j $(FUNCTION_CORES) --only lock,design,bench,coverage,mutants \
		--out $(SIGNOFF_OUT)/function/apc_lane

function-checks-top:
	$(SIGNOFF) run signoff/entiat_apc.toml -j $(FUNCTION_CORES) --only lock,design,bench,coverage,mutants \
		--out $(SIGNOFF_OUT)/function/entiat_apc

function-checks: function-checks-lane function-checks-top
.PHONY: function-checks function-checks-lane function-checks-top

# Constraints and taps of every level before routing
early: $(LANE)/place/apc_lane.def $(TOP)/synth/entiat_apc.v
	$(SIGNOFF) run signoff/apc_lane.toml --early $(LANE)/place/apc_lane.def --out $(SIGNOFF_OUT)/early/apc_lane
	$(SIGNOFF) run signoff/entiat_apc.toml --early $(TOP)/synth/entiat_apc.v --out $(SIGNOFF_OUT)/early/entiat_apc
.PHONY: early

# What CI runs on every landing
# Scan shift of the placed lane and four-state reset of both levels, each with its bad case, the lane's
# assertions, and the two-pulse workload against the one-pulse latency
verify-ci: scan-shift-lane scan-shift-lane-bad xcheck xcheck-bad assertions throughput
.PHONY: verify-ci

# The function checks of each level run beside the layout checks; each log is shown when all have ended.
ci-layout: check-model flow-ci flat-timing-case top-channels-case scan-gate-case ir-spread-case gds-dates-case equiv-lane verify-ci early
.PHONY: ci-layout

ci:
	@mkdir -p $(BUILD_DIR)
	@$(MAKE) --no-print-directory function-checks-lane > $(BUILD_DIR)/ci-function-lane.log 2>&1 & lane=$$!; \
	$(MAKE) --no-print-directory function-checks-top > $(BUILD_DIR)/ci-function-top.log 2>&1 & top=$$!; \
	$(MAKE) --no-print-directory ci-layout; layout=$$?; \
	wait $$lane; lane_status=$$?; wait $$top; top_status=$$?; \
	echo "== function checks of the lane"; cat $(BUILD_DIR)/ci-function-lane.log; \
	echo "== function checks of the top"; cat $(BUILD_DIR)/ci-function-top.log; \
	echo "ci: layout $$layout, lane functions $$lane_status, top functions $$top_status"; \
	test $$layout -eq 0 -a $$lane_status -eq 0 -a $$top_status -eq 0
.PHONY: ci

# Every level from a clean checkout, then the sign-off command at each level
# Each level's command and own checks run even where an earlier one failed, and any failure fails the target.
# The shift workload's power and drop run from configurations of their own, with the SRAMs at 0.1 mW.
# The lane's report is kept for the top's levels check when it passes or is open on listed items only.
signoff: all
	@status=0; \
	$(SIGNOFF) run signoff/apc_lane.toml -j $(NUM_CORES) --record --out $(SIGNOFF_OUT)/apc_lane || status=1; \
	python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["verdict"] not in ("PASS", "OPEN"))' $(SIGNOFF_OUT)/apc_lane/report.json \
		&& cp $(SIGNOFF_OUT)/apc_lane/report.json signoff/reports/apc_lane.report.json; \
	$(SIGNOFF) run signoff/apc_lane_shift.toml -j $(NUM_CORES) --only power,ir --out $(SIGNOFF_OUT)/apc_lane_shift || status=1; \
	$(MAKE) --no-print-directory layout-targets-lane scan-shift-lane xcheck SCAN_STAGE=final || status=1; \
	$(SIGNOFF) run signoff/entiat_apc.toml -j $(NUM_CORES) --record --out $(SIGNOFF_OUT)/entiat_apc || status=1; \
	$(SIGNOFF) run signoff/entiat_apc_shift.toml -j $(NUM_CORES) --only power,ir --out $(SIGNOFF_OUT)/entiat_apc_shift || status=1; \
	$(MAKE) --no-print-directory scan-shift-top flat-timing layout-targets-top top-channels top-ir-spread SCAN_STAGE=final || status=1; \
	exit $$status
.PHONY: signoff
