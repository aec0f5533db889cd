{
  "top": "eq_top",
  "files": [
    "build/eco1/src/rtl/eq_pkg.sv",
    "build/eco1/src/rtl/clock_gate.sv",
    "build/eco1/src/rtl/config_register.sv",
    "build/eco1/src/rtl/carry_save_tree.sv",
    "build/eco1/src/rtl/sync_2ff.sv",
    "build/eco1/src/rtl/reset_sync.sv",
    "build/eco1/src/rtl/tap_accum.sv",
    "build/eco1/src/rtl/tap_bank.sv",
    "build/eco1/src/rtl/fir_butterfly.sv",
    "build/eco1/src/rtl/error_unit.sv",
    "build/eco1/src/rtl/tile_input.sv",
    "build/eco1/src/rtl/delay_line.sv",
    "build/eco1/src/rtl/tile_config.sv",
    "build/eco1/src/rtl/eq_tile.sv",
    "build/eco1/src/rtl/ahb_slave.sv",
    "build/eco1/src/rtl/cfg_crossing.sv",
    "build/eco1/src/rtl/reply_group.sv",
    "build/eco1/src/rtl/global_config.sv",
    "build/eco1/src/rtl/sample_port.sv",
    "build/eco1/src/rtl/tile_link.sv",
    "build/eco1/src/rtl/symbol_port.sv",
    "build/eco1/src/rtl/eq_top.sv"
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
      "build/eco1/src/tb/eq_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco1/src/tests/cases",
      "+test=schedule +cases=build/eco1/src/tests/cases",
      "+test=taps +cases=build/eco1/src/tests/cases",
      "+test=mse +cases=build/eco1/src/tests/cases",
      "+test=extremes +cases=build/eco1/src/tests/cases",
      "+test=modes +cases=build/eco1/src/tests/cases",
      "+test=ahb +cases=build/eco1/src/tests/cases",
      "+test=resets +cases=build/eco1/src/tests/cases",
      "+test=crossing +cases=build/eco1/src/tests/cases",
      "+test=random_start +seed=1 +cases=build/eco1/src/tests/cases",
      "+test=random_start +seed=2 +cases=build/eco1/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/model/covellite_eq.py",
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
