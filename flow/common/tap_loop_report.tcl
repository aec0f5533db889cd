# Tap-accumulate paths of every tile instance

# Load the block flat in functional mode at the slow corner
set flat_mode func
set flat_corner SS
set flat_load_only 1
source flow/common/flat_timing.tcl

# Hold the report to the released layouts
# The report stands for the routed block, so it refuses ideal clocks and
# parasitics estimated from a placement.
if {$flat_clocks ne "propagated"} {
    error "tap_loop: clocks are $flat_clocks, and the report needs them propagated"
}
foreach key {tile_spef top_spef} {
    if {[string match *.estimated.spef [dict get $flat_inputs $key]]} {
        error "tap_loop: [dict get $flat_inputs $key] is estimated, and the report needs extracted parasitics"
    }
}

# Check that every tile instance is there
set tile_count 16
set expected {}
for {set index 0} {$index < $tile_count} {incr index} {
    lappend expected u_tile_$index
}
set missing [lmap tile $expected {expr {$tile in $tiles ? [continue] : $tile}}]
set extra [lmap tile $tiles {expr {$tile in $expected ? [continue] : $tile}}]
if {[llength $missing] || [llength $extra]} {
    error "tap_loop: eq_top must hold u_tile_0 to u_tile_[expr {$tile_count - 1}]; missing: $missing; not expected: $extra"
}

# Vt class of a kit cell, from its name
proc vt_class {master} {
    if {[regexp {_ASAP7_75t_(SL|L|R|SRAM)$} $master -> suffix]} {
        return [dict get {SL SLVT L LVT R RVT SRAM SRAM} $suffix]
    }
    return other
}

# Cells on a path, from the launching register to the capturing one
proc path_cells {end} {
    set cells {}
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq "" || [get_property $cell ref_name] eq "eq_tile"} continue
        set name [get_full_name $cell]
        if {$name ni $cells} {
            lappend cells $name
        }
    }
    return $cells
}

# Count the cells of a path by Vt class
# LVT and SLVT are always listed, other classes only where they occur.
proc vt_mix {end} {
    set mix [dict create LVT 0 SLVT 0]
    foreach cell [path_cells $end] {
        dict incr mix [vt_class [get_property [get_cells $cell] ref_name]]
    }
    return $mix
}

# Shorten a register pin to its place in the tile, or mark it as the top's
proc short_name {pin} {
    if {![regsub {^u_tile_[0-9]+/} $pin {} pin]} {
        set pin eq_top/$pin
    }
    regsub {\$_[A-Z0-9_]+_/} $pin {/} pin
    return $pin
}

# Worst path into the accumulators of each tile, and the worst of the loop
# itself, from an accumulator to an accumulator
# A path into an accumulator can start at the top, at the reset register of
# the tile's link, so the loop is reported beside it.
set rows {}
set worst [dict create]
set accumulator_count ""
foreach tile $tiles {
    set data_pins [get_pins -quiet $tile/*u_accum.weight*/D]
    if {![llength $data_pins]} {
        error "tap_loop: $tile has no accumulator registers (*u_accum.weight*)"
    }
    if {$accumulator_count eq ""} {
        set accumulator_count [llength $data_pins]
    } elseif {[llength $data_pins] != $accumulator_count} {
        error "tap_loop: $tile has [llength $data_pins] accumulator registers, u_tile_0 has $accumulator_count"
    }
    set accumulators [get_cells -of_objects $data_pins]
    set into [lindex [find_timing_paths -to $data_pins -path_delay max -group_path_count 1 -sort_by_slack] 0]
    set loop [lindex [find_timing_paths -from $accumulators -to $data_pins -path_delay max \
        -group_path_count 1 -sort_by_slack] 0]
    if {$into eq "" || $loop eq ""} {
        error "tap_loop: no timed path into the accumulators of $tile"
    }
    foreach path [list $into $loop] kind {into loop} {
        set slack [get_property $path slack]
        if {![string is double -strict $slack]} {
            error "tap_loop: the $kind path of $tile has no slack ($slack)"
        }
        set mix [vt_mix $path]
        set start [get_full_name [get_property $path startpoint]]
        set finish [get_full_name [get_property $path endpoint]]
        lappend rows [list $tile $kind $slack $mix $start $finish]
        set cells [tcl::mathop::+ {*}[dict values $mix]]
        puts [format "tap_loop: %-9s %-4s slack %7.1f ps, %2d cells, %s" $tile $kind $slack $cells $mix]
        if {![dict exists $worst $kind] || $slack < [get_property [dict get $worst $kind] slack]} {
            dict set worst $kind $path
        }
    }
}

# Gather the Vt classes that occur beyond LVT and SLVT
set other_classes {}
foreach row $rows {
    foreach class [dict keys [lindex $row 3]] {
        if {$class ni {LVT SLVT} && $class ni $other_classes} {
            lappend other_classes $class
        }
    }
}

# Write the report
set report_path $::env(TAP_LOOP_REPORT)
file mkdir [file dirname $report_path]
set report [open $report_path w]
puts $report "Tap-accumulate paths of eq_top, functional mode, SS corner"
puts $report ""
puts $report "Netlists: [dict get $flat_inputs top_netlist], [dict get $flat_inputs tile_netlist]"
puts $report "eq_top parasitics: [parasitics_source [dict get $flat_inputs top_spef]]"
puts $report "eq_tile parasitics: [parasitics_source [dict get $flat_inputs tile_spef]]"
puts $report "Clocks: $flat_clocks"
puts $report "Instances: [llength $tiles], each with $accumulator_count accumulator registers"
puts $report ""
puts $report "For each instance, \"into\" is the worst path that ends at an accumulator register and \"loop\""
puts $report "the worst from an accumulator register to an accumulator register. Cells are those of the"
puts $report "path, both registers included, by Vt class. Other counts every class but LVT and SLVT"
puts $report "([expr {[llength $other_classes] ? [join $other_classes {, }] : {none occur}}]). Pins are named within the tile, and the top's own after eq_top/."
puts $report ""
puts $report [format "%-9s %-4s %10s %5s %5s %5s %5s %7s %7s %7s  %s" Instance Path "Slack (ps)" Cells LVT SLVT Other \
    "LVT %" "SLVT %" "Other %" "Startpoint and endpoint"]
set totals [dict create]
foreach row $rows {
    lassign $row tile kind slack mix start finish
    set lvt [dict get $mix LVT]
    set slvt [dict get $mix SLVT]
    set cells [tcl::mathop::+ {*}[dict values $mix]]
    set other [expr {$cells - $lvt - $slvt}]
    puts $report [format "%-9s %-4s %10.1f %5d %5d %5d %5d %7.1f %7.1f %7.1f  %s" $tile $kind $slack $cells $lvt $slvt $other \
        [expr {100.0 * $lvt / $cells}] [expr {100.0 * $slvt / $cells}] [expr {100.0 * $other / $cells}] [short_name $start]]
    puts $report [format "%-9s %-4s %10s %5s %5s %5s %5s %7s %7s %7s  %s" "" "" "" "" "" "" "" "" "" "" [short_name $finish]]
    dict lappend totals $kind $slack
    dict for {class count} $mix {
        dict incr totals $kind.$class $count
    }
}

# Summary over the instances, for each kind of path
proc median {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    set middle [expr {$count / 2}]
    if {$count % 2} {
        return [lindex $sorted $middle]
    }
    return [expr {([lindex $sorted [expr {$middle - 1}]] + [lindex $sorted $middle]) / 2.0}]
}
puts $report ""
puts $report "Summary"
puts $report ""
puts $report [format "%-32s %12s %12s" "" Into Loop]
set summary [dict create]
foreach kind {into loop} {
    set slacks [dict get $totals $kind]
    dict set summary worst $kind [format %.1f [tcl::mathfunc::min {*}$slacks]]
    dict set summary median $kind [format %.1f [median $slacks]]
    dict set summary best $kind [format %.1f [tcl::mathfunc::max {*}$slacks]]
    dict set summary failing $kind [llength [lmap slack $slacks {expr {$slack < 0 ? 1 : [continue]}}]]
    set cells 0
    foreach class [concat LVT SLVT $other_classes] {
        if {[dict exists $totals $kind.$class]} {
            incr cells [dict get $totals $kind.$class]
        }
    }
    foreach class [concat LVT SLVT $other_classes] {
        set count [expr {[dict exists $totals $kind.$class] ? [dict get $totals $kind.$class] : 0}]
        dict set summary $class $kind [format "%d (%.1f%%)" $count [expr {100.0 * $count / $cells}]]
    }
}
foreach {key label} {
    worst "Worst slack (ps)"
    median "Median slack (ps)"
    best "Best slack (ps)"
    failing "Instances with negative slack"
} {
    puts $report [format "%-32s %12s %12s" $label [dict get $summary $key into] [dict get $summary $key loop]]
}
foreach class [concat LVT SLVT $other_classes] {
    puts $report [format "%-32s %12s %12s" "$class cells on the worst paths" \
        [dict get $summary $class into] [dict get $summary $class loop]]
}

# Verdict
# The check passes when every instance has both paths and none is negative.
set failing [expr {[dict get $summary failing into] + [dict get $summary failing loop]}]
set verdict [expr {$failing ? "FAIL" : "PASS"}]
puts $report ""
puts $report "Verdict: $verdict"
close $report

# Append the worst path of each kind in full
foreach kind {into loop} title {"Worst path into an accumulator" "Worst accumulator loop"} {
    set report [open $report_path a]
    puts $report "\n$title\n"
    close $report
    set path [dict get $worst $kind]
    report_checks -path_delay max -from [get_property $path startpoint] -to [get_property $path endpoint] \
        -format full_clock_expanded -fields {fanout cap slew} >> $report_path
}
puts "tap_loop: wrote $report_path"
puts [format "tap_loop: %d instances, worst slack into %s ps, loop %s ps, %d paths negative: %s" \
    [llength $tiles] [dict get $summary worst into] [dict get $summary worst loop] $failing $verdict]
