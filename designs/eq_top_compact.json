{
  "top": "eq_top",
  "files": [
    "rtl/eq_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/config_register.sv",
    "rtl/carry_save_tree.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/tap_accum.sv",
    "rtl/tap_bank.sv",
    "rtl/fir_butterfly.sv",
    "rtl/error_unit.sv",
    "rtl/tile_input.sv",
    "rtl/delay_line.sv",
    "rtl/tile_config.sv",
    "rtl/eq_tile.sv",
    "rtl/ahb_slave.sv",
    "rtl/cfg_crossing.sv",
    "rtl/reply_group.sv",
    "rtl/global_config.sv",
    "rtl/sample_port.sv",
    "rtl/tile_link.sv",
    "rtl/symbol_port.sv",
    "rtl/eq_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "eq_top_tb",
    "files": [
      "tb/eq_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=schedule",
      "+test=taps",
      "+test=mse",
      "+test=extremes",
      "+test=modes",
      "+test=ahb",
      "+test=resets",
      "+test=crossing",
      "+test=random_start +seed=1",
      "+test=random_start +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/covellite_eq.py",
  "macros": [
    "eq_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/eq_top/settings.tcl",
    "sdc": [
      "constraints/eq_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_gbaud_per_pol",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
