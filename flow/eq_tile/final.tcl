# Final tile

source flow/eq_tile/settings.tcl
source flow/common/extraction.tcl
set ::clock_tree_built 1
open_stage 16_fill $timing_corners

# Check the placement and the supplies
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

save_stage final

# Time the final layout on extracted wires
# The stage is saved first, because extraction drops the router's patches.
set reports $build_dir/reports
file mkdir $reports
extract_wires $build_dir/final.def $build_dir/final.spef
report_corner_slacks final $timing_corners
foreach corner $timing_corners {
    report_clock_latency -clock clk -scenes $corner
    report_clock_skew -clock clk -scenes $corner
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} > $reports/final_setup.txt
report_checks -path_delay min -scenes FF -group_path_count 10 -format full_clock_expanded > $reports/final_hold.txt
report_checks -path_delay max -to [get_cells *u_accum.weight*] -format full -fields {fanout cap slew} > $reports/final_tap_loop.txt
