{
  "top": "gcr_top",
  "files": [
    "rtl/common/gcr_sram_128x64.sv",
    "rtl/common/gcr_sram_256x64.sv",
    "rtl/common/gcr_sram_256x32.sv",
    "rtl/common/gcr_sram_256x128.sv",
    "rtl/common/gcr_sync.sv",
    "rtl/common/gcr_reset_sync.sv",
    "rtl/common/gcr_clock_gate.sv",
    "rtl/common/gcr_ring_stop.sv",
    "rtl/common/gcr_sram_256x256.sv",
    "rtl/common/gcr_async_fifo.sv",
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
    "rtl/lane/gcr_walker.sv",
    "rtl/top/gcr_axi_manager.sv",
    "rtl/top/gcr_fab_abort.sv",
    "rtl/top/gcr_fab_power_on.sv",
    "rtl/top/gcr_fabric_side.sv",
    "rtl/top/gcr_map_fifo.sv",
    "rtl/top/gcr_page_buffer.sv",
    "rtl/top/gcr_page_packer.sv",
    "rtl/top/gcr_queue.sv",
    "rtl/top/gcr_sequencer.sv",
    "rtl/top/gcr_staging.sv",
    "rtl/top/gcr_top.sv",
    "rtl/top/gcr_top_regs.sv"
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
      "tb/gcr_tb_pkg.sv",
      "tb/gcr_tb_ring_master.sv",
      "tb/gcr_tb_axi_memory.sv",
      "tb/gcr_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=top_basic +test=axi_errors +stall=20 +seed=1",
      "+case=top_errors +test=ring_reset +stall=20 +seed=3",
      "+case=top_zero +test=completion_hold +seed=2",
      "+case=top_workload +test=workload",
      "+case=top_workload +test=resets +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+case=top_switch +test=case +seed=4",
      "+case=top_list_error +test=axi_errors +list_beat=2 +seed=6",
      "+case=top_basic +test=reset_edges +seed=11",
      "+case=top_workload +test=resets +seed=13 +scan_mode=1",
      "+case=top_basic +test=bridge_resets +seed=22",
      "+case=top_basic +test=ring_core_reset +seed=21"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/top.py",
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
