{
  "top": "eq_tile",
  "files": [
    "build/eco1/src/rtl/eq_pkg.sv",
    "build/eco1/src/rtl/clock_gate.sv",
    "build/eco1/src/rtl/config_register.sv",
    "build/eco1/src/rtl/carry_save_tree.sv",
    "build/eco1/src/rtl/tap_accum.sv",
    "build/eco1/src/rtl/tap_bank.sv",
    "build/eco1/src/rtl/fir_butterfly.sv",
    "build/eco1/src/rtl/error_unit.sv",
    "build/eco1/src/rtl/tile_input.sv",
    "build/eco1/src/rtl/delay_line.sv",
    "build/eco1/src/rtl/tile_config.sv",
    "build/eco1/src/rtl/eq_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "eq_top_tb",
    "files": [
      "build/eco1/src/rtl/sync_2ff.sv",
      "build/eco1/src/rtl/reset_sync.sv",
      "build/eco1/src/rtl/ahb_slave.sv",
      "build/eco1/src/rtl/cfg_crossing.sv",
      "build/eco1/src/rtl/reply_group.sv",
      "build/eco1/src/rtl/global_config.sv",
      "build/eco1/src/rtl/sample_port.sv",
      "build/eco1/src/rtl/tile_link.sv",
      "build/eco1/src/rtl/symbol_port.sv",
      "build/eco1/src/rtl/eq_top.sv",
      "build/eco1/src/tb/eq_top_tb.sv"
    ],
    "instance": "dut.u_tile_0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/eq_tile/settings.tcl",
    "sdc": [
      "constraints/eq_tile_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
