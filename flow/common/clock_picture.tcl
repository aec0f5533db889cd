# Clock tree picture of a tile

source flow/common/platform.tcl

# Read the views and the layout
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set design [$block getName]
set dbu [$block getDbUnitsPerMicron]

# Find the clock net that a buffer or gate drives
proc clock_output {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return $net
        }
    }
    return ""
}

# Walk the clock from its port through buffers, inverters and gates
# A gate is entered by its CLK pin alone and passes the walk on from GCLK.
# Registers and every other cell end a branch.
set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "clock_picture: $design has no connected clk port"
}
set trunk {}
set gates {}
set gated {}
set trunk_nets {}
set gated_nets {}
set visited [dict create]
set frontier [list [$port getNet] 0]
while {[llength $frontier]} {
    set next {}
    foreach {net below_gate} $frontier {
        if {$below_gate} {
            lappend gated_nets $net
        } else {
            lappend trunk_nets $net
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set name [$inst getName]
            if {![$iterm isInputSignal] || [dict exists $visited $name]} continue
            set master [[$inst getMaster] getName]
            set output [clock_output $inst]
            if {[string match ICG* $master]} {
                if {[[$iterm getMTerm] getName] ne "CLK"} continue
                lappend gates $inst
                set below 1
            } elseif {[regexp {^(BUF|INV)} $master] && $output ne ""} {
                if {$below_gate} {
                    lappend gated $inst
                } else {
                    lappend trunk $inst
                }
                set below $below_gate
            } else {
                continue
            }
            dict set visited $name 1
            if {$output ne ""} {
                lappend next $output $below
            }
        }
    }
    set frontier $next
}
puts "clock_picture: $design, [llength $trunk] trunk buffers, [llength $gates] clock gates, [llength $gated] gated buffers"
puts "clock_picture: [llength $trunk_nets] trunk nets and [llength $gated_nets] gated nets"
if {![llength $gates] || [llength $trunk] + [llength $gated] == 0} {
    error "clock_picture: the walk from clk found no clock gate or no clock buffer"
}

# Count the clock nets that the walk did not reach
set reached [dict create]
foreach net [concat $trunk_nets $gated_nets] {
    dict set reached [$net getName] 1
}
set missed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![dict exists $reached [$net getName]]} {
        incr missed
    }
}
puts "clock_picture: $missed clock nets are not reached from clk"

# Frame the die and size the legend band below it
# Text keeps its size in pixels, so the band is sized in pixels and turned
# into microns at the scale of the layout.
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? int($::env(PICTURE_WIDTH)) : 480}]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set margin_pixels 12
set line_pixels 22
set scale [expr {($die_x1 - $die_x0) / ($width - 2 * $margin_pixels)}]
set margin [expr {$margin_pixels * $scale}]
set area [list [expr {$die_x0 - $margin}] [expr {$die_y0 - $margin}] [expr {$die_x1 + $margin}] [expr {$die_y1 + $margin}]]
set band_y1 [expr {$die_y0 - 20.0}]
set band [list [lindex $area 0] [expr {$band_y1 - (2 * $line_pixels + 8) * $scale}] [lindex $area 2] $band_y1]
set legend_x $die_x0
set legend_step [expr {($die_x1 - $die_x0) / 4}]
set title_y [expr {$band_y1 - (4 + 0.5 * $line_pixels) * $scale}]
set legend_y [expr {$band_y1 - (4 + 1.5 * $line_pixels) * $scale}]
set name [expr {[info exists ::env(PICTURE_TITLE)] ? $::env(PICTURE_TITLE) : $design}]
set title [format "%s clock tree, %.2f x %.2f um" $name [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]
set pin [$port getBBox]
set pin_x [expr {[$pin xMax] / double($dbu) + 0.5}]

# Draw the tree alone, then the legend in an empty band south of the die
# The viewer fills highlights at partial opacity, so every other cell is
# hidden to keep the small clock cells visible. Only the trunk's wires are
# drawn, because the leaf nets of the gated tree cover the tile. The
# viewer's groups 0, 2, 3 and 5 are green, cyan, magenta and dark green.
set picture $::env(PICTURE_PNG)
close [file tempfile layout_part clock_layout.png]
close [file tempfile legend_part clock_legend.png]
set legend {
    "free trunk" #00ff00
    "clock gates" #ff00ff
    "gated tree" #00ffff
    "trunk wires" #008000
}
gui::show {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Shape Types/Special Routing/*" visible false
    gui::set_display_controls "Shape Types/Pins" visible false
    gui::set_display_controls "Shape Types/Pin Names" visible false
    gui::set_display_controls "Instances/*" visible false
    gui::set_display_controls "Blockages/*" visible false
    gui::set_display_controls "Misc/Instances/*" visible false
    foreach net $trunk_nets {
        gui::highlight_net [$net getName] 5
    }
    foreach inst $trunk {
        gui::highlight_inst [$inst getName] 0
    }
    foreach inst $gates {
        gui::highlight_inst [$inst getName] 3
    }
    foreach inst $gated {
        gui::highlight_inst [$inst getName] 2
    }
    add_label -position [list $pin_x [expr {$die_y0 + 1.5}]] -anchor "left center" -color white clk
    save_image -area $area -width $width $layout_part
    add_label -position [list $legend_x $title_y] -anchor "left center" -color white $title
    set x $legend_x
    foreach {text colour} $legend {
        add_label -position [list $x $legend_y] -anchor "left center" -color $colour $text
        set x [expr {$x + $legend_step}]
    }
    save_image -area $band -width $width $legend_part
} false

# Read a PNG as its header and its filtered rows
proc read_png {path} {
    set channel [open $path rb]
    set data [read $channel]
    close $channel
    if {[string range $data 0 7] ne "\x89PNG\r\n\x1a\n"} {
        error "clock_picture: $path is not a PNG"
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

# Join the legend band below the layout
# The band's first row may be filtered against the row above it, which is
# zero in its own image, so that row is decoded and stored unfiltered.
lassign [read_png $layout_part] header rows
lassign [read_png $legend_part] legend_header legend_rows
binary scan $header IuIucucu image_width image_height depth colour_type
binary scan $legend_header IuIu band_width band_height
if {$band_width != $image_width || [string range $legend_header 8 end] ne [string range $header 8 end] \
        || $depth != 8 || $colour_type ni {2 6}} {
    error "clock_picture: the layout and the legend band do not match ($image_width and $band_width pixels wide)"
}
set pixel_bytes [expr {$colour_type == 6 ? 4 : 3}]
set row_bytes [expr {$image_width * $pixel_bytes}]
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
set header [binary format II $image_width [expr {$image_height + $band_height}]][string range $header 8 end]
set channel [open $picture wb]
puts -nonewline $channel "\x89PNG\r\n\x1a\n"
puts -nonewline $channel [png_chunk IHDR $header]
puts -nonewline $channel [png_chunk IDAT [zlib compress $rows 9]]
puts -nonewline $channel [png_chunk IEND ""]
close $channel
file delete $layout_part $legend_part
puts "clock_picture: wrote $picture, $image_width x [expr {$image_height + $band_height}] pixels"
