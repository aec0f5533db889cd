# Tile views for the block

source flow/eq_tile/settings.tcl

# The parts of the span from low to high that lie outside every band
proc outside_bands {low high bands} {
    set pieces [list [list $low $high]]
    foreach band $bands {
        lassign $band band_low band_high
        set kept {}
        foreach piece $pieces {
            lassign $piece piece_low piece_high
            if {$piece_low < $band_low} {
                lappend kept [list $piece_low [expr {min($piece_high, $band_low)}]]
            }
            if {$piece_high > $band_high} {
                lappend kept [list [expr {max($piece_low, $band_high)}] $piece_high]
            }
        }
        set pieces $kept
    }
    return $pieces
}

# Whether an obstruction is the tile's own wire on a pin: it overlaps a pin
# shape of its layer and spans exactly the pin's width across the wire
proc wire_on_pin {layer x1 y1 x2 y2 pin_shapes} {
    foreach shape $pin_shapes {
        lassign $shape pin_layer px1 py1 px2 py2
        if {$pin_layer ne $layer} continue
        if {$x2 <= $px1 || $x1 >= $px2 || $y2 <= $py1 || $y1 >= $py2} continue
        if {$px2 - $px1 <= $py2 - $py1} {
            set same [expr {abs($x1 - $px1) < 1e-4 && abs($x2 - $px2) < 1e-4}]
        } else {
            set same [expr {abs($y1 - $py1) < 1e-4 && abs($y2 - $py2) < 1e-4}]
        }
        if {$same} {
            return 1
        }
    }
    return 0
}

# The pin shape that an obstruction of the pin's width abuts end to end, if
# the obstruction is shorter than the limit, or -1
proc stub_of_pin {layer x1 y1 x2 y2 pin_shapes limit} {
    set index 0
    foreach shape $pin_shapes {
        lassign $shape pin_layer px1 py1 px2 py2
        if {$pin_layer eq $layer && abs($x1 - $px1) < 1e-4 && abs($x2 - $px2) < 1e-4 && $y2 - $y1 < $limit
            && (abs($y1 - $py2) < 1e-4 || abs($y2 - $py1) < 1e-4)} {
            return $index
        }
        incr index
    }
    return -1
}

# Read one corner alone, so that the view holds only its delays
set corner $::env(VIEW_CORNER)
set suffix [string tolower $corner]
foreach lib [corner_libs $corner $flavours] {
    read_liberty $lib
}
read_db $build_dir/final.odb

# Time the functional mode on the routed wires and the built tree, without a
# driver on the clock port
set clock_driver 0
set ::clock_tree_built 1
read_sdc constraints/eq_tile_func.sdc
set_propagated_clock [all_clocks]
set_wire_estimates
read_spef $build_dir/final.spef

# Write the timing model
set views $build_dir/views
file mkdir $views
write_timing_model -library_name eq_tile_$suffix -cell_name $design $views/eq_tile_$suffix.lib
puts "views: wrote $views/eq_tile_$suffix.lib"
if {$corner ne "SS"} {
    exit
}

# Copy the parasitics, which serve every corner
file copy -force $build_dir/final.spef $views/eq_tile.spef
puts "views: wrote $views/eq_tile.spef"

# Find the M6 bands
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M6"} continue
    lappend bands [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# Write the abstract with the slow corner, then correct its obstructions
# The writer repeats the tile's own wire on each pin as an obstruction of the
# pin's layer, at times longer than the pin, and the block's wire on the pin
# then breaks the end-of-line rule against it. Obstructions of a pin's width
# that overlap the pin are therefore dropped. It writes no cut layers, so V4 and V5, which
# the tile uses up to its edges and beside its pins, are declared over the
# whole tile, and the block's router keeps its own vias at spacing from them.
# The M6 bands are opened, since the block routes there.
write_abstract_lef $views/eq_tile_raw.lef
set raw [open $views/eq_tile_raw.lef]
set lines [split [string trimright [read $raw] \n] \n]
close $raw

# Collect the pin shapes by layer
set pin_shapes {}
set in_pin 0
set layer ""
foreach line $lines {
    if {[regexp {^\s*PIN\s} $line]} {
        set in_pin 1
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
        set in_pin 0
    } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    } elseif {$in_pin && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
        lappend pin_shapes [list $layer $x1 $y1 $x2 $y2]
    }
}
if {[llength $pin_shapes] == 0} {
    error "views: the abstract has no pin shapes"
}

# Join short stubs of the tile's own wire to their pins
# Where the tile's wire leaves a pin by a via just past the pin's end, the
# writer gives the rest of the via's landing as an obstruction that abuts the
# pin, and the block's wire on the pin breaks the end-of-line keep-out of M5
# against its end. A revision that sets pin_stub_limit writes such a stub as
# part of its pin, whose net it is.
set stubs [dict create]
if {[info exists pin_stub_limit]} {
    set in_obstructions 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obstructions 1
        } elseif {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        } elseif {$in_obstructions && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
            set index [stub_of_pin $layer $x1 $y1 $x2 $y2 $pin_shapes $pin_stub_limit]
            if {$index >= 0} {
                lassign [lindex $pin_shapes $index] pin_layer px1 py1 px2 py2
                dict set stubs [list $pin_layer $px1 $py1 $px2 $py2] [list $x1 [expr {min($y1, $py1)}] $x2 [expr {max($y2, $py2)}]]
                dict set stubs obstruction,[list $layer $x1 $y1 $x2 $y2] 1
            }
        }
    }
    puts "views: [expr {[dict size $stubs] / 2}] stubs of wire joined to their pins"
}

# Write the corrected obstructions
set die [$block getDieArea]
set die_rect [format "RECT  %.3f %.3f %.3f %.3f ;" [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
set cut_layers {V4 V5}
set lef [open $views/eq_tile.lef w]
set in_obstructions 0
set opened 0
set dropped 0
set in_pin 0
foreach line $lines {
    if {[regexp {^\s*PIN\s} $line]} {
        set in_pin 1
    } elseif {$in_pin && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    } elseif {$in_pin && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]
            && [dict exists $stubs [list $layer $x1 $y1 $x2 $y2]]} {
        puts $lef [format "%sRECT  %s %.3f %s %.3f ;" $indent {*}[dict get $stubs [list $layer $x1 $y1 $x2 $y2]]]
        continue
    }
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_pin 0
        set in_obstructions 1
        puts $lef $line
        foreach cut $cut_layers {
            puts $lef "      LAYER $cut ;"
            puts $lef "        $die_rect"
        }
        continue
    } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
        set in_obstructions 0
    } elseif {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    } elseif {$in_obstructions && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
        if {[wire_on_pin $layer $x1 $y1 $x2 $y2 $pin_shapes]} {
            incr dropped
            continue
        }
        if {[dict exists $stubs obstruction,[list $layer $x1 $y1 $x2 $y2]]} {
            continue
        }
        if {$layer eq "M6"} {
            set pieces [outside_bands $y1 $y2 $bands]
            if {$pieces ne [list [list $y1 $y2]]} {
                incr opened
            }
            foreach piece $pieces {
                puts $lef [format "%sRECT  %s %.3f %s %.3f ;" $indent $x1 [lindex $piece 0] $x2 [lindex $piece 1]]
            }
            continue
        }
    }
    puts $lef $line
}
close $lef
file delete $views/eq_tile_raw.lef
puts "views: wrote $views/eq_tile.lef, with [llength $bands] M6 bands opened in $opened obstructions,\
    $dropped obstructions on pins dropped of [llength $pin_shapes] pin shapes, and $cut_layers over the tile"
