# Place-and-route settings of its own

# Estimate wires from the kit's extraction rules, which comes closer to the
# extracted parasitics than the layer values alone
set_extraction_rules_file $::platform_dir/rcx_patterns.rules

# Bound the clock tree's skew, which the tree builder would otherwise spend
# on setup slack, and which the port registers must keep
if {[info exists ::clock_skew_limit]} {
    set ::step_options(clock_tree) [list -max_skew $::clock_skew_limit]
}

# Keep the routed cells where they stand during the ECO's repairs, which would
# otherwise move cells along late paths and off sagging rails
set ::step_options(eco_repair) {-skip_cell_moves}

# Setup repair on the global routes, where the layout settings ask for it
# (late_net_widths, close_reachable): long late nets may take wider wires,
# and the repair closes the ends within its reach though the worst stays
# missed
set ::step_settings(global_route_repair) {}
if {[info exists ::late_net_widths] && $::late_net_widths} {
    lappend ::step_settings(global_route_repair) [list set_opt_config -wide_late_nets $::late_net_widths]
}
if {[info exists ::close_reachable] && $::close_reachable} {
    lappend ::step_settings(global_route_repair) [list set_opt_config -close_reachable 1]
}
