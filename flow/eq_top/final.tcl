# Final block top

source flow/eq_top/settings.tcl
source flow/common/extraction.tcl
set ::clock_tree_built 1
open_top_stage 15_fill $timing_corners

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
report_slacks final $timing_corners
foreach corner $timing_corners {
    report_clock_latency -clock clk -scenes $corner
    report_clock_skew -clock clk -scenes $corner
    report_clock_latency -clock hclk -scenes $corner
    report_clock_skew -clock hclk -scenes $corner
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes SS -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} > $reports/final_setup.txt
report_checks -path_delay min -scenes FF -group_path_count 10 -sort_by_slack -format full_clock_expanded > $reports/final_hold.txt
