{
  "top": "gcr_top",
  "files": [
    "build/eco1/tree/rtl/common/gcr_sram_128x64.sv",
    "build/eco1/tree/rtl/common/gcr_sram_256x64.sv",
    "build/eco1/tree/rtl/common/gcr_sram_256x32.sv",
    "build/eco1/tree/rtl/common/gcr_sram_256x128.sv",
    "build/eco1/tree/rtl/common/gcr_sync.sv",
    "build/eco1/tree/rtl/common/gcr_reset_sync.sv",
    "build/eco1/tree/rtl/common/gcr_clock_gate.sv",
    "build/eco1/tree/rtl/common/gcr_ring_stop.sv",
    "build/eco1/tree/rtl/common/gcr_sram_256x256.sv",
    "build/eco1/tree/rtl/common/gcr_async_fifo.sv",
    "build/eco1/tree/rtl/lane/gcr_bit_packer.sv",
    "build/eco1/tree/rtl/lane/gcr_code_select.sv",
    "build/eco1/tree/rtl/lane/gcr_crc32.sv",
    "build/eco1/tree/rtl/lane/gcr_decoder.sv",
    "build/eco1/tree/rtl/lane/gcr_encode_table.sv",
    "build/eco1/tree/rtl/lane/gcr_encoder.sv",
    "build/eco1/tree/rtl/lane/gcr_expander.sv",
    "build/eco1/tree/rtl/lane/gcr_fe_fixed_code.sv",
    "build/eco1/tree/rtl/lane/gcr_front_end.sv",
    "build/eco1/tree/rtl/lane/gcr_hash_feeder.sv",
    "build/eco1/tree/rtl/lane/gcr_history.sv",
    "build/eco1/tree/rtl/lane/gcr_lane.sv",
    "build/eco1/tree/rtl/lane/gcr_lane_ctrl.sv",
    "build/eco1/tree/rtl/lane/gcr_lane_regs.sv",
    "build/eco1/tree/rtl/lane/gcr_match_compare.sv",
    "build/eco1/tree/rtl/lane/gcr_match_finder.sv",
    "build/eco1/tree/rtl/lane/gcr_match_tokens.sv",
    "build/eco1/tree/rtl/lane/gcr_output_fifo.sv",
    "build/eco1/tree/rtl/lane/gcr_stored_copy.sv",
    "build/eco1/tree/rtl/lane/gcr_walker.sv",
    "build/eco1/tree/rtl/top/gcr_axi_manager.sv",
    "build/eco1/tree/rtl/top/gcr_fab_abort.sv",
    "build/eco1/tree/rtl/top/gcr_fab_power_on.sv",
    "build/eco1/tree/rtl/top/gcr_fabric_side.sv",
    "build/eco1/tree/rtl/top/gcr_map_fifo.sv",
    "build/eco1/tree/rtl/top/gcr_page_buffer.sv",
    "build/eco1/tree/rtl/top/gcr_page_packer.sv",
    "build/eco1/tree/rtl/top/gcr_queue.sv",
    "build/eco1/tree/rtl/top/gcr_sequencer.sv",
    "build/eco1/tree/rtl/top/gcr_staging.sv",
    "build/eco1/tree/rtl/top/gcr_top.sv",
    "build/eco1/tree/rtl/top/gcr_top_regs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "clk_fab",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gcr_top_tb",
    "files": [
      "build/eco1/tree/tb/gcr_tb_pkg.sv",
      "build/eco1/tree/tb/gcr_tb_ring_master.sv",
      "build/eco1/tree/tb/gcr_tb_axi_memory.sv",
      "build/eco1/tree/tb/gcr_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/tree/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=top_basic +test=axi_errors +stall=20 +seed=1 +cases=build/eco1/tree/tests/cases",
      "+case=top_errors +test=ring_reset +stall=20 +seed=3 +cases=build/eco1/tree/tests/cases",
      "+case=top_zero +test=completion_hold +seed=2 +cases=build/eco1/tree/tests/cases",
      "+case=top_workload +test=workload +cases=build/eco1/tree/tests/cases",
      "+case=top_workload +test=resets +seed=9 +verilator+rand+reset+2 +verilator+seed+9 +cases=build/eco1/tree/tests/cases",
      "+case=top_switch +test=case +seed=4 +cases=build/eco1/tree/tests/cases",
      "+case=top_list_error +test=axi_errors +list_beat=2 +seed=6 +cases=build/eco1/tree/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/tree/model/top.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_256x32",
    "fakeram_256x128",
    "gcr_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/gcr_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_input_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
