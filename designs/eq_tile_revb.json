{
  "top": "eq_tile",
  "files": [
    "build/revb/src/rtl/eq_pkg.sv",
    "build/revb/src/rtl/clock_gate.sv",
    "build/revb/src/rtl/config_register.sv",
    "build/revb/src/rtl/carry_save_tree.sv",
    "build/revb/src/rtl/tap_accum.sv",
    "build/revb/src/rtl/tap_bank.sv",
    "build/revb/src/rtl/fir_butterfly.sv",
    "build/revb/src/rtl/error_unit.sv",
    "build/revb/src/rtl/tile_input.sv",
    "build/revb/src/rtl/delay_line.sv",
    "build/revb/src/rtl/tile_config.sv",
    "build/revb/src/rtl/eq_tile.sv"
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
      "build/revb/src/rtl/sync_2ff.sv",
      "build/revb/src/rtl/reset_sync.sv",
      "build/revb/src/rtl/ahb_slave.sv",
      "build/revb/src/rtl/cfg_crossing.sv",
      "build/revb/src/rtl/reply_group.sv",
      "build/revb/src/rtl/global_config.sv",
      "build/revb/src/rtl/sample_port.sv",
      "build/revb/src/rtl/tile_link.sv",
      "build/revb/src/rtl/symbol_port.sv",
      "build/revb/src/rtl/eq_top.sv",
      "build/revb/src/tb/eq_top_tb.sv"
    ],
    "instance": "dut.u_tile_0",
    "inc": [],
    "data": [
      "build/revb/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/revb/src/tests/cases",
      "+test=schedule +cases=build/revb/src/tests/cases",
      "+test=taps +cases=build/revb/src/tests/cases",
      "+test=mse +cases=build/revb/src/tests/cases",
      "+test=extremes +cases=build/revb/src/tests/cases",
      "+test=modes +cases=build/revb/src/tests/cases",
      "+test=ahb +cases=build/revb/src/tests/cases",
      "+test=resets +cases=build/revb/src/tests/cases",
      "+test=crossing +cases=build/revb/src/tests/cases",
      "+test=random_start +seed=1 +cases=build/revb/src/tests/cases",
      "+test=random_start +seed=2 +cases=build/revb/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/revb/src/model/covellite_eq.py",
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
