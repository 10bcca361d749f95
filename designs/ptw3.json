{
  "top": "ptw",
  "files": [
    "rtl/ptw_pkg.sv",
    "rtl/ptw_clock_gate.sv",
    "rtl/ptw_sram_256x64.sv",
    "rtl/ptw_sram_256x256.sv",
    "rtl/ptw_sram_2p_128x64.sv",
    "rtl/ptw_regs.sv",
    "rtl/ptw_counters.sv",
    "rtl/ptw_frame.sv",
    "rtl/ptw_setup.sv",
    "rtl/ptw_eval.sv",
    "rtl/ptw_refine.sv",
    "rtl/ptw_depth_loader.sv",
    "rtl/ptw_cache_tags.sv",
    "rtl/ptw_axi_read.sv",
    "rtl/ptw_lead_fifo.sv",
    "rtl/ptw_filter.sv",
    "rtl/ptw_cache.sv",
    "rtl/ptw.sv"
  ],
  "inc": [],
  "defines": [
    "PTW_ITERATIONS=3"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.925926,
      "target_ns": 0.925926
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.851852,
      "target_ns": 1.851852
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ptw_tb",
    "files": [
      "model/ptw_model_pkg.sv",
      "tb/ptw_bench_pkg.sv",
      "tb/axi_read_slave.sv",
      "tb/axil_master.sv",
      "tb/tg_driver.sv",
      "tb/ptw_scoreboard.sv",
      "tb/ptw_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 6,
    "defines": [
      "PTW_ITERATIONS=3"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=frame_edges",
      "+test=late_fill",
      "+test=slope",
      "+test=reuse",
      "+test=depth_window",
      "+test=rounding",
      "+test=input_rules",
      "+test=random"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ptw_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ptw3_settings.tcl",
    "sdc": [
      "constraints/ptw_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
