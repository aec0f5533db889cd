# Flat timing of the block

source flow/common/platform.tcl
source flow/common/stage.tcl

# Estimate one level's parasitics from its placement
# A session reads one database, so each level writes its own SPEF first and
# the flat session reads them all. The estimate does not depend on the
# corner, so one file serves both.
if {[info exists ::env(FLAT_ESTIMATE)]} {
    foreach lib [corner_libs SS $flavours] {
        read_liberty $lib
    }
    read_db $::env(FLAT_ESTIMATE)
    set_wire_estimates
    estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
    puts "flat_timing: wrote $::env(FLAT_SPEF), estimated from the placement in $::env(FLAT_ESTIMATE)"
    exit
}

# Mode, corner and inputs
if {![info exists flat_mode]} {
    set flat_mode $::env(FLAT_MODE)
}
if {![info exists flat_corner]} {
    set flat_corner $::env(FLAT_CORNER)
}
set flat_corner [string toupper $flat_corner]
set flat_sdc constraints/eq_top_$flat_mode.sdc
set flat_inputs [dict create \
    tile_netlist $::env(FLAT_TILE_NETLIST) \
    top_netlist $::env(FLAT_TOP_NETLIST) \
    tile_spef $::env(FLAT_TILE_SPEF) \
    top_spef $::env(FLAT_TOP_SPEF) \
    constraints $flat_sdc]
dict for {name file} $flat_inputs {
    if {![file exists $file]} {
        error "flat_timing: no $name file $file"
    }
}
if {$flat_corner ni {SS TT FF}} {
    error "flat_timing: corner $flat_corner is not SS, TT or FF"
}
set flat_clocks $::env(FLAT_CLOCKS)
if {$flat_clocks ni {ideal propagated}} {
    error "flat_timing: FLAT_CLOCKS is $flat_clocks, not ideal or propagated"
}

# Describe where each level's parasitics come from
proc parasitics_source {file} {
    if {[string match *.estimated.spef $file]} {
        return "estimated from placement ($file)"
    }
    return "extracted ($file)"
}

# Read the corner's cells and link the top over the tile netlist
puts "flat_timing: $flat_mode mode, $flat_corner corner"
foreach lib [corner_libs $flat_corner $flavours] {
    read_liberty $lib
}
read_verilog [dict get $flat_inputs tile_netlist]
read_verilog [dict get $flat_inputs top_netlist]
link_design eq_top

# Find the tile instances
set tiles {}
foreach cell [get_cells -filter "ref_name == eq_tile" *] {
    lappend tiles [get_full_name $cell]
}
set tiles [lsort -dictionary $tiles]
if {![llength $tiles]} {
    error "flat_timing: eq_top holds no eq_tile instance"
}
set tile_ports [get_pins [lmap tile $tiles {string cat $tile /*}]]
puts "flat_timing: linked eq_top with [llength $tiles] eq_tile instances"

# Read the top's parasitics, then the tile's once for every instance
read_spef [dict get $flat_inputs top_spef]
foreach tile $tiles {
    read_spef -path $tile [dict get $flat_inputs tile_spef]
}
puts "flat_timing: eq_top parasitics [parasitics_source [dict get $flat_inputs top_spef]]"
puts "flat_timing: eq_tile parasitics [parasitics_source [dict get $flat_inputs tile_spef]]"

# Check that every loaded driver has parasitics
# Unloaded outputs and tie cells have none, a few dozen a tile. A SPEF that
# was written from another netlist than the one read leaves loaded drivers
# without, and would time their nets as ideal wires.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "flat_timing: report_parasitic_annotation not understood: [string range $annotation 0 200]"
}
set unannotated_loaded {}
foreach name [split [string trim $annotation] \n] {
    set name [string trim $name]
    if {[string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        error "flat_timing: unannotated driver $name not found"
    }
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne "" && [string match TIE* [get_property $cell ref_name]]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
        [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} {
        lappend unannotated_loaded $name
    }
}
puts "flat_timing: $unannotated drivers without parasitics and $partial with part, [llength $unannotated_loaded] of them loaded"
if {[llength $unannotated_loaded]} {
    error "flat_timing: loaded drivers without parasitics, such as [lrange $unannotated_loaded 0 4]"
}

# Constraints of the mode
# Behind a clock tree, the budgets count from the mean arrival at the
# registers of both levels, which the constraints measure once the tree is
# marked as built.
if {$flat_clocks eq "propagated"} {
    set clock_tree_built 1
}
read_sdc $flat_sdc
if {$flat_clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
}

# Stop here for a script that reports paths of its own
if {[info exists flat_load_only] && $flat_load_only} {
    return
}

# Where a pin stands: a tile instance, the top's own cells or a port
proc pin_place {pin} {
    set name [get_full_name $pin]
    if {[regexp {^(u_tile_[0-9]+)/} $name -> tile]} {
        return $tile
    }
    if {[string first / $name] < 0} {
        return port
    }
    return top
}

# Table lines of the worst paths that pass a tile port
proc boundary_paths {side count} {
    global tile_ports
    set ends [find_timing_paths -through $tile_ports -path_delay $side -group_path_count $count \
        -endpoint_path_count 1 -sort_by_slack]
    set rows {}
    foreach end $ends {
        set start [get_property $end startpoint]
        set finish [get_property $end endpoint]
        lappend rows [list [get_property $end slack] [pin_place $start] [pin_place $finish] \
            [get_full_name $start] [get_full_name $finish]]
    }
    return [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]]
}

# Endpoints that fail, one path each
proc violations {side} {
    llength [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 \
        -endpoint_path_count 1]
}

# Measure setup and hold
set figures {}
foreach side {max min} check {setup hold} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    if {![string is double -strict $worst] || ![string is double -strict $total]} {
        error "flat_timing: no $check slack ($worst, $total)"
    }
    dict set figures $check [list $worst $total [violations $side]]
    puts [format "flat_timing: %s WNS %.1f ps, TNS %.1f ps" $check $worst $total]
}

# Write the report
set report_path $::env(FLAT_REPORT)
file mkdir [file dirname $report_path]
set report [open $report_path w]
puts $report "Flat timing of eq_top, $flat_mode mode, $flat_corner corner"
puts $report ""
puts $report "Netlists: [dict get $flat_inputs top_netlist], [dict get $flat_inputs tile_netlist] ([llength $tiles] instances)"
puts $report "Constraints: $flat_sdc"
puts $report "eq_top parasitics: [parasitics_source [dict get $flat_inputs top_spef]]"
puts $report "eq_tile parasitics: [parasitics_source [dict get $flat_inputs tile_spef]], read for every instance"
puts $report "Drivers without parasitics: $unannotated, and $partial with part, all unloaded or ties"
puts $report "Clocks: $flat_clocks"
puts $report ""
puts $report [format "%-6s %12s %14s %18s" Check "WNS (ps)" "TNS (ps)" "Failing endpoints"]
dict for {check values} $figures {
    lassign $values worst total count
    puts $report [format "%-6s %12.1f %14.1f %18d" $check $worst $total $count]
}
foreach side {max min} check {setup hold} {
    puts $report ""
    puts $report "Worst $check paths across a tile boundary"
    puts $report ""
    puts $report [format "%10s  %-9s %-9s %s" "Slack (ps)" From To "Startpoint and endpoint"]
    set rows [boundary_paths $side 10]
    if {![llength $rows]} {
        error "flat_timing: no $check path crosses a tile boundary"
    }
    foreach row $rows {
        lassign $row slack from to start finish
        puts $report [format "%10.1f  %-9s %-9s %s" $slack $from $to $start]
        puts $report [format "%10s  %-9s %-9s %s" "" "" "" $finish]
    }
    dict set figures $check [concat [dict get $figures $check] [lindex $rows 0 0]]
}
close $report

# Append the worst paths in full, of each path group and across a boundary
foreach side {max min} check {setup hold} {
    set report [open $report_path a]
    puts $report "\nWorst $check path of each path group\n"
    close $report
    report_checks -path_delay $side -format full_clock_expanded -fields {fanout cap slew} >> $report_path
    set report [open $report_path a]
    puts $report "\nWorst $check path across a tile boundary\n"
    close $report
    report_checks -path_delay $side -through $tile_ports -format full_clock_expanded \
        -fields {fanout cap slew} >> $report_path
}
puts "flat_timing: wrote $report_path"

# Verdict
set passed 1
dict for {check values} $figures {
    if {[lindex $values 0] < 0} {
        set passed 0
    }
}
lassign [dict get $figures setup] setup_worst setup_total setup_count setup_boundary
lassign [dict get $figures hold] hold_worst hold_total hold_count hold_boundary
puts [format "flat_timing: %s %s: setup WNS %.1f TNS %.1f (%d), hold WNS %.1f TNS %.1f (%d), boundary setup %.1f hold %.1f ps: %s" \
    $flat_mode $flat_corner $setup_worst $setup_total $setup_count $hold_worst $hold_total $hold_count \
    $setup_boundary $hold_boundary [expr {$passed ? "PASS" : "FAIL"}]]
