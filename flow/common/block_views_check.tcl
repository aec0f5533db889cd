# Block timing views against flat timing

source flow/common/handoff_arrival.tcl

# Sampled ports, by clock and group
set sample_ports {
    clk samples {samp_data[0] samp_data[383] samp_data[767] samp_valid samp_frame}
    clk symbols {sym_data[0] sym_data[255] sym_data[511] sym_valid}
    hclk ahb_in {hsel haddr[0] haddr[15] htrans[1] hwrite hwdata[0] hwdata[31] hready hresetn}
    hclk ahb_out {hrdata[0] hrdata[31] hreadyout hresp}
}

# Largest difference allowed, as a share of the port's clock period
set allowed_share 0.02

# Step, corner and output of the session
set step $::env(VIEWS_CHECK_STEP)
set corner [string toupper $::env(VIEWS_CHECK_CORNER)]
set figures_file $::env(VIEWS_CHECK_FIGURES)

# Setup and hold slack of every sampled port
proc port_slacks {} {
    global sample_ports
    set slacks [dict create]
    foreach {clock group ports} $sample_ports {
        foreach name $ports {
            set port [get_ports -quiet $name]
            if {$port eq ""} {
                error "block_views_check: no port $name"
            }
            dict set slacks $name [dict create clock $clock group $group \
                setup [get_property $port slack_max] hold [get_property $port slack_min]]
        }
    }
    return $slacks
}

proc write_figures {path figures} {
    set channel [open $path w]
    puts $channel $figures
    close $channel
    puts "block_views_check: wrote $path"
}

# Flat timing with the project's constraints, which measures the clock
# arrivals behind the budgets
# The parasitics are read again after the constraints, whose port loads are
# otherwise timed without them.
if {$step eq "arrivals"} {
    set flat_mode func
    set flat_corner $corner
    set flat_load_only 1
    source flow/common/flat_timing.tcl
    read_spef $::env(FLAT_TOP_SPEF)
    foreach tile $tiles {
        read_spef -path $tile $::env(FLAT_TILE_SPEF)
    }
    write_arrivals $::env(VIEWS_CHECK_ARRIVALS) eq_top func $corner \
        "$::env(FLAT_TOP_NETLIST) and $::env(FLAT_TILE_NETLIST)" \
        "$::env(FLAT_TOP_SPEF) and $::env(FLAT_TILE_SPEF)" [measure_arrivals]
    write_figures $figures_file [port_slacks]
    exit
}

# Flat timing with the numbers of those arrivals in place of the reference
# register, as the view is timed
# A reference register also earns its common clock path back at each output,
# and the timer takes its early arrival for setup and its late one for hold
# there, which no view can carry.
source flow/common/platform.tcl
foreach lib [corner_libs $corner $flavours] {
    read_liberty $lib
}
if {$step eq "flat"} {
    read_verilog $::env(FLAT_TILE_NETLIST)
    read_verilog $::env(FLAT_TOP_NETLIST)
    link_design eq_top
    read_sdc $::env(VIEWS_CHECK_SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(FLAT_TOP_SPEF)
    foreach cell [get_cells -filter "ref_name == eq_tile" *] {
        read_spef -path [get_full_name $cell] $::env(FLAT_TILE_SPEF)
    }
    write_figures $figures_file [port_slacks]
    exit
}

if {$step ne "views"} {
    error "block_views_check: VIEWS_CHECK_STEP is $step, not arrivals, flat or views"
}

# Wrap the block's timing view in a netlist with the block's own ports
set block_netlist $::env(VIEWS_CHECK_NETLIST)
set channel [open $block_netlist]
set text [read $channel]
close $channel
set start [string first "module eq_top" $text]
set end [string first "endmodule" $text $start]
if {$start < 0 || $end < 0} {
    error "block_views_check: no module eq_top in $block_netlist"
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
    error "block_views_check: found no ports of eq_top in $block_netlist"
}
set wrapper_file [file rootname $figures_file]_wrapper.v
set channel [open $wrapper_file w]
puts $channel "module eq_top_wrapper ([join $names {, }]);"
puts $channel [join $declarations \n]
puts $channel "    eq_top u_block ([join $connections {, }]);"
puts $channel "endmodule"
close $channel
puts "block_views_check: wrapped eq_top in $wrapper_file with [llength $connections] ports"

# Time the wrapper on the view of the corner, with the same constraints
read_liberty $::env(VIEWS_CHECK_LIB)
read_verilog $wrapper_file
link_design eq_top_wrapper
# The view holds the block's clock tree delays, which the timer adds only to
# a propagated clock.
read_sdc $::env(VIEWS_CHECK_SDC)
set_propagated_clock [all_clocks]
set slacks [port_slacks]
write_figures $figures_file $slacks

# Compare with the flat run, and show the flat run with the project's own
# constraints beside it
proc read_figures {path} {
    set channel [open $path]
    set figures [read $channel]
    close $channel
    return $figures
}
set flat [read_figures $::env(VIEWS_CHECK_FLAT)]
set project [read_figures $::env(VIEWS_CHECK_PROJECT)]
set table [open $::env(VIEWS_CHECK_TABLE) w]
puts $table [format "%-14s %-5s %-3s %-6s %9s %9s %9s %6s %-7s %9s" Port Clock At Check Flat View View-flat Limit Verdict Project]
set misses 0
foreach {name values} $slacks {
    set clock [dict get $values clock]
    set limit [expr {$allowed_share * [get_property [get_clocks $clock] period]}]
    foreach check {setup hold} {
        set view [dict get $values $check]
        set reference [dict get $flat $name $check]
        set difference [expr {$view - $reference}]
        set verdict ok
        if {abs($difference) > $limit} {
            set verdict MISS
            incr misses
        }
        puts $table [format "%-14s %-5s %-3s %-6s %9.1f %9.1f %+9.1f %6.1f %-7s %9.1f" $name $clock $corner $check \
            $reference $view $difference $limit $verdict [dict get $project $name $check]]
    }
}
close $table
puts "block_views_check: wrote $::env(VIEWS_CHECK_TABLE)"
if {$misses} {
    puts "block_views_check: FAIL $misses slacks differ from flat timing by more than [expr {100 * $allowed_share}]% of the period at $corner"
    exit 1
}
puts "block_views_check: PASS at $corner"
