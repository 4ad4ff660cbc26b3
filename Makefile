# GC recompression engine: build, test and sign-off
#
# make lint          RTL lint of both levels
# make model         regenerate the test vectors from the reference model
# make ci            what CI runs on every landing
# make signoff       every level from a clean checkout to GDS, then the sign-off
#                    command and the project's own checks at each level
# make handoff       hand-off views of both levels from their final databases

SHELL := /bin/bash
PYTHON ?= python3
BUILD := build

LANE_RTL := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/lane/*.sv))
TOP_RTL := $(LANE_RTL) $(sort $(wildcard rtl/top/*.sv))
SIM_MODELS := $(sort $(wildcard tb/models/*.v))

.PHONY: all lint lint-lane lint-top model model-test switch-gap lane-reset-edge ci ci-function ci-flow ci-early ci-checks signoff handoff pictures
.PHONY: ci-levels ci-lane-checks ci-top ci-lane-early ci-top-early ci-layout ci-lane-equiv ci-top-equiv
.PHONY: ci-lane-scan ci-top-scan ci-lane-reset ci-top-reset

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

# Top testbench with a monitor bound into the page packer, which counts the first
# units placed two cycles after the previous command's end. The run fails when
# the case reaches that gap nowhere.
GAP_DIR := $(BUILD)/switch_gap
GAP_CASE ?= top_switch
GAP_TB := tb/gcr_tb_pkg.sv tb/gcr_tb_ring_master.sv tb/gcr_tb_axi_memory.sv tb/gcr_top_tb.sv

switch-gap:
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
	  --x-initial unique --x-assign unique --Mdir $(GAP_DIR)/obj --top-module gcr_top_tb -o bench \
	  $(SIM_MODELS) $(TOP_RTL) $(GAP_TB) tests/probes/gcr_switch_gap.sv
	$(GAP_DIR)/obj/bench +case=$(GAP_CASE) +test=case | tee $(GAP_DIR)/$(GAP_CASE).log
	grep -q '^BENCH PASS' $(GAP_DIR)/$(GAP_CASE).log
	grep -Eq '^SWITCH GAP: .*, [1-9][0-9]* of them 2 cycles' $(GAP_DIR)/$(GAP_CASE).log

# Lane testbench with a probe bound into the lane, which stops the run when src
# takes a word at an edge at which the lane's own core reset was already low.
# The probe reaches inside the lane, so it stays out of the bench that the
# sign-off command builds.
EDGE_DIR := $(BUILD)/lane_reset_edge
EDGE_TB := tb/gcr_tb_pkg.sv tb/gcr_tb_ring_master.sv tb/gcr_lane_tb.sv tb/gcr_lane_reset_probe.sv

lane-reset-edge:
	mkdir -p $(EDGE_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
	  --x-initial unique --x-assign unique --Mdir $(EDGE_DIR)/obj --top-module gcr_lane_tb -o bench \
	  $(SIM_MODELS) $(LANE_RTL) $(EDGE_TB)
	$(EDGE_DIR)/obj/bench +case=lane_basic +test=core_reset_edge +seed=10 | tee $(EDGE_DIR)/run.log
	grep -q '^BENCH PASS' $(EDGE_DIR)/run.log

# CI: the sign-off command's function checks, the flow at full size as far as
# it goes, the early constraint check on each placed layout, and the floorplan
# check. Each signoff run gets its own folder, since a run empties it.
CI_OUT := $(BUILD)/ci

# Parts that share no files run side by side at fixed thread counts: the
# function checks beside the flow, and each level's checks as soon as that
# level is built.
SIDE_BY_SIDE := MAKE="$(MAKE)" scripts/side_by_side.sh $(CI_OUT)/logs

ci: model-test
	$(SIDE_BY_SIDE) ci-function ci-levels

ci-function:
	signoff run signoff/gcr_lane.toml --only lock,design,bench,mutants -j 4 --out $(CI_OUT)/lane_function
	signoff run signoff/gcr_top.toml --only lock,design,bench,mutants -j 4 --out $(CI_OUT)/top_function
	$(MAKE) lane-reset-edge

# Every level through detailed routing, ECO and GDS; each stage stops on an
# unconstrained endpoint, an illegal macro, an unconnected supply, an unrouted
# net or a router violation
ci-flow: lane-place lane-cts lane-route lane-eco lane-final lane-abstract
ci-flow: top-place top-cts top-route top-eco top-final

# Each level's last netlist is written once, before the checks that share it
# start side by side, by a make of its own, which finds the databases that
# the flow has just written.
ci-levels:
	$(MAKE) lane-place lane-cts lane-route lane-eco lane-final lane-abstract
	$(MAKE) lane-netlist
	$(SIDE_BY_SIDE) ci-lane-checks ci-top

ci-lane-checks:
	$(SIDE_BY_SIDE) ci-lane-early ci-layout ci-lane-equiv ci-lane-scan ci-lane-reset

ci-top:
	$(MAKE) top-place top-cts top-route top-eco top-final
	$(MAKE) top-netlist
	$(SIDE_BY_SIDE) ci-top-early check-floorplan ci-top-equiv ci-top-scan ci-top-reset

ci-early: ci-lane-early ci-top-early

ci-lane-early:
	signoff run signoff/gcr_lane.toml --early $(BUILD)/lane/results/asap7/gcr_lane/base/3_place.def --out $(CI_OUT)/lane_early

ci-top-early:
	signoff run signoff/gcr_top.toml --early $(BUILD)/top/results/asap7/gcr_top/base/3_place.def --out $(CI_OUT)/top_early

# the routed lane: legal placement, macros, supplies, routing and slack, with
# misses failing unless signoff/pending lists them
ci-layout:
	signoff run signoff/gcr_lane.toml --only placement,macros,grid,routing,slack -j 4 --out $(CI_OUT)/lane_layout

# the project's own checks on the last netlists of the flow
GATE := $(PYTHON) scripts/pending_gate.py
ci-checks: ci-lane-equiv ci-top-equiv ci-lane-scan ci-top-scan ci-lane-reset ci-top-reset

ci-lane-equiv:
	$(GATE) lane_equivalence -- $(MAKE) lane-equiv

ci-top-equiv:
	$(GATE) top_equivalence -- $(MAKE) top-equiv

ci-lane-scan:
	$(GATE) lane_scan_shift -- $(MAKE) lane-scan-sim

ci-top-scan:
	$(GATE) top_scan_shift -- $(MAKE) top-scan-sim

ci-lane-reset:
	$(GATE) lane_reset_x -- $(MAKE) lane-xcheck

ci-top-reset:
	$(GATE) top_reset_x -- $(MAKE) top-xcheck

# Sign-off from a clean build: every level to GDS, the sign-off command at
# each level (lane first), then the project's own checks. Every step runs;
# the target fails at the end if any of them failed.
SIGNOFF_OUT := $(BUILD)/signoff
# SIGNOFF_FLAGS=--record writes the figures into runs/signoff.csv, which a
# release run (signoff run --release) then compares with.
SIGNOFF_FLAGS ?=
signoff:
	$(MAKE) lane-clean top-clean
	$(MAKE) ci-flow
	status=0; \
	signoff run signoff/gcr_lane.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/gcr_lane || status=1; \
	signoff run signoff/gcr_top.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/gcr_top || status=1; \
	$(MAKE) -k check-floorplan lane-own-checks top-own-checks || status=1; \
	exit $$status

# Each level's own checks: equivalence, scan shift, the four-state reset check
# and the targets that the sign-off command does not measure, with the probe of
# words taken in a core reset at the lane and flat timing across the hierarchy
# at the top
.PHONY: lane-own-checks top-own-checks
lane-own-checks: ci-lane-equiv ci-lane-scan ci-lane-reset lane-reset-edge lane-targets
top-own-checks: ci-top-equiv ci-top-scan ci-top-reset top-targets flat-timing

# Pictures of the final layouts for runs/, drawn offscreen by OpenROAD
PICTURE_LEF_DIR = /opt/orfs/flow/platforms/asap7/lef
PICTURE_LEFS = $(PICTURE_LEF_DIR)/asap7_tech_1x_201209.lef \
    $(foreach vt,L R SL,$(PICTURE_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach m,fakeram7_128x64 fakeram_256x64 fakeram7_256x32 fakeram_256x128 fakeram7_256x256,$(PICTURE_LEF_DIR)/$(m).lef)
picture = QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS) $(3)" PICTURE_DEF=$(1) PICTURE_PNG=$(2) \
    PICTURE_RESOLUTION=$(4) openroad -no_splash -exit scripts/layout_picture.tcl > $(BUILD)/picture.log 2>&1
pictures:
	$(call picture,$(LANE_RESULTS)/6_final.def,runs/lane_routed.png,,0.25)
	$(call picture,$(TOP_RESULTS)/6_final.def,runs/top_final.png,$(LANE_RESULTS)/gcr_lane.lef,0.6)
	PICTURE_HIDE="M1 M2 M3 M4 M5 M6 M7 M8 M9" PICTURE_SIGNALS=0 PICTURE_FILL=0 \
	    $(call picture,$(TOP_RESULTS)/6_final.def,$(BUILD)/top_cells.png,$(LANE_RESULTS)/gcr_lane.lef,0.25)
	convert $(BUILD)/top_cells.png -resize 800x runs/top_cells.png

include tools/tools.mk
include scripts/targets.mk
-include flow/flow.mk
include scripts/handoff.mk
