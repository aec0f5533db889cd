# ECO 1 close-up of the tile

source flow/common/platform.tcl

# Read the views and the layout
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the clamp cells and the error flops
set clamps {}
set flops {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match eco1_clamp_* $name]} {
        lappend clamps $inst
    } elseif {[regexp {^u_error\.error\\\[\d+\\\]} $name]} {
        lappend flops $inst
    }
}
if {[llength $clamps] != 8 || [llength $flops] != 16} {
    error "picture: found [llength $clamps] clamp cells and [llength $flops] error flops, expected 8 and 16"
}

# Nets of the clamps
set nets {}
foreach inst $clamps {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend nets $net
        }
    }
}
set nets [lsort -unique $nets]

# Frame the clamps and the bit-0 flops with a margin
set x0 1e9
set y0 1e9
set x1 -1e9
set y1 -1e9
foreach inst [concat $clamps $flops] {
    if {$inst in $flops && ![regexp {^u_error\.error\\\[(0|4|8|12)\\\]} [$inst getName]]} continue
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin] / double($dbu))}]
    set y0 [expr {min($y0, [$box yMin] / double($dbu))}]
    set x1 [expr {max($x1, [$box xMax] / double($dbu))}]
    set y1 [expr {max($y1, [$box yMax] / double($dbu))}]
}
set margin 1.5
set area [list [expr {$x0 - $margin}] [expr {$y0 - 3 * $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
puts [format "picture: %d clamp cells and %d error flops in (%.2f, %.2f) to (%.2f, %.2f) um" \
    [llength $clamps] [llength $flops] $x0 $y0 $x1 $y1]

# Draw the cells, clamps red and error flops yellow, and the wires of the
# clamps' nets in cyan
set picture $::env(PICTURE_PNG)
gui::show {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Shape Types/Special Routing/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Blockages/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    foreach inst $clamps {
        gui::highlight_inst [$inst getName] 4
    }
    foreach inst $flops {
        gui::highlight_inst [$inst getName] 1
    }
    foreach net $nets {
        gui::highlight_net [$net getName] 2
    }
    set legend_y [expr {$y0 - 1.5 * $margin}]
    add_label -position [list $x0 $legend_y] -anchor "left center" -color white "eq_tile_eco1, saturate stage"
    add_label -position [list [expr {$x0 + 0.45 * ($x1 - $x0)}] $legend_y] -anchor "left center" -color #ff0000 "ECO 1 clamp cells"
    add_label -position [list [expr {$x0 + 0.7 * ($x1 - $x0)}] $legend_y] -anchor "left center" -color #ffff00 "error flops"
    add_label -position [list [expr {$x0 + 0.45 * ($x1 - $x0)}] [expr {$legend_y - $margin}]] -anchor "left center" -color #00ffff "nets of the clamps"
    save_image -area $area -width 960 $picture
} false
puts "picture: wrote $picture"
