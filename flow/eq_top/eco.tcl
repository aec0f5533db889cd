# Block top timing ECO on the routed database

source flow/eq_top/settings.tcl
source flow/common/extraction.tcl
set ::clock_tree_built 1
open_top_stage 13_route $timing_corners
limit_routing_layers

# Time the routed block on extracted wires
extract_wires $build_dir/13_route.def $build_dir/14_eco_start.spef
report_slacks eco_start $timing_corners

# Note each cell's master, to tell the cells that the repair leaves alone
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair on the extracted wires, without moving cells that stand
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin {*}[step_options eco_repair]
unset_dont_use $hold_buffers
hold_scan_chains 0
repair_timing -hold -hold_margin $route_hold_margin {*}[step_options eco_repair]

# Pad the last narrow hold ends one at a time
# The repair's margin stands just below zero, so a few ends can stay a
# fraction of a ps short. Each end under the floor at either corner gets one
# hold buffer in front of it, where its setup slack can take the buffer.
for {set round 1} {$round <= 3} {incr round} {
    set ends {}
    foreach corner $timing_corners {
        foreach path [find_timing_paths -path_delay min -scenes $corner -sort_by_slack -group_path_count 1000 \
                -endpoint_path_count 1 -slack_max $eco_hold_floor] {
            lappend ends [get_full_name [get_property $path endpoint]]
        }
    }
    set padded 0
    foreach name [lsort -unique $ends] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set port [get_ports $name]
            set setup [get_property $port slack_max]
            set net [get_nets -of_objects $port]
            set options [list -net $net]
        } else {
            set setup [get_property $pin slack_max]
            set options [list -load_pins $pin]
        }
        if {$setup < $eco_hold_setup_floor} {
            puts "eco: $name keeps its hold miss, with $setup ps of setup slack"
            continue
        }
        insert_buffer -buffer_cell $eco_hold_buffer {*}$options -buffer_name eco_hold -net_name eco_hold_net
        incr padded
    }
    puts "eco: round $round padded $padded hold ends"
    if {$padded == 0} break
}
hold_scan_chains 1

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
legalize
check_placement -verbose
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Route the touched nets again
set reports $build_dir/reports
file mkdir $reports
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1

save_stage 14_eco

# Time the repaired block on extracted wires
# The stage is saved first, because extraction drops the router's patches.
extract_wires $build_dir/14_eco.def $build_dir/14_eco.spef
report_slacks eco $timing_corners
report_checks -path_delay max -scenes SS -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} > $reports/eco_setup.txt
report_checks -path_delay min -scenes FF -group_path_count 10 -sort_by_slack -format full_clock_expanded > $reports/eco_hold.txt
