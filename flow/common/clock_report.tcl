# Clock arrival at the registers of the block

# Load the block flat in functional mode at the given corner
set flat_mode func
set flat_corner $::env(CLOCK_CORNER)
set flat_load_only 1
source flow/common/flat_timing.tcl

# Hold the report to the released layouts
if {$flat_clocks ne "propagated"} {
    error "clock_report: clocks are $flat_clocks, and the report needs them propagated"
}
foreach key {tile_spef top_spef} {
    if {[string match *.estimated.spef [dict get $flat_inputs $key]]} {
        error "clock_report: [dict get $flat_inputs $key] is estimated, and the report needs extracted parasitics"
    }
}

# Summarize the late and early arrival of the rising edge at a set of clock pins
proc arrival_line {label pins} {
    if {![llength $pins]} {
        error "clock_report: no register of $label"
    }
    set late {}
    set early {}
    set untimed {}
    foreach pin $pins {
        set max [get_property $pin arrival_max_rise]
        set min [get_property $pin arrival_min_rise]
        if {![string is double -strict $max] || ![string is double -strict $min] || abs($max) > 1e20} {
            lappend untimed [get_full_name $pin]
            continue
        }
        lappend late $max
        lappend early $min
    }
    if {[llength $untimed]} {
        error "clock_report: [llength $untimed] clock pins of $label without an arrival, such as [lrange $untimed 0 2]"
    }
    set late [lsort -real $late]
    set early [lsort -real $early]
    set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
    return [format "%-28s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $label [llength $pins] \
        [lindex $early 0] [lindex $late 0] $mean [lindex $late end] [expr {[lindex $late end] - [lindex $late 0]}]]
}

# Report each clock, at the registers of the top and of the tiles
set out [open $::env(CLOCK_REPORT) w]
puts $out "Clock arrival at the registers of eq_top, $flat_corner corner, functional mode"
puts $out ""
puts $out "Propagated clocks on extracted parasitics, with the constraints' 5% derates."
puts $out "Early is the least early arrival, late the least, mean and greatest late"
puts $out "arrival, and skew the spread of the late arrivals, in ps from the clock port."
puts $out ""
puts $out [format "%-28s %6s %8s %8s %8s %8s %8s" Registers Count Early Late Mean Latest Skew]
foreach clock {clk hclk} {
    set pins [get_pins -of_objects [all_registers -clock $clock -cells] -filter "is_clock == 1"]
    set top_pins {}
    set tile_pins {}
    foreach pin $pins {
        if {[regexp {^u_tile_\d+/} [get_full_name $pin]]} {
            lappend tile_pins $pin
        } else {
            lappend top_pins $pin
        }
    }
    puts $out [arrival_line "$clock, all" $pins]
    puts $out [arrival_line "$clock, top" $top_pins]
    if {[llength $tile_pins]} {
        puts $out [arrival_line "$clock, 16 tiles" $tile_pins]
    }
}
close $out
puts "clock_report: wrote $::env(CLOCK_REPORT)"
