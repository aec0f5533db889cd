# Power estimate of a stage

# Open the stage at TT
# ESTIMATE_LEVEL names the level (eq_tile or eq_top), ESTIMATE_STAGE the
# stage, ESTIMATE_ACTIVITY the pin activities of a workload run on a layout
# of the same netlist, and ESTIMATE_TABLE the table to write.
set level $::env(ESTIMATE_LEVEL)
source flow/$level/settings.tcl
if {$level eq "eq_top"} {
    read_liberty [tile_lib TT]
}
set ::clock_tree_built 1
open_stage $::env(ESTIMATE_STAGE) TT
set_wire_rc -clock -layer $clock_wire_layer
if {[string match *route* $::env(ESTIMATE_STAGE)]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# Read the workload's activities, by pin and port name
set activity [dict create]
set file [open $::env(ESTIMATE_ACTIVITY)]
set lines 0
while {[gets $file line] >= 0} {
    if {[regexp {^set "[^(]+\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
        dict set activity [string map {\\ {}} $name] [list $density $duty]
        incr lines
    }
}
close $file
if {$lines == 0} {
    error "power_estimate: $::env(ESTIMATE_ACTIVITY) gives no activity"
}
puts "power_estimate: $lines activities read"

# Find the cells of the clock network, and the gate or port above each
set block [ord::get_db_block]
set clock_source [dict create]
proc clock_cells_below {net source} {
    global clock_source
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            dict set clock_source [$inst getName] $source
            set output [$inst findITerm GCLK]
            set below [string map {\\ {}} [$inst getName]].GCLK
            if {[$output getNet] ne "NULL"} {
                clock_cells_below [$output getNet] $below
            }
        } elseif {[regexp {^(BUF|INV|HB)} $master] && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "A"} {
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
                dict set clock_source [$inst getName] $source
                clock_cells_below [$output getNet] $source
            }
        }
    }
}
foreach clock {clk hclk} {
    set port [$block findBTerm $clock]
    if {$port ne "NULL"} {
        clock_cells_below [$port getNet] $clock
    }
}
puts "power_estimate: [dict size $clock_source] cells in the clock network"

# Give every pin its activity
# Pins of the clock network take that of the gate or port above them, since
# a new tree's cells may reuse names of the measured one; the rest take the
# measured activity of their own name where there is one. Activities are
# given per clock period, pins of equal values together.
set period_s [expr {[get_property [get_clocks clk] period] * 1e-12}]
set groups [dict create]
foreach pin [get_pins -hierarchical *] {
    set inst [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]
    set name [string map {\\ {} / .} [get_full_name $pin]]
    set key $name
    if {[dict exists $clock_source $inst]} {
        set port [lindex [split $name .] end]
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {([string match ICG* $cell] && $port eq "CLK") || (![string match ICG* $cell] && $port in {A Y})} {
            set key [dict get $clock_source $inst]
        }
    }
    if {[dict exists $activity $key]} {
        dict lappend groups [dict get $activity $key] $pin
    }
}
set given 0
dict for {value pins} $groups {
    lassign $value density duty
    set_power_activity -pins $pins -activity [expr {$density * $period_s}] -duty $duty
    incr given [llength $pins]
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[dict exists $activity $name]} {
        lassign [dict get $activity $name] density duty
        set_power_activity -input_ports $port -activity [expr {$density * $period_s}] -duty $duty
    }
}
puts "power_estimate: $given pins take a measured activity"

# Write each cell's power
set table [open $::env(ESTIMATE_TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells *] {
    set power [sta::instance_power $inst [sta::cmd_scene]]
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$power] \t]
}
close $table
report_power
puts "power_estimate: wrote $::env(ESTIMATE_TABLE)"
