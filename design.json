{
  "top": "tou",
  "files": [
    "rtl/tou_pkg.sv",
    "rtl/tou.sv",
    "rtl/tou_alloc.sv",
    "rtl/tou_bresp.sv",
    "rtl/tou_clock_gate.sv",
    "rtl/tou_decode.sv",
    "rtl/tou_free_list.sv",
    "rtl/tou_issue.sv",
    "rtl/tou_output_queue.sv",
    "rtl/tou_pick_first.sv",
    "rtl/tou_pick_staged.sv",
    "rtl/tou_queue.sv",
    "rtl/tou_reg_port.sv",
    "rtl/tou_register_slice.sv",
    "rtl/tou_regs.sv",
    "rtl/tou_release.sv",
    "rtl/tou_replay.sv",
    "rtl/tou_reset_sync.sv",
    "rtl/tou_rob.sv",
    "rtl/tou_scrub.sv",
    "rtl/tou_secded_decode.sv",
    "rtl/tou_secded_encode.sv",
    "rtl/tou_sram_1024x8.sv",
    "rtl/tou_sram_256x32.sv",
    "rtl/tou_stream.sv",
    "rtl/tou_sync.sv",
    "rtl/tou_tracker.sv",
    "rtl/tou_voter.sv",
    "rtl/tou_wdata.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "stream_clk",
      "period_ns": 16.0,
      "target_ns": 16.0
    },
    {
      "port": "reg_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tou_tb",
    "files": [
      "model/tou_model.sv",
      "tb/tou_master_model.sv",
      "tb/tou_memory_model.sv",
      "tb/tou_bench_if.sv",
      "tb/tou_harness.sv",
      "tb/tou_tests.sv",
      "tb/tou_stream_check.sv",
      "tb/tou_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency,fence_burst",
      "+test=order",
      "+test=iso,fence_slice",
      "+test=voter,fence_b",
      "+test=ecc",
      "+test=scrub",
      "+test=regs",
      "+test=resets",
      "+test=protocol,fence_order",
      "+test=stream",
      "+test=tail,starve,reuse"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tou_model.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tou_func.sdc",
      "constraints/tou_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_read_beats_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
