# Hand-off constraints: plain SDC of one mode at one corner
#
# Runs the project's constraints of a mode in a separate interpreter that
# records each SDC command with its arguments resolved, and writes them out
# with the comments of the files, in their order. Budgets that the project
# counts from the mean clock arrival at the registers get that corner's
# measured arrival as a number. The file that comes out holds no variable,
# expression, source, procedure or condition, so a timer reads it with
# nothing set beforehand.

# Arguments
if {[llength $argv] != 3} {
    puts stderr "usage: tclsh flow/common/handoff_sdc.tcl MODE_SDC OUT ARRIVALS"
    exit 2
}
lassign $argv mode_sdc out_file arrival_file
set script flow/common/handoff_sdc.tcl

proc fail {text} {
    puts stderr "handoff_sdc: $text"
    exit 1
}

proc read_text {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# The arrivals of the corner
set measured [read_text $arrival_file]
foreach key {level mode corner netlist parasitics clocks} {
    if {[catch {dict exists $measured $key} found] || !$found} {
        fail "$arrival_file has no $key"
    }
}
set level [dict get $measured level]
set mode [dict get $measured mode]
set corner [dict get $measured corner]

# Commands that the hand-off carries. Those that return objects are written
# back as the same command; the rest are recorded.
set object_commands {get_ports get_clocks get_pins get_cells get_nets all_inputs all_outputs all_clocks}
set sdc_commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_clock_groups set_propagated_clock set_timing_derate set_case_analysis set_driving_cell set_load
    set_input_transition set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
    set_multicycle_path set_max_transition set_max_capacitance set_max_fanout set_disable_timing group_path
}
set object_mark \x01

# One word of SDC: an object as its command, a plain word bare, anything
# else in braces
proc sdc_word {word} {
    if {[string index $word 0] eq $::object_mark} {
        return "\[[string range $word 1 end]\]"
    }
    if {$word ne "" && [regexp {^[-A-Za-z0-9_.:/]+$} $word]} {
        return $word
    }
    if {[regexp {[{}\\]} $word]} {
        fail "cannot write the word '$word' as plain SDC"
    }
    return "{$word}"
}

proc object_command {name args} {
    set words [list $name]
    foreach word $args {
        lappend words [sdc_word $word]
    }
    return "$::object_mark[join $words { }]"
}

proc record {name args} {
    lappend ::output [list command $name $args]
    return ""
}

# The sign-off helper's budget reference: the clock, and a mark that this
# writer replaces by the measured arrival
proc mean_arrival {clock} {
    if {![dict exists $::measured clocks $clock]} {
        fail "$::arrival_file has no arrival of $clock"
    }
    dict set ::used $clock 1
    return [list -clock $clock -mean_arrival $clock]
}

# Run one file, chunk by chunk, keeping its top-level comments
proc run_file {path} {
    lappend ::sources $path
    set chunk ""
    foreach line [split [read_text $path] \n] {
        if {$chunk eq "" && [regexp {^\s*(#.*)?$} $line -> comment]} {
            lappend ::output [list comment [string trim $line]]
            continue
        }
        append chunk $line \n
        if {[info complete $chunk]} {
            run_chunk $path $chunk
            set chunk ""
        }
    }
    if {[string trim $chunk] ne ""} {
        fail "$path ends inside a command"
    }
}

proc run_chunk {path chunk} {
    if {[regexp {^\s*source\s+(\S+)\s*$} $chunk -> sourced]} {
        if {[string match /opt/signoff/* $sourced]} {
            # The sign-off helper: its arrivals come from the measurement
            if {$::helper_sourced} {
                fail "$path sources the sign-off helper a second time"
            }
            set ::helper_sourced 1
            lappend ::output [list arrivals]
        } elseif {[string match constraints/*.sdc $sourced]} {
            run_file $sourced
        } else {
            fail "$path sources $sourced, which the hand-off cannot carry"
        }
        return
    }
    if {[catch {sdc eval $chunk} message]} {
        fail "$path: $message in: [string trim $chunk]"
    }
}

# The interpreter that runs the constraints
interp create sdc
foreach name $object_commands {
    interp alias sdc $name {} object_command $name
}
foreach name $sdc_commands {
    interp alias sdc $name {} record $name
}
interp alias sdc at_mean_arrival {} mean_arrival
interp alias sdc source {} fail "source inside a command is not carried"
sdc eval {
    proc unknown {args} {
        error "unknown command [lindex $args 0]"
    }
}

set output {}
set sources {}
set used [dict create]
set helper_sourced 0
run_file $mode_sdc
if {!$helper_sourced} {
    fail "$mode_sdc does not source the sign-off helper"
}
if {![dict size $used]} {
    fail "no port budget of $mode_sdc counts from the mean clock arrival"
}

# Parse the delay commands: options, the delay, and the objects
proc shifted_delay {name words} {
    set options {}
    set positional {}
    set clock ""
    set reference ""
    set side ""
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        if {[string index $word 0] eq "-" && ![string is double -strict $word]} {
            switch -- $word {
                -clock - -reference_pin {
                    incr index
                    if {$word eq "-clock"} {
                        set clock [lindex $words $index]
                        lappend options -clock $clock
                    } else {
                        fail "$name with -reference_pin cannot stand alone"
                    }
                }
                -mean_arrival {
                    incr index
                    set reference [lindex $words $index]
                }
                -max - -min {
                    if {$side ne ""} {
                        fail "$name gives both -max and -min"
                    }
                    set side [string range $word 1 end]
                    lappend options $word
                }
                default {
                    lappend options $word
                }
            }
        } else {
            lappend positional $word
        }
    }
    if {$reference eq ""} {
        return $words
    }
    if {[llength $positional] != 2 || ![string is double -strict [lindex $positional 0]]} {
        fail "$name counts from the mean arrival but its delay and objects are not plain: $words"
    }
    if {$side eq ""} {
        fail "$name counts from the mean arrival for both -max and -min: give one"
    }
    # The timer takes the reference register's late arrival for setup and
    # its early arrival for hold, on both sides of the block
    set edge [expr {$side eq "max" ? "late" : "early"}]
    set arrival [dict get $::measured clocks $reference $edge]
    set value [lindex $positional 0]
    if {$name eq "set_input_delay"} {
        set value [expr {$value + $arrival}]
    } else {
        set value [expr {$value - $arrival}]
    }
    return [concat $options [list [format %.3f $value] [lindex $positional 1]]]
}

# Write the file
set lines {}
lappend lines "# Generated by $script from [join $sources {, }]"
lappend lines "# for $level, $mode mode, at the $corner corner, with the clock arrivals measured"
lappend lines "# on [dict get $measured netlist] and [dict get $measured parasitics]."
lappend lines "# Plain SDC: times in ps and capacitances in fF, the units of the kit's Liberty."
lappend lines ""
set previous_blank 1
foreach item $output {
    switch -- [lindex $item 0] {
        comment {
            set text [lindex $item 1]
            if {$text eq "" && $previous_blank} {
                continue
            }
            lappend lines $text
            set previous_blank [expr {$text eq ""}]
        }
        arrivals {
            lappend lines "# The arrivals, measured at $corner in ps with propagated clocks. Input delays"
            lappend lines "# add the arrival and output delays take it off: late for -max, early for -min."
            foreach clock [lsort [dict keys $used]] {
                set values [dict get $measured clocks $clock]
                lappend lines [format "#   %s at %s: early %.3f, late %.3f" $clock [dict get $values pin] \
                    [dict get $values early] [dict get $values late]]
            }
            set previous_blank 0
        }
        command {
            lassign $item kind name words
            if {$name in {set_input_delay set_output_delay}} {
                set words [shifted_delay $name $words]
            } elseif {[lsearch -exact $words -mean_arrival] >= 0} {
                fail "$name cannot count from the mean arrival"
            }
            set text $name
            foreach word $words {
                append text " " [sdc_word $word]
            }
            lappend lines $text
            set previous_blank 0
        }
    }
}
if {[lindex $lines end] ne ""} {
    lappend lines ""
}
lappend lines "# The arrivals above are those of the built clock tree"
lappend lines "set_propagated_clock \[all_clocks\]"

# Nothing but SDC commands and comments may be left
set commands [concat $sdc_commands]
foreach line $lines {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set first [lindex [split $line] 0]
    if {$first ni $commands || [string first "\$" $line] >= 0 || [regexp {\[\s*expr\b} $line]} {
        fail "line left as Tcl: $line"
    }
}

file mkdir [file dirname $out_file]
set channel [open $out_file.new w]
puts $channel [join $lines \n]
close $channel
file rename -force $out_file.new $out_file
puts "handoff_sdc: wrote $out_file from [join $sources {, }] with the arrivals at $corner"
