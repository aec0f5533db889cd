# Timing ECO on the routed tile

source flow/eq_tile/settings.tcl
source flow/common/extraction.tcl
set ::clock_tree_built 1
open_stage 14_route $timing_corners

# Time the routed tile on extracted wires
extract_wires $build_dir/14_route.def $build_dir/15_eco_start.spef
report_corner_slacks eco_start $timing_corners

# Note each cell's master, to tell the cells that the repair leaves alone
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair on the extracted wires, without moving cells that stand
global_route -start_incremental
repair_timing -setup -setup_margin 0 {*}[step_options eco_repair]
repair_timing -hold -hold_margin $eco_hold_margin {*}[step_options eco_repair]

# Legalize only the new and resized cells
set locked {}
set changed 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        incr changed
        continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
puts "eco: $changed new or resized cells to legalize"
detailed_placement
check_placement -verbose
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Route the touched nets again
set reports $build_dir/reports
file mkdir $reports
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1

save_stage 15_eco

# Time the repaired tile on extracted wires
# The stage is saved first, because extraction drops the router's patches.
extract_wires $build_dir/15_eco.def $build_dir/15_eco.spef
report_corner_slacks eco $timing_corners
report_checks -path_delay min -scenes FF -group_path_count 10 -format full_clock_expanded > $reports/eco_hold.txt
