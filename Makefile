# GC recompression engine: build, test and sign-off
#
# make lint          RTL lint of both levels
# make model         regenerate the test vectors from the reference model
# make ci            what CI runs on every landing
# make signoff       every level from a clean checkout to GDS, then the sign-off command

SHELL := /bin/bash
PYTHON ?= python3
BUILD := build

LANE_RTL := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/lane/*.sv))
TOP_RTL := $(LANE_RTL) $(sort $(wildcard rtl/top/*.sv))
SIM_MODELS := $(sort $(wildcard tb/models/*.v))

.PHONY: all lint lint-lane lint-top model model-test ci ci-function ci-flow ci-early ci-checks signoff

all: lint

lint: lint-lane lint-top

lint-lane:
	verilator --lint-only -Wall -Wno-fatal --top-module gcr_lane $(LANE_RTL) $(SIM_MODELS)

lint-top:
	verilator --lint-only -Wall -Wno-fatal --top-module gcr_top $(TOP_RTL) $(SIM_MODELS)

model:
	$(PYTHON) model/make_cases.py tests/cases

model-test:
	cd model && $(PYTHON) -m unittest

# CI: the sign-off command's function checks, the flow at full size as far as
# it goes, the early constraint check on each placed layout, and the floorplan
# check. Each signoff run gets its own folder, since a run empties it.
CI_OUT := $(BUILD)/ci

ci: model-test ci-function ci-flow ci-early ci-layout check-floorplan ci-checks

ci-function:
	signoff run signoff/gcr_lane.toml --only lock,design,bench,mutants -j 8 --out $(CI_OUT)/lane_function
	signoff run signoff/gcr_top.toml --only lock,design,bench,mutants -j 8 --out $(CI_OUT)/top_function

ci-flow: lane-place lane-cts lane-route lane-eco lane-final lane-abstract top-place

ci-early:
	signoff run signoff/gcr_lane.toml --early $(BUILD)/lane/results/asap7/gcr_lane/base/3_place.def --out $(CI_OUT)/lane_early
	signoff run signoff/gcr_top.toml --early $(BUILD)/top/results/asap7/gcr_top/base/3_place.def --out $(CI_OUT)/top_early

# the routed lane: legal placement, macros, supplies, routing and slack, with
# misses failing unless signoff/pending lists them
ci-layout:
	signoff run signoff/gcr_lane.toml --only placement,macros,grid,routing,slack -j 8 --out $(CI_OUT)/lane_layout

# the project's own checks on the last netlists of the flow
GATE := $(PYTHON) scripts/pending_gate.py
ci-checks:
	$(GATE) lane_equivalence -- $(MAKE) lane-equiv
	$(GATE) top_equivalence -- $(MAKE) top-equiv
	$(GATE) lane_scan_shift -- $(MAKE) lane-scan-sim
	$(GATE) top_scan_shift -- $(MAKE) top-scan-sim
	$(GATE) lane_reset_x -- $(MAKE) lane-xcheck
	$(GATE) top_reset_x -- $(MAKE) top-xcheck

include tools/tools.mk
-include flow/flow.mk
