# Detailed routing

source flow/eq_tile/settings.tcl
source flow/common/extraction.tcl
set ::clock_tree_built 1
open_stage 13_global_route $timing_corners

# Route every net on the guides of the global routes
set reports $build_dir/reports
file mkdir $reports
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

save_stage 14_route

# Time the routed tile on extracted wires
# The stage is saved first, because extraction drops the router's patches.
extract_wires $build_dir/14_route.def $build_dir/14_route.spef
report_corner_slacks route $timing_corners
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} > $reports/route_setup.txt
report_checks -path_delay min -scenes FF -group_path_count 10 -format full_clock_expanded > $reports/route_hold.txt
