{
  "top": "jmd",
  "files": [
    "rtl/jmd_pkg.sv",
    "rtl/jmd_rst_sync.sv",
    "rtl/jmd_clk_gate.sv",
    "rtl/jmd_sram_256x64.sv",
    "rtl/jmd_sram_64x256.sv",
    "rtl/jmd_sram_256x128.sv",
    "rtl/jmd_smp_in.sv",
    "rtl/jmd_tap_in.sv",
    "rtl/jmd_mf_mac.sv",
    "rtl/jmd_mf_scale.sv",
    "rtl/jmd_mf.sv",
    "rtl/jmd_search_csa.sv",
    "rtl/jmd_search_lookup.sv",
    "rtl/jmd_search_bitonic.sv",
    "rtl/jmd_search_merge.sv",
    "rtl/jmd_search_expand.sv",
    "rtl/jmd_search_normalise.sv",
    "rtl/jmd_search_network.sv",
    "rtl/jmd_search_greater.sv",
    "rtl/jmd_search.sv",
    "rtl/jmd_soft_add.sv",
    "rtl/jmd_soft_trace.sv",
    "rtl/jmd_soft_metrics.sv",
    "rtl/jmd_soft_bits.sv",
    "rtl/jmd_soft_buffer.sv",
    "rtl/jmd_soft.sv",
    "rtl/jmd_axis_out.sv",
    "rtl/jmd_counters.sv",
    "rtl/jmd_csr.sv",
    "rtl/jmd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "axi_clk",
      "period_ns": 2.352,
      "target_ns": 2.352
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jmd_tb",
    "files": [
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram7_64x256.sv",
      "tb/jmd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=east_backpressure",
      "+test=west_pause",
      "+test=length",
      "+test=tags",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=regs",
      "+test=scale_top",
      "+test=delay",
      "+test=fine",
      "+test=high_gain"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/jmd_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/jmd/setup.tcl",
    "sdc": [
      "constraints/jmd_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_burst",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
