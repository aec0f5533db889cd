# Wiring queries of the ECO

# Layers that the ECO's wires and vias may use
# The tile's pins are on M5 and the block routes in the M6 bands, so the
# ECO's wiring stays on M1 to M4.
set eco_layers {M1 M2 M3 M4}

# Layers of a net's wires and vias
proc wire_layers {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set layers {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
            set via [$decoder getTechVia]
            lappend layers [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
        } elseif {$opcode == $odb::dbWireDecoder_VIA} {
            set via [$decoder getVia]
            lappend layers [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
        } else {
            set layer [$decoder getLayer]
            if {$layer ne "NULL"} {
                lappend layers [$layer getName]
            }
        }
    }
    return [lsort -unique $layers]
}

# Every net's wire and via shapes that reach above the ECO's layers
proc upper_wiring {} {
    global eco_layers
    set items [dict create]
    set shape [odb::dbShape]
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set found {}
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            set box "[$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                if {[[$via getTopLayer] getName] ni $eco_layers} {
                    lappend found "[$via getName] $box"
                }
            } elseif {[[$shape getTechLayer] getName] ni $eco_layers} {
                lappend found "[[$shape getTechLayer] getName] $box"
            }
        }
        if {[llength $found]} {
            dict set items [$net getName] [lsort $found]
        }
    }
    return $items
}

# Names of the nets whose wiring above the ECO's layers differs
proc upper_changes {before after} {
    set changed {}
    foreach name [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
        set old [expr {[dict exists $before $name] ? [dict get $before $name] : {}}]
        set new [expr {[dict exists $after $name] ? [dict get $after $name] : {}}]
        if {$old ne $new} {
            lappend changed $name
        }
    }
    return $changed
}
