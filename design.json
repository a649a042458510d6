{
  "top": "cittern_nav",
  "files": [
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_dual_flop.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/lane_capture.sv",
    "rtl/sample_fifo.sv",
    "rtl/register_port.sv",
    "rtl/record_buffer.sv",
    "rtl/record_stream.sv",
    "rtl/carrier_nco.sv",
    "rtl/carrier_mixer.sv",
    "rtl/carrier_correlators.sv",
    "rtl/carrier_loop.sv",
    "rtl/chip_loop.sv",
    "rtl/range_code.sv",
    "rtl/range_correlators.sv",
    "rtl/channel_float.sv",
    "rtl/observables.sv",
    "rtl/channel.sv",
    "rtl/fp32_fma.sv",
    "rtl/fp32_to_int.sv",
    "rtl/nav_filter_sequencer.sv",
    "rtl/nav_filter.sv",
    "rtl/cittern_nav.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "ka_lane_clk",
      "period_ns": 16.666,
      "target_ns": 16.666
    },
    {
      "port": "x_lane_clk",
      "period_ns": 16.666,
      "target_ns": 16.666
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ka_lane_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "x_lane_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cittern_nav_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/lane_driver.sv",
      "tb/register_driver.sv",
      "tb/stream_monitor.sv",
      "tb/cittern_nav_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=capacity +ka_ns=13.888 +x_ns=13.888",
      "+test=model",
      "+test=resets",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+12",
      "+test=phases",
      "+test=review",
      "+test=banks",
      "+test=breaks",
      "+test=registers,dump_requests",
      "+test=stream",
      "+test=arithmetic"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/channel.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/cittern_nav_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_channel_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
