# ECO 1 route on the tile

source flow/eq_tile/settings.tcl
source eco/eco1/wiring.tcl
set ::clock_tree_built 1
set build_dir $::env(ECO_BUILD)
open_stage 15_eco1_cells $timing_corners
set block [ord::get_db_block]

# Find the ECO's cells and the nets they touch
set eco_cells {}
set touched {}
foreach inst [$block getInsts] {
    if {![string match eco1_clamp_* [$inst getName]]} continue
    lappend eco_cells $inst
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend touched $net
        }
    }
}
set touched [lsort -unique $touched]
if {[llength $eco_cells] == 0} {
    error "eco1: no ECO cells in the database"
}
puts "eco1: [llength $eco_cells] ECO cells touch [llength $touched] nets"
set upper_before [upper_wiring]

# Route the touched nets
# The old bit-0 wires were cut back from the flops, so the router extends
# what is left of every old wire and routes the new nets.
set reports $build_dir/reports
file mkdir $reports
detailed_route -output_drc $reports/eco1_drc.rpt -verbose 1

# Check the wires after the route
# The new nets lie wholly on the ECO's layers. An old net may keep its own
# wiring above them, which must then be unchanged.
foreach net $touched {
    set layers [wire_layers $net]
    if {[llength $layers] == 0} {
        error "eco1: [$net getName] is not routed"
    }
    if {[string match eco1_* [$net getName]]} {
        foreach layer $layers {
            if {$layer ni $eco_layers} {
                error "eco1: the new net [$net getName] is routed on $layer"
            }
        }
    }
    puts "eco1: [$net getName] routed on [join $layers {, }]"
}
set changed [upper_changes $upper_before [upper_wiring]]
if {[llength $changed]} {
    error "eco1: the route changed the wiring of [llength $changed] nets above M4: [lrange $changed 0 9]"
}
puts "eco1: the wiring above M4 is unchanged"

save_stage 15_eco
