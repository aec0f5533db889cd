# Opening and saving flow stages

# Read the libraries of the given corners, a saved stage and the flow's
# constraints. Several corners each get a timing corner of their own name.
# Once ::clock_tree_built is set, the constraints take the tree's arrivals
# and the clocks are propagated.
proc open_stage {name {corners SS}} {
    global build_dir flavours flow_sdc
    if {[llength $corners] > 1} {
        define_corners {*}$corners
        foreach corner $corners {
            foreach lib [corner_libs $corner $flavours] {
                read_liberty -corner $corner $lib
            }
        }
    } else {
        foreach lib [corner_libs $corners $flavours] {
            read_liberty $lib
        }
    }
    set ::stage_corners $corners
    set_dont_use $::dont_use
    puts "stage: reading $build_dir/$name.odb"
    read_db $build_dir/$name.odb
    read_sdc $flow_sdc
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    set_wire_estimates
}

# Options of a step that only the installed tools take, from the hook
proc step_options {step} {
    if {[info exists ::step_options($step)]} {
        return $::step_options($step)
    }
    return {}
}

# Settings that only the installed tools take, which the hook gives a step
# to make before it runs
proc step_settings {step} {
    if {[info exists ::step_settings($step)]} {
        foreach command $::step_settings($step) {
            {*}$command
        }
    }
}

# Report the worst setup and hold slack at each corner, then the TNS
# The worst slack is taken over all path groups and endpoints, since a path
# search returns its paths by group and not by slack.
proc report_corner_slacks {label corners} {
    foreach corner $corners {
        foreach {kind check} {max setup min hold} {
            set scene {}
            if {[llength $corners] > 1} {
                set scene [list -corner $corner]
            }
            set slack [worst_slack -$kind {*}$scene]
            set text [expr {abs($slack) > 1e29 ? "none" : [format %.1f $slack]}]
            puts [format "timing: %s: %s %s WNS %s" $label $corner $check $text]
        }
    }
    report_tns
}

# Wire values of the kit, and the tool's own estimate settings
proc set_wire_estimates {} {
    source $::platform_dir/setRC.tcl
    if {[info exists ::env(PNR_HOOK)]} {
        source $::env(PNR_HOOK)
    }
}

# Write the database, and a DEF and a netlist for other tools
proc save_stage {name} {
    global build_dir
    report_cells $name
    write_db $build_dir/$name.odb
    write_def $build_dir/$name.def
    write_verilog -remove_cells [physical_masters] $build_dir/$name.v
    puts "stage: wrote $build_dir/$name.odb"
}

# Masters without logic: taps, end caps and fill
proc physical_masters {} {
    set names {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
                lappend names [$master getName]
            }
        }
    }
    return $names
}

# Area in um2 of the instances of the given masters, or of the others
proc master_area {masters {others 0}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {([$master getName] in $masters) == $others} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $area
}

# Cell area in um2, taps and fill aside
proc cell_area {} {
    return [master_area [physical_masters] 1]
}

# Count the cells and their SLVT share, and the utilization
proc report_cells {name} {
    set block [ord::get_db_block]
    set physical [physical_masters]
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in $physical} continue
        incr cells
        if {[string match *_ASAP7_75t_SL $master]} {
            incr slvt
        }
    }
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set area [cell_area]
    set taps [master_area $physical]
    puts [format "cells: %s: %d cells, %d SLVT (%.1f%%), %.1f um2, utilization %.1f%% (%.1f%% with taps and fill)" \
        $name $cells $slvt [expr {$cells ? 100.0 * $slvt / $cells : 0}] $area \
        [expr {100 * $area / $core_area}] [expr {100 * ($area + $taps) / $core_area}]]
}
