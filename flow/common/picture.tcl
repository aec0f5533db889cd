# Layout picture

source flow/common/platform.tcl

# Read the views and the layout
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
if {[info exists ::env(PICTURE_MACRO_LEF)]} {
    read_lef $::env(PICTURE_MACRO_LEF)
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set design [$block getName]
set dbu [$block getDbUnitsPerMicron]

# Units of each level by instance name, first match first
# The database keeps the backslash that escapes a bracket in a name.
# The numbers are the viewer's eight highlight groups, whose colours are
# fixed. Group 7 holds the clock tree and the buffers added in layout, the
# block's scan repeaters among them.
set colour_names {green yellow cyan magenta red "dark green" purple blue}
set colours {#00ff00 #ffff00 #00ffff #ff00ff #ff0000 #008000 #800080 #0000ff}
set unit_rules [dict create \
    eq_tile {
        {^u_input\.} 0 tile_input
        {^u_fir\.} 1 fir_butterfly
        {^u_error\.} 2 error_unit
        {^u_taps\.} 3 tap_bank
        {^u_delay\.} 4 delay_line
        {^u_config\.} 5 tile_config
        {^(sym_data|valid_pipe|u_symbol_gate)} 6 "symbol register"
    } \
    eq_top {
        {^u_ahb_slave\.} 0 "AHB-Lite slave"
        {reset_sync\.} 3 "reset synchronizers"
        {^u_cfg_crossing\.} 1 "register crossing"
        {^u_global_config\.} 2 "common registers"
        {^(gen_link|gen_reply_group)\\?\[} 4 "tile links and reply groups"
        {^u_sample_port\.} 5 "sample port"
        {^u_symbol_port\.} 6 "symbol port"
        {^scan_repeater_} 7 ""
    }]
if {![dict exists $unit_rules $design]} {
    error "picture: no units are known for $design"
}
set rules [dict get $unit_rules $design]
set buffer_group 7
set buffer_legend "clock tree, layout buffers"

# Tell buffers and inverters from logic by the kit's cell names
proc is_buffer {master} {
    regexp {^(BUF|INV|HB)} [$master getName]
}

# Tell a buffer that drives a clock net
proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# Sort the cells that carry a name of their own
# Repair tags its buffers as timing cells, and the clock buffers are found by
# their nets. Synthesis names only registers and clock gates after their
# module, so the flat logic cells are left for the walk below.
set group_of [dict create]
set unnamed {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    set name [$inst getName]
    if {[is_buffer $master] && ([$inst getSourceType] eq "TIMING" || [drives_clock $inst])} {
        dict set group_of $name $buffer_group
        continue
    }
    set group ""
    foreach {pattern number legend} $rules {
        if {[regexp $pattern $name]} {
            set group $number
            break
        }
    }
    if {$group eq ""} {
        lappend unnamed $inst
    } else {
        dict set group_of $name $group
    }
}
puts "picture: $design, [dict size $group_of] cells sorted by name or as buffers, [llength $unnamed] left to the walk"

# Find the driver of every signal net once
set driver_of [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set driver_of [$net getName] [$iterm getInst]
            break
        }
    }
}

# Give each flat cell the unit of the nearest register that it feeds, then
# of the nearest that feeds it. Buffers pass the walk on unchanged.
proc walk {frontier direction} {
    global group_of buffer_group driver_of
    set visited [dict create]
    while {[llength $frontier]} {
        set next {}
        foreach {inst group} $frontier {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
                if {$direction eq "back"} {
                    if {![$iterm isInputSignal] || ![dict exists $driver_of [$net getName]]} continue
                    set neighbours [list [dict get $driver_of [$net getName]]]
                } else {
                    if {![$iterm isOutputSignal]} continue
                    set neighbours {}
                    foreach load [$net getITerms] {
                        if {[$load isInputSignal]} {
                            lappend neighbours [$load getInst]
                        }
                    }
                }
                foreach neighbour $neighbours {
                    set name [$neighbour getName]
                    if {[dict exists $visited $name] || [[$neighbour getMaster] isBlock]} continue
                    dict set visited $name 1
                    if {![dict exists $group_of $name]} {
                        dict set group_of $name $group
                        lappend next $neighbour $group
                    } elseif {[dict get $group_of $name] == $buffer_group} {
                        lappend next $neighbour $group
                    }
                }
            }
        }
        set frontier $next
    }
}

# Cells that belong to a unit, with their group
proc unit_cells {} {
    global block group_of buffer_group
    set cells {}
    dict for {name group} $group_of {
        if {$group != $buffer_group} {
            lappend cells [$block findInst $name] $group
        }
    }
    return $cells
}

# Walk back from the named cells, then forward from all that have a unit
walk [unit_cells] back
walk [unit_cells] forward

# Count the cells of each unit
set counts [lrepeat 8 0]
dict for {name group} $group_of {
    lset counts $group [expr {[lindex $counts $group] + 1}]
}
set legend {}
foreach {pattern number text} $rules {
    if {$number != $buffer_group} {
        lappend legend $number $text
    }
}
lappend legend $buffer_group $buffer_legend
foreach {number text} $legend {
    puts [format "picture: %-38s %-10s %6d cells" $text [lindex $colour_names $number] [lindex $counts $number]]
}
set unsorted 0
foreach inst $unnamed {
    if {![dict exists $group_of [$inst getName]]} {
        incr unsorted
    }
}
puts "picture: $unsorted logic cells reach no unit and stay grey"

# Leave room for the legend beside a tall die and below a wide one
# Text keeps its size in pixels, so the legend is laid out in pixels too.
set width [expr {int($::env(PICTURE_WIDTH))}]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set line_pixels 18
set title [format "%s, %.2f x %.2f um" $design $die_width $die_height]
if {$die_height > $die_width} {
    set legend_pixels 260
    set scale [expr {$die_width / ($width - $legend_pixels - 2 * $line_pixels)}]
    set margin [expr {$line_pixels * $scale}]
    set area [list [expr {$die_x0 - $margin}] [expr {$die_y0 - $margin}] \
        [expr {$die_x0 + ($width - $line_pixels) * $scale}] [expr {$die_y1 + $margin}]]
    set legend_places {}
    set x [expr {$die_x1 + 2 * $margin}]
    for {set line 0} {$line <= [llength $legend] / 2} {incr line} {
        lappend legend_places $x [expr {$die_y1 - $line * $margin}]
    }
} else {
    set rows [expr {([llength $legend] / 2 + 1) / 2}]
    set scale [expr {$die_width / ($width - 2 * $line_pixels)}]
    set margin [expr {$line_pixels * $scale}]
    set area [list [expr {$die_x0 - $margin}] [expr {$die_y0 - ($rows + 2.5) * $margin}] \
        [expr {$die_x1 + $margin}] [expr {$die_y1 + 2 * $margin}]]
    set legend_places [list $die_x0 [expr {$die_y1 + $margin}]]
    for {set index 0} {$index < [llength $legend] / 2} {incr index} {
        lappend legend_places [expr {$die_x0 + ($index / $rows) * $die_width / 2}] \
            [expr {$die_y0 - (1.5 + $index % $rows) * $margin}]
    }
}

# Draw the cells by unit over the outlines, without wires or supplies
# Highlights need the viewer, so it runs hidden for this part alone and
# returns, and an error in it still ends the run.
set picture $::env(PICTURE_PNG)
gui::show {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Shape Types/Special Routing/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Blockages/*" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    dict for {name group} $group_of {
        gui::highlight_inst $name $group
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            add_label -position [list $x $y] -color white [$inst getName]
        }
    }
    add_label -position [lrange $legend_places 0 1] -anchor "left center" -color white $title
    foreach {number text} $legend {x y} [lrange $legend_places 2 end] {
        add_label -position [list $x $y] -anchor "left center" -color [lindex $colours $number] $text
    }
    save_image -area $area -width $width $picture
} false
puts "picture: wrote $picture"
