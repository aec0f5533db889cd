# Clock arrivals behind the port budgets

# Arrivals of each clock at the register that the constraints chose as the
# mean, as a dictionary of the pin and its early and late arrival in ps.
# Every clock of the constraints rises at time 0, so an arrival is also the
# clock's latency.
proc measure_arrivals {} {
    set clocks [dict create]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set words [at_mean_arrival $name]
        set at [lsearch -exact $words -reference_pin]
        if {$at < 0} {
            error "handoff_arrival: $name has no register at its mean arrival ($words); is its tree built?"
        }
        set pin [lindex $words [expr {$at + 1}]]
        set pin_name [get_full_name $pin]
        with_output_to_variable text [list report_arrival -digits 6 $pin]
        set head "($name ^) r "
        set start [string first $head $text]
        if {$start < 0
                || [scan [string range $text [expr {$start + [string length $head]}] end] %f:%f early late] != 2} {
            error "handoff_arrival: no rising arrival of $name at $pin_name in: $text"
        }
        dict set clocks $name [dict create pin $pin_name early [format %.6f $early] late [format %.6f $late]]
        puts [format "handoff_arrival: %s at %s: early %.3f ps, late %.3f ps" $name $pin_name $early $late]
    }
    return $clocks
}

# Write the arrivals with what they were measured on
proc write_arrivals {path level mode corner netlist parasitics clocks} {
    file mkdir [file dirname $path]
    set channel [open $path w]
    puts $channel [list level $level mode $mode corner $corner netlist $netlist parasitics $parasitics \
        clocks $clocks]
    close $channel
    puts "handoff_arrival: wrote $path"
}
