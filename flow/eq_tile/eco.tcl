# Timing ECO on the routed tile

source flow/eq_tile/settings.tcl
source flow/common/extraction.tcl
set ::clock_tree_built 1
open_stage 14_route $timing_corners

# Time the routed tile on extracted wires
extract_wires $build_dir/14_route.def $build_dir/15_eco_start.spef
report_corner_slacks eco_start $timing_corners

# Note each cell's master, to tell the cells that the repair leaves alone
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair on the extracted wires, without moving cells that stand
global_route -start_incremental
repair_timing -setup -setup_margin 0 {*}[step_options eco_repair]
repair_timing -hold -hold_margin $eco_hold_margin {*}[step_options eco_repair]

# Take hold buffers off the scan inputs where hold at FF keeps its floor
# Each scan input's path at FF is read from its report: the hold buffers
# (hold*) nearest the first flop go, as long as their delays together stay
# within the hold slack less the floor.
proc trim_scan_input_hold {} {
    global scan_chains scan_hold_floor
    set removed {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set port [get_ports "scan_in\[$chain\]"]
        set path [lindex [find_timing_paths -from $port -path_delay min -scenes FF] 0]
        if {$path eq ""} {
            error "eco: no hold path from scan_in\[$chain\] at FF"
        }
        set slack [get_property $path slack]
        with_output_to_variable text {report_checks -from $port -path_delay min -scenes FF -format full}
        set buffers {}
        set ends_at_si 0
        foreach line [split $text \n] {
            if {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+[v^]\s+(\S+)/(\S+)\s+\((\S+)\)\s*$} $line -> delay inst pin master]} {
                if {[string match hold* $inst] && $pin eq "Y"} {
                    lappend buffers [list $inst $delay]
                }
                if {$pin eq "SI"} {
                    set ends_at_si 1
                }
            }
        }
        if {!$ends_at_si} {
            error "eco: the hold path from scan_in\[$chain\] does not end on a flop's SI"
        }
        set spare [expr {$slack - $scan_hold_floor}]
        set taken {}
        foreach pair [lreverse $buffers] {
            lassign $pair inst delay
            if {$delay > $spare} break
            set spare [expr {$spare - $delay}]
            lappend taken $inst
        }
        puts [format "eco: scan_in\[%d\]: hold %.1f ps at FF, %d hold buffers, %d taken off: %s" \
            $chain $slack [llength $buffers] [llength $taken] $taken]
        lappend removed {*}$taken
    }
    if {[llength $removed]} {
        remove_buffers {*}$removed
    }
    return $removed
}
if {$trim_scan_hold} {
    trim_scan_input_hold
}

# Legalize only the new and resized cells
set locked {}
set changed 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        incr changed
        continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
puts "eco: $changed new or resized cells to legalize"
detailed_placement
check_placement -verbose
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Route the touched nets again
set reports $build_dir/reports
file mkdir $reports
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1

save_stage 15_eco

# Time the repaired tile on extracted wires
# The stage is saved first, because extraction drops the router's patches.
extract_wires $build_dir/15_eco.def $build_dir/15_eco.spef
report_corner_slacks eco $timing_corners
report_checks -path_delay min -scenes FF -group_path_count 10 -format full_clock_expanded > $reports/eco_hold.txt
