# Block top global routing

source flow/eq_top/settings.tcl
set ::clock_tree_built 1
open_top_stage 11_tree_repair $timing_corners

# Route within M2 to M7, over the tiles only in their free M6 bands and on M7
set reports $build_dir/reports
file mkdir $reports
limit_routing_layers
global_route -congestion_report_file $reports/congestion.rpt -verbose

# Judge the timing on the global routes
estimate_parasitics -global_routing
report_slacks global_route $timing_corners
report_checks -path_delay max -scenes SS -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} > $reports/global_route_setup.txt
report_checks -path_delay min -scenes FF -group_path_count 10 -sort_by_slack -format full_clock_expanded > $reports/global_route_hold.txt

# Repair on the global routes, and route the changed nets again
global_route -start_incremental
step_settings global_route_repair
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_buffers
hold_scan_chains 0
repair_timing -hold -hold_margin $route_hold_margin
hold_scan_chains 1
legalize
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

# Report the repaired routes
estimate_parasitics -global_routing
report_slacks global_route_repair $timing_corners
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 12_global_route
