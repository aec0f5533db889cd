# Endpoint slacks on one set of parasitics

source flow/common/platform.tcl
source flow/common/stage.tcl

# Level, corner and inputs
set level $::env(CORRELATION_LEVEL)
set corner [string toupper $::env(CORRELATION_CORNER)]
set spef $::env(CORRELATION_SPEF)
set report $::env(CORRELATION_REPORT)
set database build/[grade_level $level]/final.odb
foreach file [list $database $spef] {
    if {![file exists $file]} {
        error "correlation: no file $file"
    }
}
if {$corner ni {SS FF}} {
    error "correlation: corner $corner is neither SS nor FF"
}
set kind [expr {$corner eq "SS" ? "max" : "min"}]

# Read the corner's cells, the routed layout and the parasitics, then the
# functional constraints with the tree built, in the order of sign-off
foreach lib [corner_libs $corner $flavours] {
    read_liberty $lib
}
if {$level eq "eq_top"} {
    read_liberty $::env(EQ_TILE_VIEWS)/eq_tile_[string tolower $corner].lib
}
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]

# Write the slack of every timed endpoint
set ends [concat [all_registers -data_pins] [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == eq_tile" *] -filter "direction == input"] [all_outputs]]
set out [open $report w]
puts $out "# endpoint slack_ps, $kind paths at $corner, parasitics $spef"
set timed 0
foreach end $ends {
    set slack [get_property $end slack_$kind]
    if {$slack eq "" || abs($slack) > 1e29} continue
    puts $out [format "%s %.2f" [get_full_name $end] $slack]
    incr timed
}
close $out
if {$timed == 0} {
    error "correlation: no endpoint was timed"
}
puts [format "correlation: %s %s %s: %d endpoints timed, worst %.2f ps, written to %s" \
    $level $corner $kind $timed [worst_slack -$kind] $report]
