# The specification's targets that the sign-off command does not measure, and flat timing

LANE_RESULTS ?= build/lane/results/asap7/gcr_lane/base
TOP_RESULTS  ?= build/top/results/asap7/gcr_top/base
SIGNOFF_DIR  ?= build/signoff
TOP_SIGNOFF  ?= $(SIGNOFF_DIR)/gcr_top
TARGETS_OUT  ?= build/targets
PYTHON       ?= python3
TARGET_SCRIPTS := $(dir $(lastword $(MAKEFILE_LIST)))

.PHONY: lane-targets top-targets flat-timing own-targets offset-table

# Every script runs even when one before it missed; the target fails at the end.
lane-targets:
	status=0; \
	$(PYTHON) $(TARGET_SCRIPTS)cell_targets.py --level lane --def $(LANE_RESULTS)/6_final.def || status=1; \
	$(PYTHON) $(TARGET_SCRIPTS)clock_targets.py --level lane --lane-results $(LANE_RESULTS) \
	    --out $(TARGETS_OUT) || status=1; \
	exit $$status

# The top's clocks are read flat with the lanes, and its drop is added to the lane's
top-targets top-eco1-targets:
	status=0; \
	$(PYTHON) $(TARGET_SCRIPTS)cell_targets.py --level top --def $(TOP_RESULTS)/6_final.def \
	    --lef $(LANE_RESULTS)/gcr_lane.lef || status=1; \
	$(PYTHON) $(TARGET_SCRIPTS)clock_targets.py --level top --lane-results $(LANE_RESULTS) \
	    --top-results $(TOP_RESULTS) --out $(TARGETS_OUT) || status=1; \
	$(PYTHON) $(TARGET_SCRIPTS)ir_split.py --signoff-dir $(SIGNOFF_DIR) --top-signoff $(TOP_SIGNOFF) \
	    --lane-def $(LANE_RESULTS)/6_final.def --top-def $(TOP_RESULTS)/6_final.def || status=1; \
	exit $$status

# Four timer sessions of about 4 GB, two at a time
flat-timing top-eco1-flat-timing:
	$(PYTHON) $(TARGET_SCRIPTS)flat_timing.py --lane-results $(LANE_RESULTS) --top-results $(TOP_RESULTS) \
	    --out $(TARGETS_OUT)/flat --jobs 2

own-targets: lane-targets top-targets flat-timing

# runs/offsets.rst from three timer sessions a level on the handed-off layouts, with
# the extraction of each level's sign-off run, whose record names the run
LANE_RUN ?= signoff-lane-2
TOP_RUN  ?= signoff-top-2
offset-table:
	$(PYTHON) $(TARGET_SCRIPTS)offset_table.py --lane-results $(LANE_RESULTS) --top-results $(HANDOFF_TOP_RESULTS) \
	    --signoff-dir $(SIGNOFF_DIR) --top-signoff $(HANDOFF_TOP_SIGNOFF) --lane-run $(LANE_RUN) --top-run $(TOP_RUN) \
	    --out $(TARGETS_OUT)/offsets --handoff $(BUILD_DIR)/handoff

# Functional ECO 1: the same checks on the ECO top, with the release lanes.
# flow/flow.mk names the ECO's folders where it builds the ECO; these defaults
# are the same paths.
ECO1_DIR     ?= build/eco1
ECO1_TREE    ?= $(ECO1_DIR)/tree
ECO1_SYNTH   ?= $(ECO1_DIR)/synth
ECO1_RESULTS ?= build/top/results/asap7/gcr_top/eco1
ECO1_TOP_RTL ?= $(addprefix $(ECO1_TREE)/,$(TOP_RTL))
ECO1_SIGNOFF ?= $(SIGNOFF_DIR)/gcr_top_eco1
ECO1_TARGETS := $(TARGETS_OUT)/eco1

.PHONY: top-eco1-targets top-eco1-flat-timing top-eco1-floorplan top-eco1-paths top-eco1-ndr-spacing eco1-checks

top-eco1-targets top-eco1-flat-timing: TOP_RESULTS = $(ECO1_RESULTS)
top-eco1-targets top-eco1-flat-timing: TARGETS_OUT = $(ECO1_TARGETS)
top-eco1-targets: TOP_SIGNOFF = $(ECO1_SIGNOFF)

# The ECO has no placed layout of its own, so the floorplan check reads its
# final layout. That adds the routed wires to the layer check, and the chains
# are traced through the hold and repair buffers.
top-eco1-floorplan:
	$(PYTHON) $(TARGET_SCRIPTS)check_floorplan.py --level top --def $(ECO1_RESULTS)/6_final.def \
	    --config flow/top/config.mk --lef $(LANE_RESULTS)/gcr_lane.lef

# Worst paths through the ECO's new cells, flat with the release lanes
top-eco1-paths:
	$(PYTHON) $(TARGET_SCRIPTS)eco_paths.py --lane-results $(LANE_RESULTS) --top-results $(ECO1_RESULTS) \
	    --cells 'eco1_*' --out $(ECO1_TARGETS)/paths

# The rerouted nets against the clock tree's non-default spacing, which the
# sign-off command does not hold them to
NDR_TECH_LEF ?= /opt/orfs/flow/platforms/asap7/lef/asap7_tech_1x_201209.lef
top-eco1-ndr-spacing:
	$(PYTHON) $(TARGET_SCRIPTS)eco_ndr_spacing.py --start-def $(TOP_RESULTS)/6_final.def \
	    --eco-def $(ECO1_RESULTS)/6_final.def --tech-lef $(NDR_TECH_LEF)

# Every check runs even when one before it failed, and the target fails at
# the end. The quick checks come first, the equivalence run last.
eco1-checks:
	$(MAKE) -k top-eco1-floorplan top-eco1-xcheck top-eco1-targets top-eco1-ndr-spacing top-eco1-scan-sim \
	    top-eco1-flat-timing top-eco1-equiv
