# Top level

export PLATFORM        = asap7
export DESIGN_NAME     = gcr_top
export DESIGN_NICKNAME = gcr_top

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE            = $(FLOW_DIR)/top/flow.sdc

# Libraries, with the lane as a hardened block from its abstract
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = WC BC
LANE_VIEWS           ?= $(WORK_HOME)/../lane/results/asap7/gcr_lane/base
export WC_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(LANE_VIEWS)/gcr_lane_WC.lib
export BC_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(LANE_VIEWS)/gcr_lane_BC.lib
TOP_MACROS            = fakeram7_256x256 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach m,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) $(LANE_VIEWS)/gcr_lane.lef
export ADDITIONAL_LIBS = $(foreach m,$(TOP_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# Floorplan
# A 3:2 outline: four lanes and three channels across, the south strip under them.
export TOP_CHANNEL = 8.64
export TOP_MARGIN  = 5.4
# The width follows from the strip under the 226 um lanes. At 514 um the strip
# left 19 um under the 84 um macros for all the east-west wiring of the page
# data, and global routing overflowed over the middle page buffers. At 560 um
# the strip is 134 um tall with 50 um of rows under the macros.
TOP_WIDTH  ?= 560
export DIE_AREA  = 0 0 $(TOP_WIDTH) $(shell echo "scale=3; $(TOP_WIDTH) / 1.5" | bc)
export CORE_AREA = $(TOP_MARGIN) $(TOP_MARGIN) $(shell echo "$(TOP_WIDTH) - $(TOP_MARGIN)" | bc) $(shell echo "scale=3; $(TOP_WIDTH) / 1.5 - $(TOP_MARGIN)" | bc)
export FOOTPRINT_TCL        = $(FLOW_DIR)/top/pins.tcl
export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL   = M5
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/common/scan_swap.tcl

# Macros and keep-outs
export MACRO_PLACEMENT_TCL        = $(FLOW_DIR)/top/macros.tcl
export MACRO_PLACE_HALO           = 0 0
export MACRO_KEEPOUT_X            = 2.0
export MACRO_KEEPOUT_Y            = 2.16
export ROW_MIN_WIDTH              = 14
export MACRO_PIN_RESERVE          = 4
export MACRO_PIN_RESERVE_DENSITY  = 50

# Taps and power grid
export TAPCELL_TCL = $(FLOW_DIR)/common/taps.tcl
export PDN_TCL     = $(FLOW_DIR)/top/pdn.tcl

# Scan: the chain of lanes 0 to 3, then the top's segment of each chain
export SCAN_CHAINS       = 8
export SCAN_ENABLE_PORT  = scan_en
export SCAN_IN_PORT      = scan_in
export SCAN_OUT_PORT     = scan_out
export SCAN_LOCKUP_CELL  = DLLx1_ASAP7_75t_L
export SCAN_EXCLUDE      = \.stage[12]\$$
export SCAN_BLOCKS       = u_lane0 u_lane1 u_lane2 u_lane3
export SCAN_BLOCK_CLOCK  = clk_core
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/common/scan_stitch.tcl

# Port buffers: a port that loses its own buffer in a repair gets one again
# (after placement and in each ECO round); scan_mode is held constant.
export PORT_BUFFER_CELL      = BUFx3_ASAP7_75t_SL
export PORT_BUFFER_CONSTANTS = scan_mode

# Placement
# Global placement holds each staging unit in a region in front of its SRAM's
# pins, STAGING_REGION_REACH um wide and up to its lane, and the regions are
# released before repair. Nets over MAX_WIRE_LENGTH um are buffered before
# the tree.
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/top/staging_regions.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/top/staging_release.tcl
export STAGING_REGION_REACH = 30
export MAX_WIRE_LENGTH = 120
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/common/release_reserve.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/top/place_repair.tcl
export REPORT_CORNER = WC
export LOOP_MACROS   = ^none$$

# Routing layers: M8 and M9 carry power only
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/top/global_route.tcl

# Clock tree
# Trees start at the top's pins. The SRAM clock pins are hung on the tree by
# arrival, as in the lane. Each lane's clk_core pin hangs on a chain of its
# own aimed at the top registers less the lane's insertion, and its clk_ring
# pin on a chain aimed at the clk_core pin.
export PRE_CTS_TCL            = $(FLOW_DIR)/common/cts_prepare.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/common/cts_finish.tcl
export FLOW_SDC_FILE          = $(FLOW_DIR)/top/flow.sdc
export SRAM_LEAF_WINDOW       = 8
export SRAM_CLOCK_BUFFER      = BUFx8_ASAP7_75t_L
export SRAM_CLOCK_REACH       = 50
export CLOCK_LEAF_BUFFERS     = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CLOCK_LEAF_RANGE       = 30
export SRAM_CLOCK_SLACK       = 5
export CLOCK_CHAIN_PENALTY    = 3
# Lane clock pins: the view's insertion at SS (max_clock_tree_path of
# clk_core, about 260 ps), and an allowance for the estimate of the long
# branches to the lanes, which placement reads shorter than global routing
export BLOCK_CLOCK_INSERTION  = 260
export BLOCK_CLOCK_EARLY      = 40
# Chains of BUFx12f every 140 um reached lane 3's clk_ring pin from the west
# edge in 274 ps, against 361 ps with BUFx8 every 100 um.
export BLOCK_CLOCK_BUFFER     = BUFx12f_ASAP7_75t_L
export BLOCK_CLOCK_REACH      = 140
# Each lane's clk_ring pin is aimed BLOCK_PAIRED_LAG ps after its clk_core pin
export BLOCK_PAIRED_CLOCKS    = clk_ring
export BLOCK_PAIRED_LAG       = 10
# and hung again, in up to BLOCK_PAIRED_PASSES passes, while more than
# BLOCK_PAIRED_SLACK ps off that aim once every lane's chains load the tree
export BLOCK_PAIRED_PASSES    = 3
export BLOCK_PAIRED_SLACK     = 5
# clk_ring: three BUFx4 at the port clock the whole tree of the top's own ring
# registers (the ring stop by the west pins) some 120 ps later (run
# top-cts-03). Lane 3's clk_ring pin, 400 um from that port, hangs on the
# port's own net and came no earlier than 306 ps after routing, so its
# registers stood 142 ps after the top's ring registers against the 120 ps
# allowed across the hierarchy (run signoff-top-4). The lanes' ring pins
# still hang from any net up to the port. With lane 3's pin again at 288 ps
# after routing and the top's ring registers behind three BUFx4, the lanes'
# ring registers ended up to 125 ps after the top's (trial top-cts-04); a
# fourth BUFx4 brought that to 101 ps (top-cts-05).
export CLOCK_ROOT_DELAY       = clk_ring BUFx4_ASAP7_75t_L 4
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -root_buf BUFx16f_ASAP7_75t_L -sink_clustering_size 24 -sink_clustering_max_diameter 30 \
    -repair_clock_nets $(CTS_TOOL_ARGS)

# Repair
# Slew and load keep a fifth in hand before routing: the routed top had 19
# pins over the slew limit behind buffers that repair had put on long wires.
export HOLD_SLACK_MARGIN  = 15
export SETUP_SLACK_MARGIN = 5
export SLEW_MARGIN        = 20
export CAP_MARGIN         = 20

# ECO on the routed top, from extracted wires, in both modes
export SHIFT_SDC_FILE   = $(PROJECT_ROOT)/constraints/gcr_top.shift.sdc
# The top's ECO repairs hold alone. With setup repair as well it resized
# 1,000 to 1,600 cells and buffered 300 to 500 nets, and detailed routing
# did not close again under the middle page buffers (runs top-route-05/06).
export ECO_SETUP_REPAIR = 0
export ECO_HOLD_MARGIN  = 5
# The scan inputs' paths to their lockup latches get 15 ps, since sign-off read
# up to 10 ps less there
export ECO_PORT_HOLD_PORTS  = scan_in*
export ECO_PORT_HOLD_MARGIN = 15
# Setup is mended on the paths that miss it by ECO_SETUP_MARGIN alone
export ECO_PATH_SETUP_REPAIR = 1
export ECO_SETUP_MARGIN = 15
# Slew: the drivers of nets past the kit's 320 ps less a fifth, and x1 and x2
# drivers of nets over ECO_LONG_NET um, are sized where setup allows it. Then
# buffers go on the nets that the lanes drive and on nets still past the
# limit, where setup can pay for them.
export ECO_BLOCK_SLEW_REPAIR = 1
export ECO_SLEW_BLOCKS  = ^gcr_lane
export ECO_SLEW_SLACK   = 200
export ECO_SLEW_LIMIT   = 320
export ECO_SLEW_MARGIN  = 20
export ECO_LONG_NET     = 100
# The third round repairs slew again from the wires that the first two routed
export ECO_SLEW_ROUNDS  = func setup
# scan_mode is held by case analysis in both modes, so its nets are read free
export ECO_SLEW_FREE_PORTS = scan_mode
# SRAM clock pins more than ECO_SRAM_CLOCK_WINDOW ps off their aim in the
# extracted tree are trimmed by resizing their own chain's buffers, then
# the tree buffer that drives the chain
export ECO_SRAM_CLOCK_WINDOW  = 5
# and the lanes' paired clock pins more than ECO_BLOCK_CLOCK_WINDOW ps off
# theirs are trimmed by resizing their own chain's buffers
export ECO_BLOCK_CLOCK_WINDOW = 5
export ECO_SRAM_CLOCK_BUFFERS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
    BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L

# Final layout
# The lanes' GDS is merged in. The SRAM views have no layout, so their cells
# stay empty. M8 and M9 get resistances before the final drop analysis.
export ADDITIONAL_GDS        = $(LANE_VIEWS)/6_final.gds
export GDS_ALLOW_EMPTY       = fakeram.*
export PRE_FINAL_REPORT_TCL  = $(FLOW_DIR)/top/final_report.tcl
