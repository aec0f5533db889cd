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

# Read a PNG as its header and its filtered rows
proc read_png {path} {
    set channel [open $path rb]
    set data [read $channel]
    close $channel
    if {[string range $data 0 7] ne "\x89PNG\r\n\x1a\n"} {
        error "picture: $path is not a PNG"
    }
    set offset 8
    set header ""
    set compressed ""
    while {$offset < [string length $data]} {
        binary scan $data @${offset}Iua4 length type
        set body [string range $data [expr {$offset + 8}] [expr {$offset + 7 + $length}]]
        if {$type eq "IHDR"} {
            set header $body
        } elseif {$type eq "IDAT"} {
            append compressed $body
        }
        incr offset [expr {$length + 12}]
    }
    return [list $header [zlib decompress $compressed]]
}

# Build one PNG chunk
proc png_chunk {type body} {
    return [binary format Ia4 [string length $body] $type]$body[binary format I [zlib crc32 $type$body]]
}

# Draw the cells, clamps red and error flops yellow, and the wires of the
# clamps' nets in cyan
# The viewer draws labels without a background, and every row of the close-up
# holds cells. The legend is therefore drawn on an empty area south of the die
# at the same scale, and joined below the close-up as a band of its own.
set picture $::env(PICTURE_PNG)
close [file tempfile layout_part eq_tile_eco1_close.png]
close [file tempfile legend_part eq_tile_eco1_legend.png]
set die_y0 [expr {[[$block getDieArea] yMin] / double($dbu)}]
set band_height [expr {1.2 * $margin}]
set band_y1 [expr {$die_y0 - 10.0}]
set band [list [lindex $area 0] [expr {$band_y1 - $band_height}] [lindex $area 2] $band_y1]
set legend_y [expr {$band_y1 - $band_height / 2}]
set band_width [expr {[lindex $area 2] - [lindex $area 0]}]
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
    save_image -area $area -width 960 $layout_part
    set legend_x [expr {[lindex $area 0] + $margin / 2}]
    add_label -position [list $legend_x $legend_y] -anchor "left center" -color white "eq_tile_eco1, saturate stage"
    add_label -position [list [expr {$legend_x + 0.34 * $band_width}] $legend_y] -anchor "left center" -color #ff0000 "ECO 1 clamp cells"
    add_label -position [list [expr {$legend_x + 0.54 * $band_width}] $legend_y] -anchor "left center" -color #ffff00 "error flops"
    add_label -position [list [expr {$legend_x + 0.70 * $band_width}] $legend_y] -anchor "left center" -color #00ffff "nets of the clamps"
    save_image -area $band -width 960 $legend_part
} false

# Join the legend band below the close-up
# Rows are joined as they are filtered, except the band's first row. Its
# filter may refer to the row above, which is zero in its own image, so it is
# decoded and stored unfiltered.
lassign [read_png $layout_part] header rows
lassign [read_png $legend_part] legend_header legend_rows
binary scan $header IuIucucu width height depth colour_type
binary scan $legend_header IuIu legend_width legend_height
if {$legend_width != $width || [string range $legend_header 8 end] ne [string range $header 8 end] \
        || $depth != 8 || $colour_type ni {2 6}} {
    error "picture: the close-up and the legend band do not match ($width and $legend_width pixels wide)"
}
set pixel_bytes [expr {$colour_type == 6 ? 4 : 3}]
set row_bytes [expr {$width * $pixel_bytes}]
binary scan $legend_rows cucu${row_bytes} filter values
set decoded {}
foreach value $values {
    set left [expr {[llength $decoded] >= $pixel_bytes ? [lindex $decoded end-[expr {$pixel_bytes - 1}]] : 0}]
    switch -- $filter {
        1 - 4 {set prediction $left}
        3 {set prediction [expr {$left >> 1}]}
        default {set prediction 0}
    }
    lappend decoded [expr {($value + $prediction) & 255}]
}
append rows [binary format c 0] [binary format c* $decoded] [string range $legend_rows [expr {$row_bytes + 1}] end]
set header [binary format II $width [expr {$height + $legend_height}]][string range $header 8 end]
set channel [open $picture wb]
puts -nonewline $channel "\x89PNG\r\n\x1a\n"
puts -nonewline $channel [png_chunk IHDR $header]
puts -nonewline $channel [png_chunk IDAT [zlib compress $rows 9]]
puts -nonewline $channel [png_chunk IEND ""]
close $channel
file delete $layout_part $legend_part
puts "picture: wrote $picture, $width x [expr {$height + $legend_height}] pixels"
