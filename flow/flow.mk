# Synthesis and layout targets, included by the top Makefile after tools/tools.mk

PROJECT_ROOT ?= $(CURDIR)
BUILD        ?= build
BUILD_DIR     = $(abspath $(BUILD))
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR  = $(FLOW_HOME)/platforms/asap7
# Placement depends on the thread count, so it is fixed for repeatable runs.
FLOW_THREADS  = 4

LANE_RTL  ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/lane/*.sv))
TOP_RTL   ?= $(LANE_RTL) $(sort $(wildcard rtl/top/*.sv))
LANE_SRAMS = fakeram7_128x64 fakeram_256x64 fakeram7_256x32 fakeram_256x128
TOP_SRAMS  = fakeram7_256x256 fakeram_256x64
macro_libs = $(foreach m,$(1),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
macro_lefs = $(foreach m,$(1),$(PLATFORM_DIR)/lef/$(m).lef)

# Synthesis settings
# LVT leads, so flops and clock cells are LVT. DFFHQx4 and DFFLQx4 have no
# scan twin, and scan cells and clock gates come only from the scan swap and
# the RTL wrappers.
export SYNTH_LIB_DIR  = $(PLATFORM_DIR)/lib/NLDM
export SYNTH_VT_LIST  = LVT RVT SLVT
export SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
export SYNTH_TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SYNTH_SDC_DIR  = /opt/signoff
export SYNTH_THREADS  = $(FLOW_THREADS)
export SYNTH_EFFORT   = medium
SYNTH_CELL_LEFS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Layout settings
# Layout may size the scan flops that the swap put in.
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*
LANE_RESULTS    = $(BUILD_DIR)/lane/results/asap7/gcr_lane/base
TOP_RESULTS     = $(BUILD_DIR)/top/results/asap7/gcr_top/base
LANE_VIEWS      = $(LANE_RESULTS)/gcr_lane.lef $(LANE_RESULTS)/gcr_lane_WC.lib $(LANE_RESULTS)/gcr_lane_BC.lib \
                  $(LANE_RESULTS)/gcr_lane_TC.lib
lane_FLOW_SDC  ?= $(PROJECT_ROOT)/flow/lane/flow.sdc
top_FLOW_SDC   ?= $(PROJECT_ROOT)/flow/top/flow.sdc

# Lane netlist
LANE_SYNTH    = $(BUILD_DIR)/lane/synth
LANE_NETLIST ?= $(LANE_SYNTH)/gcr_lane.v
$(LANE_SYNTH)/gcr_lane.v: $(LANE_RTL) $(PROJECT_ROOT)/constraints/gcr_lane.func.sdc $(PROJECT_ROOT)/tools/synth.tcl
	mkdir -p $(LANE_SYNTH)
	$(call synthesize,gcr_lane,$(LANE_RTL),$(PROJECT_ROOT)/constraints/gcr_lane.func.sdc,$(call macro_libs,$(LANE_SRAMS)),$(call macro_lefs,$(LANE_SRAMS)),,$(LANE_SYNTH))

# Top netlist, with the lane as a black box timed by its views
TOP_SYNTH    = $(BUILD_DIR)/top/synth
TOP_NETLIST ?= $(TOP_SYNTH)/gcr_top.v
$(TOP_SYNTH)/gcr_top.v: $(TOP_RTL) $(PROJECT_ROOT)/constraints/gcr_top.func.sdc $(PROJECT_ROOT)/tools/synth.tcl $(LANE_VIEWS)
	mkdir -p $(TOP_SYNTH)
	$(call synthesize,gcr_top,$(TOP_RTL),$(PROJECT_ROOT)/constraints/gcr_top.func.sdc,$(call macro_libs,$(TOP_SRAMS)) $(LANE_RESULTS)/gcr_lane_WC.lib,$(call macro_lefs,$(TOP_SRAMS)) $(LANE_RESULTS)/gcr_lane.lef,gcr_lane,$(TOP_SYNTH))

# Layout runs: $(call layout,LEVEL,NETLIST,TARGETS)
# The netlist is copied in as the flow's synthesis result, and make is told
# to take it as up to date, so that no stage reruns synthesis. A new netlist
# removes the database read from the old one, which make would otherwise keep.
define layout
	mkdir -p $(BUILD_DIR)/$(1)/results/asap7/gcr_$(1)/base
	cmp -s $(2) $(BUILD_DIR)/$(1)/results/asap7/gcr_$(1)/base/1_2_yosys.v \
	    || { cp -p $(2) $(BUILD_DIR)/$(1)/results/asap7/gcr_$(1)/base/1_2_yosys.v; \
	         rm -f $(BUILD_DIR)/$(1)/results/asap7/gcr_$(1)/base/1_synth.odb; }
	cp -p $($(1)_FLOW_SDC) $(BUILD_DIR)/$(1)/results/asap7/gcr_$(1)/base/1_2_yosys.sdc
	$(MAKE) -f $(FLOW_HOME)/Makefile \
	    -o $(BUILD_DIR)/$(1)/results/asap7/gcr_$(1)/base/1_2_yosys.v \
	    -o $(BUILD_DIR)/$(1)/results/asap7/gcr_$(1)/base/1_2_yosys.sdc \
	    DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk \
	    WORK_HOME=$(BUILD_DIR)/$(1) FLOW_DIR=$(PROJECT_ROOT)/flow PROJECT_ROOT=$(PROJECT_ROOT) \
	    LANE_NETLIST=$(2) TOP_NETLIST=$(2) LANE_VIEWS=$(LANE_RESULTS) \
	    OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(FLOW_THREADS) \
	    DONT_USE_CELLS='$(LAYOUT_DONT_USE)' $(3)
endef

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-route lane-eco lane-final
.PHONY: lane-abstract lane-clean
.PHONY: top-synth top-floorplan top-place top-cts top-route top-eco top-final top-clean check-floorplan

lane-synth: $(LANE_NETLIST)
lane-floorplan: $(LANE_NETLIST)
	$(call layout,lane,$(LANE_NETLIST),floorplan)
lane-place: $(LANE_NETLIST)
	$(call layout,lane,$(LANE_NETLIST),place)
$(LANE_RESULTS)/3_place.odb: $(LANE_NETLIST)
	$(call layout,lane,$(LANE_NETLIST),place)

# Later lane stages, each from the saved database of the stage before
LANE_CTS   = do-cts CTS_TOOL_ARGS='$(CTS_TOOL_ARGS)'
LANE_ROUTE = do-5_1_grt do-5_2_route
LANE_ECO_RUN = run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/eco.tcl
LANE_FINAL = do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
lane-cts:
	$(call layout,lane,$(LANE_NETLIST),$(LANE_CTS))
lane-route:
	$(call layout,lane,$(LANE_NETLIST),$(LANE_ROUTE))
lane-eco:
	$(call layout,lane,$(LANE_NETLIST),$(LANE_ECO_RUN) ECO_ROUND=func RUN_LOG_NAME_STEM=5_3_eco_func)
	$(call layout,lane,$(LANE_NETLIST),$(LANE_ECO_RUN) ECO_ROUND=shift RUN_LOG_NAME_STEM=5_3_eco_shift)
lane-final:
	$(call layout,lane,$(LANE_NETLIST),$(LANE_FINAL))
$(LANE_RESULTS)/6_final.odb: $(LANE_RESULTS)/3_place.odb
	$(call layout,lane,$(LANE_NETLIST),$(LANE_CTS))
	$(call layout,lane,$(LANE_NETLIST),$(LANE_ROUTE))
	$(call layout,lane,$(LANE_NETLIST),$(LANE_ECO_RUN) ECO_ROUND=func RUN_LOG_NAME_STEM=5_3_eco_func)
	$(call layout,lane,$(LANE_NETLIST),$(LANE_ECO_RUN) ECO_ROUND=shift RUN_LOG_NAME_STEM=5_3_eco_shift)
	$(call layout,lane,$(LANE_NETLIST),$(LANE_FINAL))

# Lane views for the top from the routed lane and its extracted wires
# Each corner is written in a session of its own, or the fast view takes the
# slow clock-to-output. The SDC loses its set_driving_cell lines, which name the
# slow library and would be counted into every arc of the views.
lane-abstract: $(LANE_VIEWS)
$(LANE_VIEWS) &: $(LANE_RESULTS)/6_final.odb
	cp -p $(LANE_RESULTS)/6_final.odb $(LANE_RESULTS)/6_views.odb
	cp -p $(LANE_RESULTS)/6_final.spef $(LANE_RESULTS)/6_views.spef
	grep -v '^set_driving_cell' $(LANE_RESULTS)/6_final.sdc > $(LANE_RESULTS)/6_views.sdc
	$(call layout,lane,$(LANE_NETLIST),do-generate_abstract ABSTRACT_SOURCE=6_views CORNERS=WC)
	$(call layout,lane,$(LANE_NETLIST),do-generate_abstract ABSTRACT_SOURCE=6_views CORNERS=BC)
	$(call layout,lane,$(LANE_NETLIST),do-generate_abstract ABSTRACT_SOURCE=6_views CORNERS=TC)

top-synth: $(TOP_NETLIST)
top-floorplan: $(TOP_NETLIST) $(LANE_VIEWS)
	$(call layout,top,$(TOP_NETLIST),floorplan)
top-place: $(TOP_NETLIST) $(LANE_VIEWS)
	$(call layout,top,$(TOP_NETLIST),place)

# Later top stages, the same steps as the lane's, each from the saved database
# of the stage before
top-cts:
	$(call layout,top,$(TOP_NETLIST),$(LANE_CTS))
top-route:
	$(call layout,top,$(TOP_NETLIST),$(LANE_ROUTE))
top-eco:
	$(call layout,top,$(TOP_NETLIST),$(LANE_ECO_RUN) ECO_ROUND=func RUN_LOG_NAME_STEM=5_3_eco_func)
	$(call layout,top,$(TOP_NETLIST),$(LANE_ECO_RUN) ECO_ROUND=shift RUN_LOG_NAME_STEM=5_3_eco_shift)
	$(call layout,top,$(TOP_NETLIST),$(LANE_ECO_RUN) ECO_ROUND=setup RUN_LOG_NAME_STEM=5_3_eco_setup)
top-final:
	$(call layout,top,$(TOP_NETLIST),$(LANE_FINAL))

lane-clean:
	rm -rf $(addprefix $(BUILD_DIR)/lane/,results logs reports objects synth)
top-clean:
	rm -rf $(addprefix $(BUILD_DIR)/top/,results logs reports objects synth)

check-floorplan:
	python3 $(PROJECT_ROOT)/scripts/check_floorplan.py --level lane \
	    --def $(LANE_RESULTS)/3_place.def --config $(PROJECT_ROOT)/flow/lane/config.mk
	python3 $(PROJECT_ROOT)/scripts/check_floorplan.py --level top \
	    --def $(TOP_RESULTS)/3_place.def --config $(PROJECT_ROOT)/flow/top/config.mk \
	    --lef $(LANE_RESULTS)/gcr_lane.lef
