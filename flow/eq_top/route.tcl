# Block top detailed routing

source flow/eq_top/settings.tcl
source flow/common/extraction.tcl
set ::clock_tree_built 1
open_top_stage 12_global_route $timing_corners

# Route every net on the guides of the global routes
set reports $build_dir/reports
file mkdir $reports
limit_routing_layers
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

save_stage 13_route

# Time the routed block on extracted wires
# The stage is saved first, because extraction drops the router's patches.
extract_wires $build_dir/13_route.def $build_dir/13_route.spef
report_slacks route $timing_corners
report_checks -path_delay max -scenes SS -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} > $reports/route_setup.txt
report_checks -path_delay min -scenes FF -group_path_count 10 -sort_by_slack -format full_clock_expanded > $reports/route_hold.txt
