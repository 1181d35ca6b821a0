{
  "top": "ulc_top",
  "files": [
    "rtl/ulc_pkg.sv",
    "rtl/ulc_proto_pkg.sv",
    "rtl/ulc_sync.sv",
    "rtl/ulc_reset_sync.sv",
    "rtl/ulc_clock_gate.sv",
    "rtl/lane_rx.sv",
    "rtl/lane_ebuf.sv",
    "rtl/lane_pfb.sv",
    "rtl/lane_fft.sv",
    "rtl/lane_fir.sv",
    "rtl/lane_nlms.sv",
    "rtl/lane_ctrl.sv",
    "rtl/ulc_lane.sv",
    "rtl/ulc_sram_2048x39.sv",
    "rtl/ulc_sram_256x128.sv",
    "rtl/ulc_sram_128x64.sv",
    "rtl/top_ahb.sv",
    "rtl/top_sched.sv",
    "rtl/top_combine.sv",
    "rtl/top_chain.sv",
    "rtl/top_hist.sv",
    "rtl/top_synth.sv",
    "rtl/ulc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "rx0_clk",
      "period_ns": 2.034505,
      "target_ns": 2.034505
    },
    {
      "port": "rx1_clk",
      "period_ns": 2.034505,
      "target_ns": 2.034505
    },
    {
      "port": "rx2_clk",
      "period_ns": 2.034505,
      "target_ns": 2.034505
    },
    {
      "port": "rx3_clk",
      "period_ns": 2.034505,
      "target_ns": 2.034505
    },
    {
      "port": "rx4_clk",
      "period_ns": 2.034505,
      "target_ns": 2.034505
    },
    {
      "port": "rx5_clk",
      "period_ns": 2.034505,
      "target_ns": 2.034505
    },
    {
      "port": "rx6_clk",
      "period_ns": 2.034505,
      "target_ns": 2.034505
    },
    {
      "port": "rx7_clk",
      "period_ns": 2.034505,
      "target_ns": 2.034505
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    },
    {
      "port": "rx0_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "rx1_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "rx2_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "rx3_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "rx4_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "rx5_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "rx6_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "rx7_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ulc_tb",
    "files": [
      "tb/models/fakeram7_2048x39.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram7_128x64.sv",
      "tb/tb_pkg.sv",
      "tb/tb_reference_pkg.sv",
      "tb/tb_converter.sv",
      "tb/tb_upstream.sv",
      "tb/tb_error_source.sv",
      "tb/tb_sum_checker.sv",
      "tb/tb_error_checker.sv",
      "tb/tb_syn_checker.sv",
      "tb/tb_ahb_master.sv",
      "tb/ulc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/vectors"
    ],
    "seconds": 36,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=onenode",
      "+test=reset_core",
      "+test=reset_bus",
      "+test=reset_rx",
      "+test=rx_faults",
      "+test=upstream",
      "+test=errors",
      "+test=chain_end",
      "+test=lane_enable",
      "+test=lane_reset",
      "+test=lanes_joined"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ulc_model.py",
  "macros": [
    {
      "name": "fakeram7_2048x39",
      "model": "tb/models/fakeram7_2048x39.sv"
    },
    {
      "name": "fakeram_256x128",
      "model": "tb/models/fakeram_256x128.sv"
    },
    {
      "name": "fakeram7_128x64",
      "model": "tb/models/fakeram7_128x64.sv"
    },
    {
      "name": "ulc_lane",
      "design": "designs/ulc_lane.json"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/settings.tcl",
    "sdc": [
      "constraints/ulc_top_func.sdc",
      "constraints/ulc_top_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sums_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
