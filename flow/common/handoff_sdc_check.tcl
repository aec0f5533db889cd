# Hand-off constraints against the project's

source flow/common/platform.tcl
source flow/common/handoff_arrival.tcl

# Stop the session with a failure, which sta otherwise reports and passes
proc fail {text} {
    puts "handoff_sdc_check: FAIL $text"
    exit 1
}

# Level, mode, corner and constraints of the session
foreach name {CHECK_LEVEL CHECK_MODE CHECK_CORNER CHECK_SDC CHECK_FIGURES CHECK_NETLIST CHECK_PARASITICS} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set level $::env(CHECK_LEVEL)
set mode $::env(CHECK_MODE)
set corner [string toupper $::env(CHECK_CORNER)]
set sdc $::env(CHECK_SDC)
set netlist $::env(CHECK_NETLIST)
set parasitics $::env(CHECK_PARASITICS)
set libraries [corner_libs $corner $flavours]
if {$level eq "eq_top"} {
    set tile_views build/[grade_level eq_top]/tile_views
    if {[info exists ::env(EQ_TILE_VIEWS)]} {
        set tile_views $::env(EQ_TILE_VIEWS)
    }
    lappend libraries $tile_views/eq_tile_[string tolower $corner].lib
}
foreach file [concat $libraries [list $netlist $parasitics $sdc]] {
    if {![file exists $file]} {
        fail "no $file"
    }
}
puts "handoff_sdc_check: $level, $mode mode, $corner corner, $sdc"

# Read the netlist and its parasitics
foreach lib $libraries {
    read_liberty $lib
}
read_verilog $netlist
link_design $level
read_spef $parasitics

# Read the constraints, keeping every message
# The project's constraints measure their budgets behind the built tree, so
# the session says that it is built. The hand-off's are plain SDC with the
# corner's arrivals as numbers: they are read with nothing set, and set
# propagated clocks themselves. The parasitics are read again after the
# constraints, because a port load that is set after the parasitics is timed
# wrongly until they are.
set handoff [info exists ::env(CHECK_REFERENCE)]
if {!$handoff} {
    set ::clock_tree_built 1
}
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$failed} {
    fail "$sdc does not read: $message"
}
set warnings [regexp -all -line {^(Warning|Error)} $messages]
if {$warnings} {
    fail "$sdc gave $warnings warnings or errors"
}
if {!$handoff} {
    set_propagated_clock [all_clocks]
}
read_spef $parasitics

# Measure the clock arrivals that the budgets count from
if {[info exists ::env(CHECK_ARRIVALS)]} {
    write_arrivals $::env(CHECK_ARRIVALS) $level $mode $corner $netlist $parasitics [measure_arrivals]
}

# Measure the worst setup and hold, and those of every data port
set figures [dict create]
foreach side {max min} check {setup hold} {
    set paths [find_timing_paths -path_delay $side -sort_by_slack]
    if {![llength $paths]} {
        fail "no $check path"
    }
    dict set figures all $check [get_property [lindex $paths 0] slack]
}
set ports [concat [all_inputs -no_clocks] [all_outputs]]
foreach port $ports {
    dict set figures ports [get_full_name $port] \
        [dict create setup [get_property $port slack_max] hold [get_property $port slack_min]]
}
puts [format "handoff_sdc_check: worst setup %.2f ps, hold %.2f ps, %d data ports" \
    [dict get $figures all setup] [dict get $figures all hold] [llength $ports]]
set channel [open $::env(CHECK_FIGURES) w]
puts $channel $figures
close $channel

# Stop here for the project's constraints
if {![info exists ::env(CHECK_REFERENCE)]} {
    exit
}

# Compare with the project's constraints, to 0.05 ps
set reference_file $::env(CHECK_REFERENCE)
if {![file exists $reference_file]} {
    fail "no figures of the project's constraints in $reference_file"
}
set channel [open $reference_file]
set reference [read $channel]
close $channel
set tolerance 0.05
set mismatches 0

# Difference of two slacks
# A port without a constrained path reads INF, which equals INF alone.
proc slack_difference {one other} {
    if {$one eq $other} {
        return 0.0
    }
    if {![string is double -strict $one] || ![string is double -strict $other]
            || [catch {expr {abs($one - $other)}} difference] || $difference != $difference} {
        return Inf
    }
    return $difference
}

foreach check {setup hold} {
    set project [dict get $reference all $check]
    set handoff [dict get $figures all $check]
    puts [format "handoff_sdc_check: worst %s at %s: project %.2f ps, hand-off %.2f ps" \
        $check $corner $project $handoff]
    set largest 0.0
    set largest_port ""
    dict for {port values} [dict get $figures ports] {
        if {![dict exists $reference ports $port]} {
            fail "the project's constraints saw no port $port"
        }
        set difference [slack_difference [dict get $values $check] [dict get $reference ports $port $check]]
        if {$difference > $largest} {
            set largest $difference
            set largest_port $port
        }
    }
    puts "handoff_sdc_check: $check at $corner: largest port difference [format %.2f $largest] ps $largest_port"
    if {[slack_difference $handoff $project] > $tolerance || $largest > $tolerance} {
        incr mismatches
    }
}
if {$mismatches} {
    fail "$sdc does not give the project's slack at $corner"
}
puts "handoff_sdc_check: PASS $level $mode $corner"
