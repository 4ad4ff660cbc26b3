{
  "top": "gcr_lane",
  "files": [
    "rtl/common/gcr_sram_128x64.sv",
    "rtl/common/gcr_sram_256x64.sv",
    "rtl/common/gcr_sram_256x32.sv",
    "rtl/common/gcr_sram_256x128.sv",
    "rtl/common/gcr_sync.sv",
    "rtl/common/gcr_reset_sync.sv",
    "rtl/common/gcr_clock_gate.sv",
    "rtl/common/gcr_ring_stop.sv",
    "rtl/lane/gcr_bit_packer.sv",
    "rtl/lane/gcr_code_select.sv",
    "rtl/lane/gcr_crc32.sv",
    "rtl/lane/gcr_decoder.sv",
    "rtl/lane/gcr_encode_table.sv",
    "rtl/lane/gcr_encoder.sv",
    "rtl/lane/gcr_expander.sv",
    "rtl/lane/gcr_fe_fixed_code.sv",
    "rtl/lane/gcr_front_end.sv",
    "rtl/lane/gcr_hash_feeder.sv",
    "rtl/lane/gcr_history.sv",
    "rtl/lane/gcr_lane.sv",
    "rtl/lane/gcr_lane_ctrl.sv",
    "rtl/lane/gcr_lane_regs.sv",
    "rtl/lane/gcr_match_compare.sv",
    "rtl/lane/gcr_match_finder.sv",
    "rtl/lane/gcr_match_tokens.sv",
    "rtl/lane/gcr_output_fifo.sv",
    "rtl/lane/gcr_stored_copy.sv",
    "rtl/lane/gcr_walker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "clk_ring",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gcr_lane_tb",
    "files": [
      "tb/gcr_tb_pkg.sv",
      "tb/gcr_tb_ring_master.sv",
      "tb/gcr_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=lane_basic +test=ring +stall=30 +seed=1",
      "+case=lane_runs +stall=30 +seed=2",
      "+case=lane_host_forms +stall=30 +seed=3",
      "+case=lane_errors +stall=30 +seed=4",
      "+case=lane_incompressible +stall=20 +seed=5 +sink_hold=1500",
      "+case=lane_workload +test=workload",
      "+case=lane_workload_stored +test=workload",
      "+case=lane_basic +test=core_reset +stall=20 +seed=7",
      "+case=lane_basic +test=ring_reset +stall=20 +seed=8",
      "+case=lane_basic +test=reset_sweep +stall=20 +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+case=lane_basic +test=core_reset_edge +seed=10",
      "+case=lane_basic +test=core_reset +stall=20 +seed=12 +scan_mode=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lane.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "constraints/gcr_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}