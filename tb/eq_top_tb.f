+define+GATE_CHECKS
rtl/eq_pkg.sv
rtl/clock_gate.sv
rtl/config_register.sv
rtl/carry_save_tree.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/tap_accum.sv
rtl/tap_bank.sv
rtl/fir_butterfly.sv
rtl/error_unit.sv
rtl/tile_input.sv
rtl/delay_line.sv
rtl/tile_config.sv
rtl/eq_tile.sv
rtl/ahb_slave.sv
rtl/cfg_crossing.sv
rtl/reply_group.sv
rtl/global_config.sv
rtl/sample_port.sv
rtl/tile_link.sv
rtl/symbol_port.sv
rtl/eq_top.sv
checks/reset_xcheck_cells.sv
tb/eq_top_tb.sv
