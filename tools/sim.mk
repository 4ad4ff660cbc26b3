# Four-state reset check in the simulator, and the scan shift simulation of the
# placed netlists

SIM_BUILD = $(abspath $(BUILD))/equiv
SIM_FLAGS = --seed 1

.PHONY: lane-xcheck top-xcheck lane-xcheck-fault top-xcheck-fault
.PHONY: lane-scan-sim top-scan-sim lane-scan-sim-fault top-scan-sim-fault

# $(call xcheck,LEVEL,RTL): the bench prints PASS only with every sample known
define xcheck
	mkdir -p $(SIM_BUILD)/xcheck
	cd $(SIM_BUILD)/xcheck && $(SIM_EXE) sim $(SIM_FLAGS) --top gcr_$(1)_xcheck \
	    $(abspath $(2) $(SIM_MODELS)) $(abspath tests/xcheck/gcr_$(1)_xcheck.sv) > gcr_$(1)$(3).log 2>&1 \
	    || { grep -m 20 -E 'ERROR|FAIL|rror' gcr_$(1)$(3).log; tail -3 gcr_$(1)$(3).log; exit 1; }
	grep '^PASS' $(SIM_BUILD)/xcheck/gcr_$(1)$(3).log
endef

lane-xcheck:
	$(call xcheck,lane,$(LANE_RTL))
top-xcheck:
	$(call xcheck,top,$(TOP_RTL))

# Bad input: a copy of the RTL in which the lane's res_valid and the top's
# completion offer keep no reset; both checks must then fail
XCHECK_FAULT_RTL = $(SIM_BUILD)/xcheck/fault/rtl
.PHONY: xcheck-fault-rtl
xcheck-fault-rtl:
	rm -rf $(XCHECK_FAULT_RTL) && mkdir -p $(dir $(XCHECK_FAULT_RTL)) && cp -r rtl $(XCHECK_FAULT_RTL)
	sed -i '0,/res_valid <= 1.b0;/{//d}' $(XCHECK_FAULT_RTL)/lane/gcr_lane_ctrl.sv
	sed -i '0,/offer_valid <= 1.b0;/{//d}' $(XCHECK_FAULT_RTL)/top/gcr_fabric_side.sv
	! cmp -s rtl/lane/gcr_lane_ctrl.sv $(XCHECK_FAULT_RTL)/lane/gcr_lane_ctrl.sv
	! cmp -s rtl/top/gcr_fabric_side.sv $(XCHECK_FAULT_RTL)/top/gcr_fabric_side.sv
lane-xcheck-fault: xcheck-fault-rtl
	$(call xcheck,lane,$(subst rtl/,$(XCHECK_FAULT_RTL)/,$(LANE_RTL)),_fault)
top-xcheck-fault: xcheck-fault-rtl
	$(call xcheck,top,$(subst rtl/,$(XCHECK_FAULT_RTL)/,$(TOP_RTL)),_fault)

# Scan shift through every chain, on the netlists that equiv.mk writes
SCAN_SIM = $(PYTHON) scripts/scan_sim.py --jobs $(EQUIV_THREADS) \
    --cells $(EQUIV_FLOW_HOME)/platforms/asap7/verilog/stdcell --models tb/models
SCAN_LANE = --level lane --netlist $(EQUIV_BUILD)/netlists/gcr_lane.v \
    --report $(abspath $(BUILD))/lane/reports/asap7/gcr_lane/base/scan_chains.rpt
SCAN_TOP = --level top --netlist $(EQUIV_TOP_NETLIST) \
    --report $(abspath $(BUILD))/top/reports/asap7/gcr_top/base/scan_chains.rpt \
    --lane-netlist $(EQUIV_BUILD)/netlists/gcr_lane.v \
    --lane-report $(abspath $(BUILD))/lane/reports/asap7/gcr_lane/base/scan_chains.rpt

lane-scan-sim: lane-netlist
	$(SCAN_SIM) $(SCAN_LANE) --work $(SIM_BUILD)/scan_lane
top-scan-sim: lane-netlist top-netlist
	$(SCAN_SIM) $(SCAN_TOP) --work $(SIM_BUILD)/scan_top

# Bad input: two chain links exchanged in a copy of the netlist; this must fail
lane-scan-sim-fault: lane-netlist
	$(SCAN_SIM) $(SCAN_LANE) --bad-input --work $(SIM_BUILD)/scan_lane_fault
top-scan-sim-fault: lane-netlist top-netlist
	$(SCAN_SIM) $(SCAN_TOP) --bad-input --work $(SIM_BUILD)/scan_top_fault
