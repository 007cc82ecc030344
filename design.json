{
  "top": "hawaiite_fex",
  "files": [
    "rtl/fex_sync.sv",
    "rtl/fex_reset_sync.sv",
    "rtl/fex_clock_gate.sv",
    "rtl/fex_sram_512x32.sv",
    "rtl/fex_sram_256x32.sv",
    "rtl/fex_baseline.sv",
    "rtl/fex_polezero.sv",
    "rtl/fex_fir.sv",
    "rtl/fex_hit_finder.sv",
    "rtl/fex_window_writer.sv",
    "rtl/fex_histogram.sv",
    "rtl/fex_channel.sv",
    "rtl/fex_separator.sv",
    "rtl/fex_hit_merge.sv",
    "rtl/fex_regs.sv",
    "rtl/fex_ring_node.sv",
    "rtl/fex_timebase.sv",
    "rtl/hawaiite_fex.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hawaiite_fex_tb",
    "files": [
      "tb/fex_tb_pkg.sv",
      "tb/hawaiite_fex_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=backpressure +seed=1",
      "+test=backpressure +case=marker +seed=2",
      "+test=pileup",
      "+test=shapes",
      "+test=histogram",
      "+test=template +seed=3",
      "+test=reset_core +seed=1",
      "+test=reset_ring +seed=1",
      "+test=marker +seed=1",
      "+test=enable"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fexmodel.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_channel_hits_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
