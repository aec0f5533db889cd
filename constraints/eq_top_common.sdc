# Covellite-EQ block, clocks, ports and crossings

# The grade's compute period bounds the crossings and the reset
source constraints/grades.sdc

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Mode
if {$scan_enable ne "free"} {
    # Fix scan_en to the value that the mode file gives. The layout flow
    # times both values at once, so that the enable gets its buffer tree and
    # the scan paths get hold repair.
    set_case_analysis $scan_enable [get_ports scan_en]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports samp_*]
set_load 10 [all_outputs]
set_load 4 [get_ports sym_*]

# Drive the clock ports too, except when the block's timing views are
# written, because a timing model would count the driver into each arc.
if {![info exists clock_driver] || $clock_driver} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk hclk}]
}

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]
set clk_share [expr {0.4 * $clk_period}]
set hclk_share [expr {0.4 * $hclk_period}]

# Samples and symbols
set_input_delay {*}$clk_outside -max $sample_budget [get_ports samp_*]
set_input_delay {*}$clk_outside -min 0 [get_ports samp_*]
set_output_delay {*}$clk_outside -max $symbol_budget [get_ports sym_*]
set_output_delay {*}$clk_outside -min 0 [get_ports sym_*]

# AHB-Lite
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hwdata[*] hready}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$hclk_outside -max $ahb_budget $ahb_inputs
set_input_delay {*}$hclk_outside -min 0 $ahb_inputs
set_output_delay {*}$hclk_outside -max $ahb_budget $ahb_outputs
set_output_delay {*}$hclk_outside -min 0 $ahb_outputs

# Scan on clk
set clk_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] tile_scan_in[*]}]
set clk_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] tile_scan_out[*]}]
set_input_delay {*}$clk_outside -max $clk_share $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max $clk_share $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# Scan chain on hclk
set_input_delay {*}$hclk_outside -max $hclk_share [get_ports {scan_in[5]}]
set_input_delay {*}$hclk_outside -min 0 [get_ports {scan_in[5]}]
set_output_delay {*}$hclk_outside -max $hclk_share [get_ports {scan_out[5]}]
set_output_delay {*}$hclk_outside -min 0 [get_ports {scan_out[5]}]

# Crossings between clk and hclk
# The clocks are asynchronous in every mode. Each crossing is a two-flop
# synchronizer or a payload held steady while a synchronized request or
# acknowledge is pending, so its wire and logic are bounded to one compute
# period and the hold check, which compares unrelated edges, is dropped.
set_max_delay $grade_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay $grade_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# Asynchronous reset
# rst_n falls at any time and reaches only the reset synchronizer, so it has
# no input delay. Its path is bounded to one compute period in every mode,
# and the hold check, against an edge that it has no relation to, is dropped.
set_max_delay $grade_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
