{
  "top": "frl_tx",
  "files": [
    "rtl/frl_sync.v",
    "rtl/frl_reset_sync.v",
    "rtl/frl_clock_gate.v",
    "rtl/frl_clock_mux.v",
    "rtl/frl_clock_switch.v",
    "rtl/frl_sram_128x64.v",
    "rtl/frl_sram_64x64.v",
    "rtl/frl_packer.v",
    "rtl/frl_video_fifo.v",
    "rtl/frl_island_fifo.v",
    "rtl/frl_scheduler.v",
    "rtl/frl_lane.v",
    "rtl/frl_link_regs.v",
    "rtl/frl_training.v",
    "rtl/frl_regs.v",
    "rtl/frl_tx.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "vclk",
      "period_ns": 0.84175,
      "target_ns": 0.84175
    },
    {
      "port": "aclk",
      "period_ns": 1.6835,
      "target_ns": 1.6835
    },
    {
      "port": "lclk_hi",
      "period_ns": 1.5,
      "target_ns": 1.5
    },
    {
      "port": "lclk_lo",
      "period_ns": 3.0,
      "target_ns": 3.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "vclk_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aclk_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lclk_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "frl_tx_tb",
    "files": [
      "tb/frl_tx_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=fallback",
      "+test=training",
      "+test=reset_v",
      "+test=reset_a",
      "+test=reset_l",
      "+test=islands",
      "+test=overflow",
      "+test=formats +cases=video24_width16,video30_width37,video36_width100,video_short_run,video_long_run,island_normal,island_short,island_long",
      "+test=lanes3",
      "+test=down",
      "+test=axi"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/frl_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/frl_tx_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lost_pixels",
    "claimed": 0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
