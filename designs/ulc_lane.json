{
  "top": "ulc_lane",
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
    "rtl/ulc_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "rx_clk",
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
      "port": "rx_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ulc_tb",
    "files": [
      "rtl/ulc_sram_2048x39.sv",
      "rtl/ulc_sram_256x128.sv",
      "rtl/ulc_sram_128x64.sv",
      "rtl/top_ahb.sv",
      "rtl/top_sched.sv",
      "rtl/top_combine.sv",
      "rtl/top_chain.sv",
      "rtl/top_hist.sv",
      "rtl/top_synth.sv",
      "rtl/ulc_top.sv",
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
    "seconds": 22,
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0",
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
      "+test=lane_reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ulc_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/settings.tcl",
    "sdc": [
      "constraints/ulc_lane_func.sdc",
      "constraints/ulc_lane_shift.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
