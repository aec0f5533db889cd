# ECO 1 cells on the routed tile

source flow/eq_tile/settings.tcl
source eco/eco1/wiring.tcl
set ::clock_tree_built 1
set start_dir $::env(ECO_START)
set eco_dir $::env(ECO_BUILD)

# Read the released tile and its extracted wires
set build_dir $start_dir
open_stage final $timing_corners
foreach corner $timing_corners {
    read_spef -corner $corner $start_dir/final.spef
}
set build_dir $eco_dir
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the error registers
# The four error registers of a tile (X and Y, I and Q) are one packed
# register of 16 bits, each component four bits from bit 4 * index.
set registers {x_i 0 x_q 4 y_i 8 y_q 12}
set flops [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match {u_error.error\\\[*} $name]} continue
    if {![regexp {^u_error\.error\\\[(\d+)\\\]\$_DFF_P_$} $name -> bit]} {
        error "eco1: error register flop '$name' is not named as synthesis names a flop of the source's polarity"
    }
    dict set flops $bit $inst
}
if {[dict size $flops] != 16} {
    error "eco1: found [dict size $flops] error register flops, expected 16"
}
puts "eco1: found the 16 flops of the error registers"

# Read the flop's function from its Liberty
# Returns how its output follows the D pin with scan off: 1 when it gives D,
# 0 when it gives the complement.
proc liberty_group {master} {
    global flavours
    foreach file [corner_libs SS $flavours] {
        set text [exec zcat -f $file]
        set start [string first "cell ($master)" $text]
        if {$start < 0} continue
        set end [string first "  cell (" $text [expr {$start + 1}]]
        if {$end < 0} {
            set end [string length $text]
        }
        return [string range $text $start $end]
    }
    error "eco1: no Liberty cell $master"
}

proc liberty_value {expression values} {
    set tcl_expression [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $expression {[dict get $values &]}]
    set tcl_expression [string map {* && + || ! !} $tcl_expression]
    return [expr "($tcl_expression) ? 1 : 0"]
}

proc output_follows_d {master output} {
    global follows_cache
    if {[info exists follows_cache($master/$output)]} {
        return $follows_cache($master/$output)
    }
    set group [liberty_group $master]
    if {![regexp {ff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{[^\}]*next_state\s*:\s*"([^"]+)"} $group -> state state_inverse next_state]} {
        error "eco1: $master has no ff group with a next state"
    }
    set pin_start [string first "pin ($output)" $group]
    if {$pin_start < 0 || ![regexp {function\s*:\s*"([^"]+)"} [string range $group $pin_start end] -> function]} {
        error "eco1: $master/$output has no function"
    }
    set follows {}
    foreach d {0 1} {
        set inputs [dict create D $d SE 0 SI 0]
        set next [liberty_value $next_state $inputs]
        set states [dict create $state $next $state_inverse [expr {!$next}]]
        lappend follows [expr {[liberty_value $function $states] == $d}]
    }
    if {[lsort -unique $follows] ni {0 1}} {
        error "eco1: $master/$output follows neither D nor its complement"
    }
    set follows_cache($master/$output) [lindex $follows 0]
    return [lindex $follows 0]
}

# Pin of an instance, whose database name keeps the escaped brackets that
# the timing commands match literally
proc inst_pin {inst pin} {
    return [get_pins "[$inst getName]/$pin"]
}

# Check the polarity of every error flop
# The squared error register sums the squares of the four error components,
# a function that is not its own dual. The error flops' outputs are held at
# the patterns of known error values, as the true value and as its
# complement, and the constants that reach the squared error's D pins are
# read. Only the right reading gives the sums of squares for every pattern,
# up to one fixed mask for the squared error flops' own polarity.
set output_pins [dict create]
dict for {bit inst} $flops {
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend outputs [[$iterm getMTerm] getName]
        }
    }
    if {[llength $outputs] != 1} {
        error "eco1: [$inst getName] drives [llength $outputs] outputs, expected one"
    }
    dict set output_pins $bit [lindex $outputs 0]
}
set square_pins {}
for {set bit 0} {$bit < 9} {incr bit} {
    set pin [get_pins -quiet "u_error.err_sq\\\[$bit\\\]\$_DFF_P_/D"]
    if {$pin eq ""} {
        error "eco1: no D pin of the squared error's bit $bit"
    }
    lappend square_pins $pin
}
set vectors {{0 0 0 0} {1 0 0 0} {-1 0 0 0} {3 -2 5 -8} {7 7 7 7} {-8 -8 -8 -8} {-7 6 -3 2} {4 -5 1 -6}}
for {set bit 0} {$bit < 16} {incr bit} {
    set vector {0 0 0 0}
    lset vector [expr {$bit / 4}] [expr {$bit % 4 == 3 ? -8 : 1 << ($bit % 4)}]
    lappend vectors $vector
}
set readings {}
foreach reading {true complement} {
    set masks {}
    foreach vector $vectors {
        set sum 0
        for {set component 0} {$component < 4} {incr component} {
            set value [lindex $vector $component]
            incr sum [expr {$value * $value}]
            for {set bit 0} {$bit < 4} {incr bit} {
                set flop_bit [expr {4 * $component + $bit}]
                set stored [expr {(($value & 15) >> $bit) & 1}]
                if {$reading eq "complement"} {
                    set stored [expr {!$stored}]
                }
                set inst [dict get $flops $flop_bit]
                set pin [inst_pin $inst [dict get $output_pins $flop_bit]]
                set follows [output_follows_d [[$inst getMaster] getName] [dict get $output_pins $flop_bit]]
                set_case_analysis [expr {$follows ? $stored : !$stored}] $pin
            }
        }
        set read 0
        for {set bit 0} {$bit < 9} {incr bit} {
            set value [sta::pin_sim_logic_value [lindex $square_pins $bit]]
            if {$value ni {0 1}} {
                error "eco1: the squared error's D pin $bit reads '$value' with every error flop held"
            }
            set read [expr {$read | ($value << $bit)}]
        }
        lappend masks [expr {$read ^ ($sum & 511)}]
    }
    if {[llength [lsort -unique $masks]] == 1} {
        lappend readings $reading
    }
}
dict for {bit inst} $flops {
    unset_case_analysis [inst_pin $inst [dict get $output_pins $bit]]
}
if {[llength $readings] != 1} {
    error "eco1: the error flops' D pins fit [llength $readings] readings ($readings), so their polarity is mixed or unknown"
}
set polarity [lindex $readings 0]
puts "eco1: every error flop's D pin carries the $polarity value ([llength $vectors] patterns)"

# Check the nets on the D pins
# The old bit-0 net must load the flop alone, since any other load would
# keep the -8 clamp. The nets of bits 1 to 3 take one more load each.
proc d_net {inst} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        error "eco1: [$inst getName]/D is not connected"
    }
    set drivers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        }
    }
    if {$drivers != 1 || [llength [$net getBTerms]] != 0 || [$net getSigType] ne "SIGNAL"} {
        error "eco1: [$net getName] on [$inst getName]/D has $drivers drivers and [llength [$net getBTerms]] ports"
    }
    return $net
}
set d_nets [dict create]
dict for {register base} $registers {
    set bit0 [d_net [dict get $flops $base]]
    set loads {}
    foreach iterm [$bit0 getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    if {$loads ne [list "[[dict get $flops $base] getName]/D"]} {
        error "eco1: [$bit0 getName], bit 0 of $register, loads $loads"
    }
    set nets [list $bit0]
    for {set bit 1} {$bit < 4} {incr bit} {
        lappend nets [d_net [dict get $flops [expr {$base + $bit}]]]
    }
    if {[llength [lsort -unique [lmap net $nets {$net getName}]]] != 4} {
        error "eco1: the D nets of $register are not four nets"
    }
    dict set d_nets $register $nets
    puts "eco1: $register: bit 0 net [$bit0 getName] loads its flop alone; bits 1 to 3 on [lmap net [lrange $nets 1 end] {$net getName}]"
}

# Time the saturate stage before the change
set bit0_pins {}
dict for {register base} $registers {
    lappend bit0_pins [inst_pin [dict get $flops $base] D]
}
proc report_bit0 {label pins} {
    set setup [get_property [lindex [find_timing_paths -to $pins -path_delay max -scenes SS] 0] slack]
    set hold [get_property [lindex [find_timing_paths -to $pins -path_delay min -scenes FF] 0] slack]
    puts [format "eco1: %s: into the bit-0 flops setup %.1f ps at SS, hold %.1f ps at FF" $label $setup $hold]
}
report_bit0 start $bit0_pins
report_corner_slacks start $timing_corners
set reports $eco_dir/reports
file mkdir $reports
report_checks -to $bit0_pins -path_delay max -scenes SS -format full_clock_expanded -fields {fanout cap slew} > $reports/eco1_start_bit0.txt

set upper_start [upper_wiring]

# Pick the gate from the polarity
# With true values, d0 | (d3 & ~d2 & ~d1) is an AO21 behind a NOR2 of bits 1
# and 2. With complements p, the same clamp is p0 & (p3 | ~(p2 & p1)), an
# OA21 behind a NAND2.
if {$polarity eq "true"} {
    set first_cell NOR2x1_ASAP7_75t_L
    set second_cell AO21x1_ASAP7_75t_L
} else {
    set first_cell NAND2x1_ASAP7_75t_L
    set second_cell OA21x2_ASAP7_75t_L
}
set first_master [[ord::get_db] findMaster $first_cell]
set second_master [[ord::get_db] findMaster $second_cell]
set width [expr {[$first_master getWidth] + [$second_master getWidth]}]

# Find free sites next to a flop
# The row fill (fill and decap cells) in the flop's row and the two rows on
# either side is grouped into runs of abutting cells. The span nearest the
# flop's D pin whose fill covers the width is taken, preferring spans that
# leave the least fill to put back.
proc fill_runs {row} {
    set box [$row getBBox]
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
        set cell_box [$inst getBBox]
        if {[$cell_box yMin] != [$box yMin] || [$cell_box xMin] < [$box xMin] || [$cell_box xMax] > [$box xMax]} continue
        lappend cells [list [$cell_box xMin] [$cell_box xMax] $inst]
    }
    set runs {}
    set run {}
    foreach cell [lsort -integer -index 0 $cells] {
        if {[llength $run] && [lindex $run end 1] != [lindex $cell 0]} {
            lappend runs $run
            set run {}
        }
        lappend run $cell
    }
    if {[llength $run]} {
        lappend runs $run
    }
    return $runs
}

proc free_span {flop width} {
    set block [ord::get_db_block]
    set d_box [[$flop findITerm D] getBBox]
    set pin_x [expr {([$d_box xMin] + [$d_box xMax]) / 2}]
    set pin_y [expr {([$d_box yMin] + [$d_box yMax]) / 2}]
    set flop_y [[$flop getBBox] yMin]
    set rows [lsort -command [list apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}] [$block getRows]]
    set index -1
    for {set i 0} {$i < [llength $rows]} {incr i} {
        if {[[[lindex $rows $i] getBBox] yMin] == $flop_y} {
            set index $i
        }
    }
    if {$index < 0} {
        error "eco1: no row at the flop [$flop getName]"
    }
    set best {}
    for {set i [expr {max(0, $index - 2)}]} {$i <= min([llength $rows] - 1, $index + 2)} {incr i} {
        set row [lindex $rows $i]
        foreach run [fill_runs $row] {
            for {set first 0} {$first < [llength $run]} {incr first} {
                set covered 0
                for {set last $first} {$last < [llength $run]} {incr last} {
                    set covered [expr {[lindex $run $last 1] - [lindex $run $first 0]}]
                    if {$covered >= $width} break
                }
                if {$covered < $width} break
                set x [lindex $run $first 0]
                set y [[$row getBBox] yMin]
                set distance [expr {abs($x + $width / 2 - $pin_x) + abs($y - $pin_y)}]
                set cost [expr {$distance + 4 * ($covered - $width)}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $row $x $y [lmap cell [lrange $run $first $last] {lindex $cell 2}] $distance]
                }
            }
        }
    }
    if {$best eq ""} {
        error "eco1: no free span of $width dbu next to [$flop getName]"
    }
    return $best
}

# Insert the clamp of each register
proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "eco1: net $name exists"
    }
    return $net
}
set removed {}
set added {}
set cut_wires [dict create]
dict for {register base} $registers {
    lassign [dict get $d_nets $register] bit0 bit1 bit2 bit3
    set flop [dict get $flops $base]
    lassign [free_span $flop $width] cost row x y fill distance

    # Take the fill out where the cells stand
    foreach inst $fill {
        lappend removed "[$inst getName] ([[$inst getMaster] getName])"
        odb::dbInst_destroy $inst
    }

    set first [odb::dbInst_create $block $first_master eco1_clamp_${register}_low]
    set second [odb::dbInst_create $block $second_master eco1_clamp_${register}]
    set second_x [expr {$x + [$first_master getWidth]}]
    foreach {inst inst_x} [list $first $x $second $second_x] {
        $inst setOrient [$row getOrient]
        $inst setLocation $inst_x $y
        $inst setPlacementStatus PLACED
        lappend added "[$inst getName] ([[$inst getMaster] getName])"
    }

    # Connect the clamp in front of the bit-0 flop
    set low [new_net eco1_low_${register}]
    set clamped [new_net eco1_d0_${register}]
    [$first findITerm A] connect $bit2
    [$first findITerm B] connect $bit1
    [$first findITerm Y] connect $low
    [$second findITerm A1] connect $bit3
    [$second findITerm A2] connect $low
    [$second findITerm B] connect $bit0
    set pin_box [[$flop findITerm D] getBBox]
    set margin 20
    dict set cut_wires $register [list $bit0 [list [expr {[$pin_box xMin] - $margin}] [expr {[$pin_box yMin] - $margin}] \
        [expr {[$pin_box xMax] + $margin}] [expr {[$pin_box yMax] + $margin}]]]
    [$flop findITerm D] disconnect
    [$flop findITerm D] connect $clamped
    [$second findITerm Y] connect $clamped
    puts [format "eco1: %s: %s and %s at (%.3f, %.3f) um, %.2f um from the D pin of %s, in place of %d fill cells" \
        $register $first_cell $second_cell [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
        [expr {double($distance) / $dbu}] [$flop getName] [llength $fill]]
}
global_connect
check_placement -verbose
puts "eco1: added [llength $added] cells: [join $added {, }]"
puts "eco1: removed [llength $removed] fill cells: [join $removed {, }]"

# Cut the old bit-0 wires back from the flops
# Each old bit-0 net now ends on the clamp's input, while its wire still
# lands on the flop's D pin, which belongs to the clamped net. The router
# would route such a net anew, and could move its wiring on M5 and above. Its
# vias, patches and segments that lie wholly on the D pin are taken out
# instead, so that the router only extends what is left. The wiring is read
# from a DEF of the design and the rest written back item by item.
proc def_points {statement} {
    set points {}
    set last_x ""
    set last_y ""
    foreach {match x y} [regexp -all -inline {\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)} $statement] {
        if {$x eq "*"} {
            set x $last_x
        }
        if {$y eq "*"} {
            set y $last_y
        }
        lappend points [list $x $y]
        set last_x $x
        set last_y $y
    }
    return $points
}

# Write a net's wire from DEF route items, each item a path of its own
proc encode_wire {net statements} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach body $statements {
        if {![regexp {^(\S+)\s+(.*)$} $body -> layer_name rest]} {
            error "eco1: unreadable route item '$body' of [$net getName]"
        }
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} {
            error "eco1: no layer $layer_name in '$body'"
        }
        $encoder newPath $layer ROUTED
        foreach point [def_points $rest] {
            $encoder addPoint {*}$point
        }
        set tail [string trim [regsub -all {\(\s*\S+\s+\S+(?:\s+\S+)?\s*\)} $rest ""]]
        if {[regexp {^RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)$} $tail -> x1 y1 x2 y2]} {
            $encoder addRect $x1 $y1 $x2 $y2
        } elseif {[regexp {^(\S+)$} $tail -> via_name]} {
            set via [$tech findVia $via_name]
            if {$via ne "NULL"} {
                $encoder addTechVia $via
            } elseif {[set via [$block findVia $via_name]] ne "NULL"} {
                $encoder addVia $via
            } else {
                error "eco1: no via $via_name in '$body'"
            }
        } elseif {$tail ne ""} {
            error "eco1: unreadable route item '$body' of [$net getName]"
        }
    }
    $encoder end
}

proc inside {point box} {
    lassign $point x y
    lassign $box x1 y1 x2 y2
    return [expr {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2}]
}

set wiring $eco_dir/eco1_wiring.def
write_def $wiring
set def_file [open $wiring]
set def_lines [split [read $def_file] \n]
close $def_file
set kept_routes [dict create]
dict for {register cut} $cut_wires {
    lassign $cut net box
    set name [$net getName]
    set prefix "    - $name "
    set start [lsearch -glob $def_lines "[string map {* \\* ? \\? [ \\[ ] \\] \\ \\\\} $prefix]*"]
    if {$start < 0} {
        error "eco1: no DEF entry of $name"
    }
    set end $start
    while {![string match {*;} [string trimright [lindex $def_lines $end]]]} {
        incr end
    }

    # Keep the items that reach beyond the D pin
    set statements {}
    set dropped 0
    for {set i $start} {$i <= $end} {incr i} {
        set text [string trim [lindex $def_lines $i]]
        if {$i == $end} {
            set text [string trimright [string range $text 0 end-1]]
        }
        if {[regexp {^(?:\+ ROUTED|NEW)\s+(.*)$} $text -> body]} {
            set points [def_points $body]
            set wholly_inside [expr {[llength $points] > 0}]
            foreach point $points {
                if {![inside $point $box]} {
                    set wholly_inside 0
                }
            }
            if {$wholly_inside} {
                incr dropped
            } else {
                lappend statements $body
            }
        }
    }
    if {$dropped == 0} {
        error "eco1: the wire of $name has nothing on the D pin of its flop"
    }
    dict set kept_routes $name $statements
    odb::dbWire_destroy [$net getWire]
    puts "eco1: $register: $name keeps [llength $statements] wire items; $dropped on the D pin taken out"
}
dict for {register cut} $cut_wires {
    set net [lindex $cut 0]
    encode_wire $net [dict get $kept_routes [$net getName]]
    if {[$net getWire] eq "NULL"} {
        error "eco1: [$net getName] has no wire after the cut"
    }
}
file delete $wiring
set changed [upper_changes $upper_start [upper_wiring]]
if {[llength $changed]} {
    error "eco1: the cut changed the wiring of [llength $changed] nets above M4: [lrange $changed 0 9]"
}

save_stage 15_eco1_cells
