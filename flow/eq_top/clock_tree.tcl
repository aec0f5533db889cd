# Block top clock trees

source flow/eq_top/settings.tcl
read_liberty [tile_lib SS]
open_stage 9_placed

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [$db findMaster $trunk_buffer]

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# Place a trunk buffer on the net given, and return the net that it drives
# The net takes a name of its own, because a parasitics reader resolves a
# node of a net that is named like an instance as a pin of that instance.
proc trunk_buffer {name x y input} {
    global block dbu trunk_master
    set inst [odb::dbInst_create $block $trunk_master $name]
    set x [expr {$x - [microns [$trunk_master getWidth]] / 2}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $output
}

# Find the columns, the rows and the channels between them
set columns {}
set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_cell} continue
    set box [$inst getBBox]
    lappend columns [list [microns [$box xMin]] [microns [$box xMax]]]
    lappend rows [list [microns [$box yMin]] [microns [$box yMax]]]
}
set columns [lsort -unique -real -index 0 $columns]
set rows [lsort -unique -real -index 0 $rows]
set channels {}
for {set column 1} {$column < [llength $columns]} {incr column} {
    lappend channels [expr {([lindex $columns $column-1 1] + [lindex $columns $column 0]) / 2}]
}
set array_west [lindex $columns 0 0]
set south_row_top [lindex $rows 0 1]
set north_row_bottom [lindex $rows end 0]
set north_row_top [lindex $rows end 1]
set row_channel [expr {($south_row_top + $north_row_bottom) / 2}]
set north_strip [expr {$north_row_top + $tile_halo + $north_strip_least / 2}]
set middle [lindex $channels [expr {[llength $channels] / 2}]]
puts [format "clock_tree: %d channels, the middle one at %.2f um" [llength $channels] $middle]

# Collect the sinks of the compute clock before the trunk takes its port
set clock_net [[$block findBTerm $clock_port] getNet]
set sinks [$clock_net getITerms]

# Place the root beside the west pin, and the trunk along the south strip to
# the middle channel
set pin_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set root_x [expr {[microns [$pin_box xMax]] + 2.0}]
set root [trunk_buffer clk_root $root_x $trunk_height $clock_net]
set steps [expr {int(ceil(($middle - $root_x) / $trunk_step))}]
set trunk $root
for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$root_x + ($middle - $root_x) * $step / $steps}]
    set trunk [trunk_buffer clk_trunk_$step $x $trunk_height $trunk]
}

# Take the west column's tap from the root
set taps [dict create]
dict set taps west [trunk_buffer clk_tap_west [expr {$array_west - $tile_halo - 2.0}] $trunk_height $root]

# Branch from the middle to every second channel, in equal halves
# The channels next to the middle one and every second channel beyond them
# take a spine, which serves the two columns beside it.
set spine_channels {}
for {set index 0} {$index < [llength $channels]} {incr index} {
    if {abs($index - [llength $channels] / 2) % 2 == 1} {
        lappend spine_channels [lindex $channels $index]
    }
}
proc branch {name input channels} {
    global trunk_height
    if {[llength $channels] == 1} {
        return [list [lindex $channels 0] $input]
    }
    set half [expr {[llength $channels] / 2}]
    set result {}
    foreach side {west east} part [list [lrange $channels 0 $half-1] [lrange $channels $half end]] {
        set x [expr {([lindex $part 0] + [lindex $part end]) / 2}]
        set net [trunk_buffer ${name}_$side $x $trunk_height $input]
        lappend result {*}[branch ${name}_$side $net $part]
    }
    return $result
}
set spine_inputs [branch clk_branch $trunk $spine_channels]

# Run the spines up the channels, with taps in the south strip, between the
# rows and in the north strip
set spine_south [expr {($trunk_height + $row_channel) / 2}]
set spine_north [expr {($row_channel + $north_strip) / 2}]
set spine_index 0
foreach {x input} $spine_inputs {
    dict set taps $x,south [trunk_buffer clk_tap_${spine_index}_south $x [expr {$trunk_height - $y_grid}] $input]
    set spine [trunk_buffer clk_spine_${spine_index}_south $x $spine_south $input]
    dict set taps $x,middle [trunk_buffer clk_tap_${spine_index}_middle $x $row_channel $spine]
    set spine [trunk_buffer clk_spine_${spine_index}_north $x $spine_north [dict get $taps $x,middle]]
    dict set taps $x,north [trunk_buffer clk_tap_${spine_index}_north $x $north_strip $spine]
    puts [format "clock_tree: spine %d up the channel at %.2f um" $spine_index $x]
    incr spine_index
}

# Hang each sink on the tap of its part of the block
# Sinks west of the array take the west tap. The others take the nearest
# spine, in the south strip, between the rows or in the north strip.
set counts [dict create]
foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    set x [microns $x]
    set y [microns $y]
    if {$x < $array_west - $tile_halo} {
        set key west
    } else {
        set nearest ""
        foreach {spine_x input} $spine_inputs {
            if {$nearest eq "" || abs($spine_x - $x) < abs($nearest - $x)} {
                set nearest $spine_x
            }
        }
        if {$y < $south_row_top - 1.0} {
            set key $nearest,south
        } elseif {$y < $north_row_top - 1.0} {
            set key $nearest,middle
        } else {
            set key $nearest,north
        }
    }
    $iterm disconnect
    $iterm connect [dict get $taps $key]
    dict incr counts $key
}
dict for {key count} $counts {
    puts "clock_tree: tap $key takes $count sinks"
}

# Legalize the trunk and fix it in place
# The tree builder moves the design's own clock buffers to where its
# balancing wants them, which would pull the trunk into the middle of the
# block.
legalize
foreach inst [$block getInsts] {
    if {[regexp {^clk_(root$|trunk_|branch_|spine_|tap_)} [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# Build the trees below the taps, and that of hclk from its pin
# The tree builder follows the trunk through its buffers, so it balances the
# taps against each other, and the branches behind the clock gates against the
# free ones.
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -balance_levels \
    {*}[step_options clock_tree]

# Legalize the new buffers
legalize
check_placement -verbose

# Report the trees
estimate_parasitics -placement
report_clock_skew
report_clock_latency -clock clk
report_clock_latency -clock hclk

save_stage 10_clock_tree
