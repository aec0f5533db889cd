# Hand-off constraints read alone
#
# A fresh OpenSTA session with the hand-off's timing view of one level at one
# corner and the kit's cell libraries (for the driving cells that the
# constraints name), around a wrapper that instantiates the level. The
# hand-off SDC of that mode and corner is read with nothing set beforehand.
# It must hold only SDC commands and comments, read without a warning, and,
# where a reference is given, give the reference's port slacks to 0.05 ps.

source flow/common/platform.tcl

proc fail {text} {
    puts "handoff_alone: FAIL $text"
    exit 1
}

foreach name {ALONE_LEVEL ALONE_MODE ALONE_CORNER ALONE_DIR ALONE_SDC ALONE_FIGURES} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set level $::env(ALONE_LEVEL)
set mode $::env(ALONE_MODE)
set corner [string toupper $::env(ALONE_CORNER)]
set handoff $::env(ALONE_DIR)
set sdc $::env(ALONE_SDC)
set view $handoff/${level}_[string tolower $corner].lib
set netlist $handoff/$level.v
foreach file [list $view $netlist $sdc] {
    if {![file exists $file]} {
        fail "no $file"
    }
}
puts "handoff_alone: $level, $mode mode, $corner corner, $sdc on $view"

# The file holds SDC commands and comments only
set sdc_commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_clock_groups set_propagated_clock set_timing_derate set_case_analysis set_driving_cell set_load
    set_input_transition set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
    set_multicycle_path set_max_transition set_max_capacitance set_max_fanout set_disable_timing group_path
}
set channel [open $sdc]
set text [read $channel]
close $channel
set number 0
set commands 0
foreach line [split $text \n] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set first [lindex [split $line] 0]
    if {$first ni $sdc_commands} {
        fail "$sdc line $number is not an SDC command: $line"
    }
    if {[string first "\$" $line] >= 0 || [regexp {\[\s*(expr|set|if|source|proc)\b} $line]
            || [string index $line end] eq "\\"} {
        fail "$sdc line $number holds Tcl: $line"
    }
    incr commands
}
if {!$commands} {
    fail "$sdc holds no command"
}

# The ports of the level, from its hand-off netlist
set channel [open $netlist]
set text [read $channel]
close $channel
set start [string first "module $level" $text]
set end [string first "endmodule" $text $start]
if {$start < 0 || $end < 0} {
    fail "no module $level in $netlist"
}
set names {}
set declarations {}
set connections {}
foreach {line direction range name} [regexp -all -inline -line \
        {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([A-Za-z_][A-Za-z0-9_]*)\s*;} \
        [string range $text $start $end]] {
    lappend names $name
    lappend declarations "    $direction $range $name;"
    lappend connections ".$name\($name\)"
}
if {![llength $connections]} {
    fail "found no ports of $level in $netlist"
}
set wrapper_file [file dirname $::env(ALONE_FIGURES)]/${level}_${mode}_[string tolower $corner]_wrapper.v
file mkdir [file dirname $wrapper_file]
set channel [open $wrapper_file w]
puts $channel "module ${level}_wrapper ([join $names {, }]);"
puts $channel [join $declarations \n]
puts $channel "    $level u_$level ([join $connections {, }]);"
puts $channel "endmodule"
close $channel

# A fresh session: the view, the kit's cells, the wrapper and the file
foreach lib [corner_libs $corner $flavours] {
    read_liberty $lib
}
read_liberty $view
read_verilog $wrapper_file
link_design ${level}_wrapper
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

# Worst setup and hold over the timed paths, and the slack of every data
# port. A port that case analysis holds constant (scan_en) has no path; its
# slack property then reads minus its input delay and means nothing.
set worst [dict create]
foreach side {max min} check {setup hold} {
    set paths [find_timing_paths -path_delay $side -sort_by_slack]
    if {![llength $paths]} {
        fail "no $check path"
    }
    dict set worst $check [get_property [lindex $paths 0] slack]
}
set figures [dict create]
set ports [concat [all_inputs -no_clocks] [all_outputs]]
foreach port $ports {
    dict set figures [get_full_name $port] \
        [dict create setup [get_property $port slack_max] hold [get_property $port slack_min]]
}
puts [format "handoff_alone: %d data ports; worst path setup %.2f ps, hold %.2f ps" [llength $ports] \
    [dict get $worst setup] [dict get $worst hold]]
set channel [open $::env(ALONE_FIGURES) w]
puts $channel $figures
close $channel

# Against the reference, port by port
if {[info exists ::env(ALONE_REFERENCE)]} {
    set channel [open $::env(ALONE_REFERENCE)]
    set reference [read $channel]
    close $channel
    set tolerance 0.05
    set compared 0
    set misses 0
    dict for {name values} $reference {
        if {![dict exists $figures $name]} {
            fail "no port $name, which the reference has"
        }
        foreach check {setup hold} {
            set expected [dict get $values $check]
            set got [dict get $figures $name $check]
            if {![string is double -strict $expected] || ![string is double -strict $got]} {
                fail "$name $check slack is '$got' here and '$expected' in the reference"
            }
            set difference [expr {$got - $expected}]
            incr compared
            set verdict ok
            if {abs($difference) > $tolerance} {
                set verdict MISS
                incr misses
            }
            puts [format "handoff_alone: %-14s %-5s reference %9.2f  alone %9.2f  %+6.2f  %s" \
                $name $check $expected $got $difference $verdict]
        }
    }
    if {!$compared} {
        fail "the reference $::env(ALONE_REFERENCE) holds no port"
    }
    if {$misses} {
        fail "$misses of $compared slacks differ from the reference by more than $tolerance ps"
    }
    puts "handoff_alone: $compared slacks equal the reference's to $tolerance ps"
}
puts "handoff_alone: PASS $level $mode $corner"
