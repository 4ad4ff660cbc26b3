# Lane partition

export PLATFORM        = asap7
export DESIGN_NAME     = gcr_lane
export DESIGN_NICKNAME = gcr_lane

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(LANE_NETLIST)
export SDC_FILE            = $(FLOW_DIR)/lane/flow.sdc

# Libraries: three Vt flavours with LVT first, both corners, SRAM views
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = WC BC
export WC_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The typical corner serves only the lane's typical view for the top
export TC_LIB_FILES   = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
LANE_MACROS           = fakeram7_128x64 fakeram_256x64 fakeram7_256x32 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach m,$(LANE_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(LANE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# Floorplan
# The height is the west pair (a head bank over four link banks, 210 um) with
# its keep-out and the west pins under it. The width is the four columns and
# two channels of 16.5 um, which the 66% utilization of the specification sets.
# The backs of the two pairs meet in the middle.
export DIE_AREA  = 0 0 $(LANE_WIDTH) $(LANE_HEIGHT)
export CORE_AREA = 1.08 1.08 $(shell echo "$(LANE_WIDTH) - 1.08" | bc) $(shell echo "$(LANE_HEIGHT) - 1.08" | bc)
LANE_WIDTH  ?= 102.2
LANE_HEIGHT ?= 226
export FOOTPRINT_TCL       = $(FLOW_DIR)/lane/pins.tcl
export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL   = M5
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/common/scan_swap.tcl

# Macros and keep-outs
export MACRO_PLACEMENT_TCL        = $(FLOW_DIR)/lane/macros.tcl
# The keep-outs are cut from the rows by the tap step, so the placer's own
# halos are switched off.
export MACRO_PLACE_HALO           = 0 0
export LANE_WEST_CHANNEL          = 16.5
export LANE_EAST_CHANNEL          = 16.5
export MACRO_KEEPOUT_X            = 2.0
export MACRO_KEEPOUT_Y            = 2.16
# The channels' rows are 12.4 um wide. Each row keeps the tap cells at both
# of its ends, which cover it, so rows down to 10 um are kept.
export ROW_MIN_WIDTH              = 10
export MACRO_PIN_RESERVE          = 4
export MACRO_PIN_RESERVE_DENSITY  = 50
# The last signal pin of a history bank lies 0.2 um under its top edge, and
# the router could not reach it beside the next bank's first pin without an
# M4 spacing fault. One row between the banks leaves it room.
export HISTORY_STACK_GAP          = 0.27

# Taps and power grid
export TAPCELL_TCL = $(FLOW_DIR)/common/taps.tcl
export PDN_TCL     = $(FLOW_DIR)/lane/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/common/floorplan_def.tcl

# Scan
export SCAN_CHAINS       = 8
export SCAN_ENABLE_PORT  = scan_en
export SCAN_IN_PORT      = scan_in
export SCAN_OUT_PORT     = scan_out
export SCAN_LOCKUP_CELL  = DLLx1_ASAP7_75t_L
export SCAN_EXCLUDE      = \.stage[12]\$$
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/common/scan_stitch.tcl

# Port buffers: a port that loses its own buffer in a repair gets one again
# (after placement and in each ECO round); scan_mode is held constant.
export PORT_BUFFER_CELL      = BUFx3_ASAP7_75t_SL
export PORT_BUFFER_CONSTANTS = scan_mode
# The ring and scan outputs' buffers stand beside their east pins, sized to
# drive the top's channel to the next lane on their own.
export PORT_BUFFERS_AT_PINS    = ring_out_valid ring_out_data* scan_out*
export PORT_BUFFER_AT_PIN_CELL = BUFx6f_ASAP7_75t_R

# Placement
export PLACE_DENSITY = 0.70
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/lane/place_resets.tcl
export RESET_PORTS   = rst_core_n rst_ring_n
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/common/place_report.tcl
# The loops again after routing, from the final extraction
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/common/loop_report.tcl
export REPORT_CORNER = WC
export LOOP_MACROS   = ^fakeram_256x64 .*link_h|^fakeram7_256x32 .*decod
export EDGE_LOOP_MACROS = ^fakeram7_256x32 .*decod

# Routing layers
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/lane/global_route.tcl
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

# Clock tree
# Both trees start at the lane's pins. The SRAM clock pins are taken off
# before the tree is built, and each then gets a chain of buffers of its own
# from the tree net that brings it nearest the mean register arrival.
# CTS_TOOL_ARGS holds the router's own skew bound (tools/).
export PRE_CTS_TCL            = $(FLOW_DIR)/common/cts_prepare.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/common/cts_finish.tcl
export FLOW_SDC_FILE          = $(FLOW_DIR)/lane/flow.sdc
export SRAM_LEAF_WINDOW       = 8
export SRAM_CLOCK_BUFFER      = BUFx8_ASAP7_75t_L
export SRAM_CLOCK_REACH       = 50
export CLOCK_LEAF_BUFFERS     = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CLOCK_LEAF_RANGE       = 30
export SRAM_CLOCK_SLACK       = 5
# The lane's chains are short and all landed within 9.4 ps of the mean
# after routing, so they take no count of their buffers
export CLOCK_CHAIN_PENALTY    = 0
# The head banks' read data feed the chain step's first compare, which ends
# at resolve_tested with about 430 ps of logic after the read. On the lane of
# run signoff-lane-2 that path kept 47.7 ps of setup at SS with the banks
# clocked 48.7 ps early, so it would miss by about 1 ps with them on time. The
# banks are aimed 40 ps early, and the paths into them had some 125 ps to spare.
export SRAM_EARLY_PATTERN     = u_match_finder\.u_head[01]\.
export SRAM_EARLY_OFFSET      = -40
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -root_buf BUFx16f_ASAP7_75t_L -sink_clustering_size 24 -sink_clustering_max_diameter 30 \
    -repair_clock_nets $(CTS_TOOL_ARGS)

# Repair
# Hold is repaired at both corners with a margin for the extracted wires.
export HOLD_SLACK_MARGIN  = 15
export SETUP_SLACK_MARGIN = 5

# ECO on the routed lane, from extracted wires, in both modes
export SHIFT_SDC_FILE   = $(PROJECT_ROOT)/constraints/gcr_lane.shift.sdc
# The ECO's own extraction read the decode loop's path into the decode table
# 24 ps better than sign-off did (+22 against -2.4 ps with 25 fF on the ring
# outputs), so setup is repaired to 40 ps in hand. Hold keeps 5 ps, because
# with 10 ps a hold buffer at the decode table's address cost that loop 58 ps.
export ECO_HOLD_MARGIN  = 5
export ECO_SETUP_MARGIN = 40
export ECO_SLEW_MARGIN  = 30
export ECO_LONG_NET     = 80
# SRAM clock pins more than ECO_SRAM_CLOCK_WINDOW ps off their aim in the
# extracted tree are trimmed by resizing their own chain's buffers, then
# the tree buffer that drives the chain
export ECO_SRAM_CLOCK_WINDOW  = 5
export ECO_SRAM_CLOCK_BUFFERS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
    BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L

# Final layout
# The SRAM views have no layout, so their cells stay empty in the GDS.
export GDS_ALLOW_EMPTY  = fakeram.*
