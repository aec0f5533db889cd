# Hand-off constraints

# Arguments
if {[llength $argv] < 3} {
    puts stderr "usage: tclsh flow/common/handoff_sdc.tcl MODE_SDC OUT ARRIVALS..."
    exit 2
}
set arrival_files [lassign $argv mode_sdc out_file]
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

# Read the arrivals of each corner
set arrivals [dict create]
foreach file $arrival_files {
    set measured [read_text $file]
    foreach key {level mode corner netlist parasitics clocks} {
        if {[catch {dict exists $measured $key} found] || !$found} {
            fail "$file has no $key"
        }
    }
    set corner [dict get $measured corner]
    if {[dict exists $arrivals $corner]} {
        fail "two arrival files for $corner"
    }
    if {[dict size $arrivals]} {
        set first [lindex [dict values $arrivals] 0]
        foreach key {level mode netlist parasitics} {
            if {[dict get $first $key] ne [dict get $measured $key]} {
                fail "$file differs from the other arrival files in $key"
            }
        }
    }
    dict set arrivals $corner $measured
}
set first [lindex [dict values $arrivals] 0]
set level [dict get $first level]
set mode [dict get $first mode]
set corners [dict keys $arrivals]

# The delay value with the arrival added for inputs, taken off for outputs
# The timer takes the reference register's late arrival for setup and its
# early arrival for hold, on both sides of the block.
proc shifted {command side value clock} {
    set edge [expr {$side eq "max" ? "late" : "early"}]
    set sign [expr {$command eq "set_input_delay" ? "+" : "-"}]
    dict set ::used $clock $edge 1
    set name \$${clock}_$edge
    if {$value eq "0"} {
        return [expr {$sign eq "+" ? $name : "\[expr {-$name}\]"}]
    }
    return "\[expr {$value $sign $name}\]"
}

# Copy one SDC file, inlining the project's own sourced files
# Lines that set a budget's clock from the helper are kept apart, so that
# the arrivals can be written where the helper was sourced.
proc copy_sdc {path} {
    global helper_vars sources
    lappend sources $path
    set lines {}
    foreach line [split [string trimright [read_text $path] \n] \n] {
        if {[regexp {^\s*source\s+(\S+)\s*$} $line -> sourced]} {
            if {[string match /opt/signoff/* $sourced]} {
                lappend lines "@ARRIVALS@"
            } elseif {[string match constraints/*.sdc $sourced]} {
                lappend lines {*}[copy_sdc $sourced]
            } else {
                fail "$path sources $sourced, which the hand-off cannot carry"
            }
            continue
        }
        if {[regexp {^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> indent name clock]} {
            dict set helper_vars $name $clock
            lappend lines "${indent}set $name {-clock $clock}"
            continue
        }
        set pattern {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)\s+(.*)$}
        if {[regexp $pattern $line -> indent command name side value rest]
                && [dict exists $helper_vars $name]} {
            set clock [dict get $helper_vars $name]
            lappend lines "${indent}$command {*}\$$name -$side [shifted $command $side $value $clock] $rest"
            continue
        }
        foreach name [dict keys $helper_vars] {
            if {[string first "\$$name" $line] >= 0} {
                fail "$path uses \$$name in a way that the hand-off cannot resolve: $line"
            }
        }
        if {[regexp {at_mean_arrival|mean_clock_arrival|clock_tree_built|/opt/signoff} $line]} {
            fail "$path needs the sign-off helper here: $line"
        }
        lappend lines $line
    }
    return $lines
}

# Copy the mode
set helper_vars [dict create]
set sources {}
set used [dict create]
set lines [copy_sdc $mode_sdc]
set marks [lsearch -all -exact $lines "@ARRIVALS@"]
if {[llength $marks] != 1} {
    fail "$mode_sdc sources the sign-off helper [llength $marks] times, not once"
}
if {![dict size $used]} {
    fail "no port budget of $mode_sdc counts from the mean clock arrival"
}

# Write the arrivals of every corner where the helper was, and pick those of
# the corner that the session times
set file_name [file tail $out_file]
set block {}
lappend block "# Clock arrivals in ps at the register nearest the mean arrival, measured on"
lappend block "# [dict get $first netlist] with [dict get $first parasitics] and propagated clocks."
lappend block "# Input delays add the arrival and output delays take it off, late for the"
lappend block "# -max delays and early for the -min delays, so that they give the slack of"
lappend block "# the sign-off constraints at each corner."
dict for {corner measured} $arrivals {
    set values {}
    foreach clock [lsort [dict keys $used]] {
        if {![dict exists $measured clocks $clock]} {
            fail "no arrival of $clock at $corner"
        }
        lappend block "# $clock at $corner: [dict get $measured clocks $clock pin]"
        set times {}
        foreach edge {late early} {
            lappend times $edge [format %.3f [dict get $measured clocks $clock $edge]]
        }
        lappend values $clock $times
    }
    lappend block "set clock_arrivals($corner) [list $values]"
}
lappend block ""
lappend block "# Take the arrivals of the corner that you time, which you must set in"
lappend block "# timing_corner ([join $corners {, }]) before this file is read"
lappend block "if {!\[info exists ::timing_corner\] || !\[info exists clock_arrivals(\[string toupper \$::timing_corner\])\]} {"
lappend block "    error \"$file_name: set timing_corner to one of [join $corners {, }] before reading it\""
lappend block "}"
lappend block "set arrivals \$clock_arrivals(\[string toupper \$::timing_corner\])"
foreach clock [lsort [dict keys $used]] {
    foreach edge {late early} {
        if {[dict exists $used $clock $edge]} {
            lappend block "set ${clock}_$edge \[dict get \$arrivals $clock $edge\]"
        }
    }
}
set lines [lreplace $lines [lindex $marks 0] [lindex $marks 0] {*}$block]

# Write the file
set header "# Generated by $script from [join $sources {, }], with the clock\n"
append header "# arrivals of [dict get $first netlist] at [join $corners {, }] ($level, $mode mode)"
file mkdir [file dirname $out_file]
set channel [open $out_file.new w]
puts $channel $header
puts $channel [join $lines \n]
close $channel
file rename -force $out_file.new $out_file
puts "handoff_sdc: wrote $out_file from [join $sources {, }], with the arrivals at [join $corners {, }]"
