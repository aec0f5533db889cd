# Block top repair after the clock trees

source flow/eq_top/settings.tcl

# Time the ports against the trees' mean arrival, at both corners
set ::clock_tree_built 1
open_top_stage 10_clock_tree $timing_corners
limit_routing_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
report_slacks tree $timing_corners

# Repair setup at SS first, then hold at FF
# Hold at the sample inputs takes the largest share, because their budget
# counts from the mean clock arrival, and the derates part the early and late
# arrivals by about 35 ps at FF. The kit's hold buffers, which the platform
# bars elsewhere, do that with fewer cells.
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_buffers
hold_scan_chains 0
repair_timing -hold -hold_margin $hold_margin
hold_scan_chains 1
legalize
check_placement -verbose

# Report the repaired block
set reports $build_dir/reports
file mkdir $reports
estimate_parasitics -placement
report_slacks tree_repair $timing_corners
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes SS -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} > $reports/tree_repair_setup.txt
report_checks -path_delay min -scenes FF -group_path_count 10 -sort_by_slack -format full_clock_expanded > $reports/tree_repair_hold.txt

save_stage 11_tree_repair
