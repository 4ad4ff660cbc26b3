# Equivalence of the netlists to the RTL, and the netlists that the scan
# simulation reads, written by the router from the last database of each level

EQUIV_FLOW_HOME ?= /opt/orfs/flow
EQUIV_LIB_DIR    = $(EQUIV_FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_BUILD      = $(abspath $(BUILD))/equiv
EQUIV_THREADS   ?= 2
EQUIV_WALL_S    ?= 1800
EQUIV_CELL_LIBS  = $(foreach vt,LVT RVT SLVT,$(addprefix $(EQUIV_LIB_DIR)/asap7sc7p5t_, \
    SEQ_$(vt)_SS_nldm_220123.lib INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz))
EQUIV_GATE_LIB   = $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
equiv_macro_libs = $(foreach m,$(1),$(EQUIV_LIB_DIR)/$(m).lib)

# The latest stage whose database exists gives a level's last netlist. The
# order of the stages decides, not the files' dates.
EQUIV_STAGES = 6_final 5_3_eco 5_route 4_cts 3_place
equiv_results = $(abspath $(BUILD))/$(1)/results/asap7/gcr_$(1)/$(or $(2),base)
equiv_last_db = $(firstword $(wildcard $(foreach stage,$(EQUIV_STAGES),$(call equiv_results,$(1))/$(stage).odb)))

# $(call equiv_netlist,LEVEL,DATABASE): the router writes the database's netlist
define equiv_netlist
	@test -n "$(2)" || { echo "FAIL: no placed database of gcr_$(1)"; exit 1; }
	mkdir -p $(EQUIV_BUILD)/netlists
	printf 'read_db %s\nwrite_verilog %s\n' $(2) $(EQUIV_BUILD)/netlists/gcr_$(1).v.part \
	    > $(EQUIV_BUILD)/netlists/gcr_$(1).tcl
	$(LAYOUT_EXE) -exit -no_init $(EQUIV_BUILD)/netlists/gcr_$(1).tcl > $(EQUIV_BUILD)/netlists/gcr_$(1).log 2>&1 \
	    || { tail -20 $(EQUIV_BUILD)/netlists/gcr_$(1).log; exit 1; }
	mv $(EQUIV_BUILD)/netlists/gcr_$(1).v.part $(EQUIV_BUILD)/netlists/gcr_$(1).v
	echo $(2) > $(EQUIV_BUILD)/netlists/gcr_$(1).source
endef

EQUIV_LANE_DB := $(call equiv_last_db,lane)
EQUIV_TOP_DB  := $(call equiv_last_db,top)
$(EQUIV_BUILD)/netlists/gcr_lane.v: $(EQUIV_LANE_DB)
	$(call equiv_netlist,lane,$(EQUIV_LANE_DB))
$(EQUIV_BUILD)/netlists/gcr_top.v: $(EQUIV_TOP_DB)
	$(call equiv_netlist,top,$(EQUIV_TOP_DB))

.PHONY: lane-netlist top-netlist lane-equiv top-equiv lane-equiv-synth top-equiv-synth
lane-netlist: $(EQUIV_BUILD)/netlists/gcr_lane.v
top-netlist: $(EQUIV_BUILD)/netlists/gcr_top.v

# Both sides hold the scan outputs off, scan_en and scan_mode are held at 0,
# and at the top the lanes' scan pins are left out of the comparison.
EQUIV_RUN = $(PYTHON) tools/equiv_run.py --synthesis $(SYNTH_EXE) --checker $(EQUIV_EXE) \
    --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S) \
    --cell-libs $(EQUIV_CELL_LIBS) --box-libs $(EQUIV_GATE_LIB)
EQUIV_LANE = --top gcr_lane --rtl $(LANE_RTL) --clocks clk_core clk_ring \
    --macro-libs $(call equiv_macro_libs,fakeram7_128x64 fakeram_256x64 fakeram7_256x32 fakeram_256x128) \
    --stages $(abspath $(BUILD))/lane/synth/stages
# The stages of synthesis guide the checker's search. Without them it found
# no partner for the registers that synthesis removes as unread, the four low
# bits of the sequencer's list address among them, and the top's final
# netlist ended without an answer after 1,323 s of its 30 minutes.
EQUIV_TOP_RTL    = $(TOP_RTL)
EQUIV_TOP_STAGES = $(abspath $(BUILD))/top/synth/stages
EQUIV_TOP = --top gcr_top --rtl $(EQUIV_TOP_RTL) --clocks clk_core clk_fab clk_ring \
    --macro-libs $(call equiv_macro_libs,fakeram7_256x256 fakeram_256x64) --blackbox gcr_lane \
    --stages $(EQUIV_TOP_STAGES)
# The top's registers are paired only from a common reset: without one the
# checker found no relation between them and ended without an answer.
EQUIV_TOP_NETLIST = $(EQUIV_BUILD)/netlists/gcr_top.v
EQUIV_TOP_THREADS ?= 4
EQUIV_TOP_LAYOUT = --threads $(EQUIV_TOP_THREADS) --scan --box-pins scan_in scan_out \
    --reset rst_core_n=0 rst_fab_n=0 rst_ring_n=0 --reset-cycles 8 \
    --netlist $(EQUIV_TOP_NETLIST)

lane-equiv: lane-netlist
	$(EQUIV_RUN) $(EQUIV_LANE) --scan --netlist $(EQUIV_BUILD)/netlists/gcr_lane.v --work $(EQUIV_BUILD)/lane
top-equiv: top-netlist
	$(EQUIV_RUN) $(EQUIV_TOP) $(EQUIV_TOP_LAYOUT) --work $(EQUIV_BUILD)/top

# Bad input: the D input of one register inverted in the netlist copy; both
# runs must fail with a difference (exit 1)
EQUIV_LANE_FAULT = u_ctrl.res_desc[9]$$_SDFFE_PP0P_
EQUIV_TOP_FAULT  = u_sequencer.list_address[9]$$_DFFE_PP_
.PHONY: lane-equiv-fault top-equiv-fault
lane-equiv-fault: lane-netlist
	$(EQUIV_RUN) $(EQUIV_LANE) --scan --bad-input '$(EQUIV_LANE_FAULT)' \
	    --netlist $(EQUIV_BUILD)/netlists/gcr_lane.v --work $(EQUIV_BUILD)/lane_fault
top-equiv-fault: top-netlist
	$(EQUIV_RUN) $(EQUIV_TOP) $(EQUIV_TOP_LAYOUT) --bad-input '$(EQUIV_TOP_FAULT)' --work $(EQUIV_BUILD)/top_fault

lane-equiv-synth: lane-synth
	$(EQUIV_RUN) $(EQUIV_LANE) --netlist $(abspath $(BUILD))/lane/synth/gcr_lane.v --work $(EQUIV_BUILD)/lane_synth
top-equiv-synth: top-synth
	$(EQUIV_RUN) $(EQUIV_TOP) --netlist $(abspath $(BUILD))/top/synth/gcr_top.v --work $(EQUIV_BUILD)/top_synth
