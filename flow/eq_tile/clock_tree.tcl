# Clock tree

source flow/eq_tile/settings.tcl
open_stage 10_placed

# Estimate clock wires on the tree's own layer
set_wire_rc -clock -layer $clock_wire_layer

# Build the tree from the south-edge clock pin
# The branches behind the clock gates are balanced against the free ones, so
# that the gated registers of each pipeline stage meet the others.
# A revision may group the sinks into larger clusters than the default
set cluster_options {}
if {[info exists clock_cluster_size]} {
    lappend cluster_options -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
}
clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -balance_levels \
    {*}$cluster_options \
    {*}[step_options clock_tree]

# Legalize the new buffers
detailed_placement
check_placement -verbose

# Report the tree
estimate_parasitics -placement
report_clock_skew
report_clock_latency -clock clk
report_corner_slacks clock_tree SS

save_stage 11_clock_tree
