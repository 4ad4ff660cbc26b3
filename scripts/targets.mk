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
top-targets:
	status=0; \
	$(PYTHON) $(TARGET_SCRIPTS)cell_targets.py --level top --def $(TOP_RESULTS)/6_final.def \
	    --lef $(LANE_RESULTS)/gcr_lane.lef || status=1; \
	$(PYTHON) $(TARGET_SCRIPTS)clock_targets.py --level top --lane-results $(LANE_RESULTS) \
	    --top-results $(TOP_RESULTS) --out $(TARGETS_OUT) || status=1; \
	$(PYTHON) $(TARGET_SCRIPTS)ir_split.py --signoff-dir $(SIGNOFF_DIR) --top-signoff $(TOP_SIGNOFF) \
	    --lane-def $(LANE_RESULTS)/6_final.def --top-def $(TOP_RESULTS)/6_final.def || status=1; \
	exit $$status

# Four timer sessions of about 4 GB, two at a time
flat-timing:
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
