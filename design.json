{
  "top": "zrr",
  "files": [
    "rtl/zrr.sv",
    "rtl/zrr_ahb_regs.sv",
    "rtl/zrr_allocator.sv",
    "rtl/zrr_cfg_sync.sv",
    "rtl/zrr_clock_gate.sv",
    "rtl/zrr_cmd_lane.sv",
    "rtl/zrr_cpl_queue.sv",
    "rtl/zrr_crc32c.sv",
    "rtl/zrr_fifo.sv",
    "rtl/zrr_lookup.sv",
    "rtl/zrr_miss_queue.sv",
    "rtl/zrr_mover.sv",
    "rtl/zrr_pipe.sv",
    "rtl/zrr_release.sv",
    "rtl/zrr_reset_sync.sv",
    "rtl/zrr_rf_64x64.sv",
    "rtl/zrr_skid.sv",
    "rtl/zrr_sram_256x128.sv",
    "rtl/zrr_sram_256x64.sv",
    "rtl/zrr_sram_64x256.sv",
    "rtl/zrr_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "zrr_tb",
    "files": [
      "tb/zrr_tb_pkg.sv",
      "tb/zrr_tb_lane.sv",
      "tb/zrr_tb_ready.sv",
      "tb/zrr_tb_buffer.sv",
      "tb/zrr_tb_ahb.sv",
      "tb/zrr_tb_scoreboard.sv",
      "tb/zrr_tb_env.sv",
      "tb/zrr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=basic",
      "+test=workload",
      "+test=limits",
      "+test=ring",
      "+test=release",
      "+test=errors",
      "+test=reset_core +fill_memories=random",
      "+test=reset_fabric",
      "+test=reset_min +fill_memories=random +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_ones +fill_memories=ones +verilator+rand+reset+1",
      "+test=forward",
      "+test=ready"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/zrr_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/zrr_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
