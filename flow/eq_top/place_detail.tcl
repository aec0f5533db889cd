# Block top detailed placement

source flow/eq_top/settings.tcl
read_liberty [tile_lib SS]
open_stage 8_repair
limit_routing_layers

# Legalize
legalize

# Build the repeater chains of the tile scan ports
# Each chain follows its port's lane, along the south strip or the channel
# between the rows, and then the west column. The buffers that slew repair
# left on these nets stood about 50 um apart in small sizes, so they are
# removed first. The chains are then kept from the repairs, whose estimates
# of these long wires had them put small buffers between the repeaters, and
# are freed only for hold buffers.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set repeater_master [$db findMaster $scan_repeater]
set repeater_width [expr {double([$repeater_master getWidth]) / $dbu}]
set south_lane [expr {$core_margin + $south_strip_least - $tile_halo}]
set row_bottoms {}
set array_west {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile_cell} {
        lappend row_bottoms [expr {double([[$inst getBBox] yMin]) / $dbu}]
        set x [[$inst getBBox] xMin]
        set array_west [expr {$array_west eq "" ? $x : min($array_west, $x)}]
    }
}
set row_bottoms [lsort -unique -real $row_bottoms]
set row_lane [expr {[lindex $row_bottoms end] - $channel / 2}]

# The west lane stands scan_west_lane_offset west of the tile array, counted
# in database units so that the release outline's lane is exactly where it
# was placed when it was a fixed coordinate
set scan_west_lane [expr {double($array_west - round($scan_west_lane_offset * $dbu)) / $dbu}]
puts [format "place_detail: tile scan lane at x = %.3f um, %.3f um west of the tile array" \
    $scan_west_lane $scan_west_lane_offset]

# The tile pin that a port reaches, and the buffers between them
proc scan_path {bterm} {
    set pin ""
    set buffers {}
    set pending [list [$bterm getNet]]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[$net getName] in $seen} continue
        lappend seen [$net getName]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                set pin $iterm
            } elseif {[regexp {^BUF} [[$inst getMaster] getName]] && $inst ni $buffers} {
                lappend buffers $inst
                foreach other [$inst getITerms] {
                    if {[$other getSigType] ni {POWER GROUND} && [$other getNet] ne "NULL"} {
                        lappend pending [$other getNet]
                    }
                }
            }
        }
    }
    return [list $pin $buffers]
}

# Points at every step along a path of corners, the first right beside its
# start, so that the driver sees a short wire. Inverting repeaters come in an
# even number, spaced evenly at the step or a little under it.
proc path_points {corners} {
    global scan_repeater_step scan_repeater_first scan_repeater_even
    set step $scan_repeater_step
    set count -1
    if {$scan_repeater_even} {
        set total 0.0
        for {set index 1} {$index < [llength $corners]} {incr index} {
            lassign [lindex $corners $index-1] ax ay
            lassign [lindex $corners $index] bx by
            set total [expr {$total + abs($bx - $ax) + abs($by - $ay)}]
        }
        set reach [expr {$total - $scan_repeater_first}]
        set count [expr {max(2, 2 * int(ceil($reach / $step / 2.0)))}]
        set step [expr {$reach / $count}]
    }
    set length 0.0
    set points {}
    set next $scan_repeater_first
    for {set index 1} {$index < [llength $corners]} {incr index} {
        lassign [lindex $corners $index-1] ax ay
        lassign [lindex $corners $index] bx by
        set span [expr {abs($bx - $ax) + abs($by - $ay)}]
        while {$next <= $length + $span && [llength $points] != $count} {
            set share [expr {$span > 0 ? ($next - $length) / $span : 0}]
            lappend points [list [expr {$ax + ($bx - $ax) * $share}] [expr {$ay + ($by - $ay) * $share}]]
            set next [expr {$next + $step}]
        }
        set length [expr {$length + $span}]
    }
    return $points
}

set repeaters {}
foreach bterm [$block getBTerms] {
    if {![regexp {^tile_scan_(in|out)\[([0-9]+)\]$} [$bterm getName] -> direction bit]} continue
    lassign [scan_path $bterm] pin buffers
    if {$pin eq ""} {
        error "place_detail: [$bterm getName] reaches no tile"
    }

    # Take the old buffers and the tile pin off the port's net
    foreach inst $buffers {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && $net ne [$bterm getNet] && ![$net isSpecial]} {
                $iterm disconnect
                if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                    odb::dbNet_destroy $net
                }
            }
        }
        odb::dbInst_destroy $inst
    }
    set pin_net [$pin getNet]
    $pin disconnect
    if {$pin_net ne "NULL" && $pin_net ne [$bterm getNet] && [llength [$pin_net getITerms]] == 0} {
        odb::dbNet_destroy $pin_net
    }

    # Lay the path from the tile pin along its lane to the port, and turn it
    # round for an input
    set port_box [[lindex [$bterm getBPins] 0] getBBox]
    set port_x [expr {double([$port_box xMin]) / $dbu}]
    set port_y [expr {double([$port_box yMin]) / $dbu}]
    lassign [$pin getAvgXY] found pin_x pin_y
    set pin_x [expr {double($pin_x) / $dbu}]
    set pin_y [expr {double($pin_y) / $dbu}]
    set lane [expr {$pin_y > $row_lane - $channel ? $row_lane : $south_lane}]
    set corners [list [list $pin_x $pin_y] [list $pin_x $lane] [list $scan_west_lane $lane] \
        [list $scan_west_lane $port_y] [list $port_x $port_y]]
    if {$direction eq "in"} {
        set corners [lreverse $corners]
        set chain_net [$bterm getNet]
    } else {
        set chain_net [odb::dbNet_create $block "scan_tile_$bit"]
        $pin connect $chain_net
    }

    # Place a repeater at each point, from the driver to the load
    set points [path_points $corners]
    if {$scan_repeater_even && [llength $points] % 2} {
        error "place_detail: [$bterm getName] would take an odd number of inverting repeaters"
    }
    set index 0
    foreach point $points {
        lassign $point x y
        set inst [odb::dbInst_create $block $repeater_master "scan_repeater_${direction}_${bit}_$index"]
        $inst setLocation [expr {round(($x - $repeater_width / 2) * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $chain_net
        incr index
        if {$direction eq "out" && $index == [llength $points]} {
            set chain_net [$bterm getNet]
        } else {
            set chain_net [odb::dbNet_create $block "[$inst getName]_out"]
        }
        [$inst findITerm Y] connect $chain_net
        lappend repeaters [$inst getName]
        lappend chain_nets [[[$inst findITerm A] getNet] getName]
    }
    lappend chain_nets [$chain_net getName]
    if {$direction eq "in"} {
        $pin connect $chain_net
    }
}
global_connect
legalize
foreach name $repeaters {
    set_dont_touch [get_cells $name]
}
foreach name [lsort -unique $chain_nets] {
    set_dont_touch [get_nets $name]
}
puts "place_detail: [llength $repeaters] repeaters on the tile scan ports"

# Repair setup on the legal placement
# The broadcasts from the west column cross most of the block, and need
# repeaters placed for time, which slew repair alone does not give. The
# repair stops early where it takes the ends to be out of reach, so a second
# round goes on from the first. Each round restores the flow's wire
# estimates, which the repair leaves changed.
foreach round {1 2} {
    estimate_parasitics -placement
    repair_timing -setup
    legalize
    set_wire_estimates
}
check_placement -verbose

# Report the placed timing at the slow corner
set reports $build_dir/reports
file mkdir $reports
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} > $reports/placed_setup.txt
report_checks -path_delay min -group_path_count 5 > $reports/placed_hold.txt

# Report the long paths of the plan, which carry samples to the north row,
# symbols of the south row, and broadcasts and replies along the south strip
set north_inputs {}
set south_outputs {}
for {set column 0} {$column < $tile_columns} {incr column} {
    lappend north_inputs {*}[get_pins u_tile_[expr {$column + $tile_columns}]/samp_data*]
    lappend south_outputs {*}[get_pins u_tile_$column/sym_data*]
}
set plan_paths $reports/placed_plan_paths.txt
report_checks -path_delay max -to $north_inputs -fields {fanout cap slew} > $plan_paths
report_checks -path_delay max -through $south_outputs -fields {fanout cap slew} >> $plan_paths
report_checks -path_delay max -from [get_cells u_global_config.*] -to [get_cells gen_link*] -fields {fanout cap slew} >> $plan_paths
report_checks -path_delay max -from [get_cells gen_link*] -to [get_cells u_global_config.*] -fields {fanout cap slew} >> $plan_paths
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage 9_placed
