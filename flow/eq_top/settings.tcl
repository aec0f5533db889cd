# Block top layout settings

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/common/scan.tcl

set design eq_top
set build_dir build/[grade_level eq_top]
set flow_sdc constraints/eq_top_flow.sdc

# Threads, as the make rule pins them for the stage
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Tile views
# The tile's abstract and timing views are the copies that make takes from
# the routed tile into the top's build folder. A different folder can be
# named in EQ_TILE_VIEWS.
set tile_cell eq_tile
set tile_views $build_dir/tile_views
if {[info exists ::env(EQ_TILE_VIEWS)]} {
    set tile_views $::env(EQ_TILE_VIEWS)
}
set tile_lef $tile_views/$tile_cell.lef

proc tile_lib {corner} {
    global tile_views tile_cell
    set file $tile_views/${tile_cell}_[string tolower $corner].lib
    if {![file exists $file]} {
        error "no timing view of $tile_cell for $corner in $tile_views"
    }
    return $file
}

# Open a saved stage with the tile's timing view of each corner
# With several corners the views are read after the corners are defined, and
# the constraints again after them, so that the mean clock arrival takes in
# the tiles' clock pins.
proc open_top_stage {name {corners SS}} {
    if {[llength $corners] == 1} {
        read_liberty [tile_lib $corners]
        open_stage $name $corners
        return
    }
    open_stage $name $corners
    foreach corner $corners {
        read_liberty -corner $corner [tile_lib $corner]
    }
    read_sdc $::flow_sdc
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

# Report the worst setup and hold slack and the failing ends at each corner
proc report_slacks {label corners} {
    foreach corner $corners {
        foreach {kind check} {max setup min hold} {
            set paths [find_timing_paths -path_delay $kind -scenes $corner -sort_by_slack -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max 0]
            set scene {}
            if {[llength $corners] > 1} {
                set scene [list -corner $corner]
            }
            set worst [worst_slack -$kind {*}$scene]
            set slack [expr {abs($worst) > 1e29 ? "none" : [format %.1f $worst]}]
            set total 0.0
            foreach path $paths {
                set total [expr {$total + [get_property $path slack]}]
            }
            puts [format "timing: %s: %s %s WNS %s TNS %.1f failing %d" $label $corner $check $slack $total [llength $paths]]
        }
    }
}

# Keep logic out of the channels, which hold only repeaters and clock buffers
# The channels are soft blockages: the placer keeps logic out of them, while
# buffering may use them. The legalizer ignores soft blockages, and where the
# strips beside a channel's mouth are full it puts logic into the channel,
# and again into it after any move by hand. So logic is legalized with a hard
# blockage over each channel, while the cells that may stand there are
# locked where they are; the blockages are removed and the cells freed after.

# Whether a master is logic, which the channels may not hold
proc channel_logic {master} {
    return [expr {![regexp {^(BUF|INV|HB[0-9]|CKINV|TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

# The channels, as the soft blockages of the floorplan
proc channel_boxes {} {
    set boxes {}
    foreach blockage [[ord::get_db_block] getBlockages] {
        if {[$blockage isSoft]} {
            set box [$blockage getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

# The placed cells that overlap a channel, logic or not
proc cells_in_channels {want_logic} {
    set boxes [channel_boxes]
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced]} continue
        if {[channel_logic $master] != $want_logic} continue
        set box [$inst getBBox]
        foreach channel $boxes {
            lassign $channel x1 y1 x2 y2
            if {[$box xMax] <= $x1 || [$box xMin] >= $x2 || [$box yMax] <= $y1 || [$box yMin] >= $y2} continue
            lappend found $inst
            break
        }
    }
    return $found
}

# Legalize, then move logic out of the channels
# Every stage that can place or resize logic ends with this, the ECO included.
# A stage that still leaves logic in a channel stops.
proc legalize {} {
    detailed_placement
    set logic [cells_in_channels 1]
    if {[llength $logic] == 0} {
        puts "legalize: no logic in the channels"
        return
    }
    set block [ord::get_db_block]
    set locked {}
    foreach inst [cells_in_channels 0] {
        if {[$inst isFixed]} continue
        lappend locked [list $inst [$inst getPlacementStatus]]
        $inst setPlacementStatus LOCKED
    }
    set fences {}
    foreach channel [channel_boxes] {
        lappend fences [odb::dbBlockage_create $block {*}$channel]
    }
    set status [catch {detailed_placement} message]
    foreach fence $fences {
        odb::dbBlockage_destroy $fence
    }
    foreach pair $locked {
        lassign $pair inst old
        $inst setPlacementStatus $old
    }
    if {$status} {
        error "legalize: moving logic out of the channels failed: $message"
    }
    set left [cells_in_channels 1]
    puts "legalize: [llength $logic] logic cells moved out of the channels,\
        [llength $locked] repeaters and clock cells kept there, [llength $left] logic cells left"
    if {[llength $left] > 0} {
        error "legalize: logic is still in the channels: [lmap inst [lrange $left 0 4] {$inst getName}]"
    }
}

# Keep the repeater chains of the tile scan ports from the repairs, or free
# them for hold buffers alone
proc hold_scan_chains {held} {
    set nets [get_nets -quiet {tile_scan_in* tile_scan_out* scan_tile_* scan_repeater_*}]
    if {$held} {
        set_dont_touch $nets
    } else {
        unset_dont_touch $nets
    }
}

# Late long nets at the 19 GBd grade
# The configuration broadcasts from u_global_config to the links of all 16
# tiles miss the 842 ps period by up to 40 ps after routing: their buffer
# trees, built for slew, run up to 900 um to reach a link 50 um away, and
# the links are clocked up to 127 ps before the broadcasting registers. The
# setup repair on the global routes may therefore give long late nets up to
# late_net_widths times the least width, and closes every end that it can
# reach, though the worst may stay missed. g17 keeps the repair with which it
# was released.
set late_net_widths [expr {$grade eq "g17" ? 0 : 2}]
set close_reachable [expr {$grade eq "g17" ? 0 : 1}]

# Routing layers
# Signals use M2 to M7, and over the tiles only M7 and the tiles' free M6
# bands, which their obstructions leave open. M8 and M9 carry the supply
# mesh alone.
proc limit_routing_layers {} {
    set_routing_layers -signal M2-M7 -clock M4-M7
}

# Floorplan
# Two rows of eight tiles with plain channels between them. The south strip,
# north strip and west column are sized from the cells that they hold at the
# strip utilization. On the release outline the west column then grows until
# the block is twice as wide as it is tall; on the compact outline, whose
# tiles make the array and strips about 2:1 by themselves, it keeps its least
# width (the outline table, flow/common/outlines.tcl). Tile corners go on a grid of whole sites and M5
# tracks in x (0.432 um) and whole rows and M4 tracks in y (2.16 um).
# Regions hold the registers and clock gates of each column's two tile links
# at the foot of the south strip, and those of the west column's units in a
# band beside the array, each at the region utilization.
set tile_columns 8
set tile_rows 2
set channel 10.0
set tile_halo 1.08
set core_margin 1.08
set block_aspect $outline_block_aspect
set strip_utilization 0.5
set south_strip_least 12.96
set north_strip_least 6.48
set west_column_least 21.6
set x_grid 0.432
set y_grid 2.16
set tap_distance 25
set region_utilization 0.6
set west_region_least 5.4

# Units of each part of the floorplan, by instance name
set west_instances {u_ahb_slave u_cfg_crossing u_global_config u_reset_sync}
set north_instances {u_symbol_port}
set south_instances {u_sample_port}
set link_pattern {^gen_link\[([0-9]+)\]\.}

# Pins
# Samples leave the south edge and symbols the north edge on M5, each tile's
# field under its own column. The west edge takes the rest on M4. From the
# south come the compute clock, reset and top scan beside the south strip,
# the south row's tile chains, the north row's tile chains around the channel
# between the rows, and then the fabric clock, AHB-Lite and the hclk chain.
set vertical_pin_layer M5
set horizontal_pin_layer M4
set pin_edge_margin 1.0
set pin_corner_keepout 2.0
set west_pin_step 0.384

# Power grid
# M1 and M2 rails in the top's rows reach the M7 straps through stacked vias.
# The M7 straps cross the tiles' M6 supply pins and carry the M8 and M9 mesh.
# The cut pitches keep the via arrays of V6, V7 and V8 inside the deck's
# spacing, the stacks from the rails to M7 included. M8 and M9 have no
# resistance in the platform's estimates, so they get that of the extraction
# rules.
set rail_width 0.018
set m7_strap_width 0.544
set m7_strap_spacing 0.544
set m7_strap_pitch 10.8
set m7_strap_offset 2.7
set mesh_strap_width 1.6
set mesh_strap_spacing 1.6
set mesh_strap_pitch 21.6
set mesh_strap_offset 5.4
set m6_m7_cut_pitch 0.08
set m7_m8_cut_pitch 0.08
set m8_m9_cut_pitch 0.114
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# Scan
# Five chains on clk and one on hclk, each balanced within its domain. The
# reset synchronizer's flops have an asynchronous clear and no scan twin, so
# they stay plain. Every synchronizer's first stage is followed by its own
# second stage, so no chain ends on a first stage. Chains follow bands of five
# rows along the strips, west to east and back, so that the scan wires stay
# short.
set scan_enable_port scan_en
set scan_chains {clk {0 1 2 3 4} hclk {5}}
set scan_first_stage first_stage
set scan_second_stage second_stage
set scan_band_height 1.35

# Placement
# Each data port gets an LVT buffer of its own, which repair may size.
set place_density 0.6
set port_buffer BUFx3_ASAP7_75t_L

# Tile scan ports
# The tile chains run from the west edge to the tiles' scan pins within one
# cycle in the functional mode, about 600 um for the eastern tiles. Each gets
# a chain of repeaters at a fixed step, along the south strip for the south
# row and along the channel between the rows for the north row. The first
# stands beside the driver, since the tile's scan output is weak. The
# repeaters are SLVT, because these paths have the least slack in the block
# and are only 2% of its cells. At the 19 GBd grade, where the eastern
# chains missed the period by up to 32 ps on buffers, they are strong
# inverters, an even number a chain at an even step of 120 um or a little
# under: at SS and 20 fF an INVx13 takes 15.6 ps and a BUFx16f 26.9 ps, and
# the shorter step sharpens the slews that the wires give the next repeater.
set scan_repeater [expr {$grade eq "g17" ? "BUFx16f_ASAP7_75t_SL" : "INVx13_ASAP7_75t_SL"}]
set scan_repeater_even [expr {$grade ne "g17"}]
set scan_repeater_first 4.0
set scan_repeater_step 120.0
# The chains' lane up the west column stands 16.4 um west of the tile array:
# clear of the west units' register band beside the array (5.6 um wide on
# both outlines) and its halo, and on the release outline at x = 70 um,
# where it was first placed. place_detail takes it from the placed tiles.
set scan_west_lane_offset 16.4

# Clock tree
# The compute clock runs from its west pin along the south strip to the
# middle channel, and from there by equal branches to every second channel.
# Each of those channels takes a spine up to the channel between the rows and
# on to the north strip, with a tap in the south strip, one between the rows
# and one in the north strip. The west column has a tap of its own at the
# root. The tree builder then balances every tap against the others, the
# tiles' clock pins with their internal insertion delay included. Its wires
# are estimated on M5, which has about a third of the resistance per um that
# the platform gives clock wires.
set clock_port clk
set trunk_buffer BUFx12f_ASAP7_75t_L
set trunk_height 9.72
set trunk_step 90.0
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_skew_limit 25

# Repair after the tree
# Setup is repaired at SS and hold at FF with both corners loaded. The margins
# cover the step from estimated to extracted wires.
set timing_corners {SS FF}
set setup_margin 10
set hold_margin 10
set hold_buffers {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Repair on the routes
# On global routes and extracted wires hold is repaired to just below zero.
# The repair pads every end within a positive margin against crosstalk, which
# sign-off does not count and which took some 2,800 buffers at each step.
set route_hold_margin -0.5

# ECO on the routed block
# Setup is repaired with a small margin on the extracted wires, which moved
# the broadcasts to the eastern links by about 1 ps from one extraction to
# the next. Ends whose hold slack is under the floor get a hold buffer, if
# their setup slack is over the second floor. The extraction is the
# sign-off's own, on which this flow's hold at registers equals the
# sign-off's within 0.1 ps, so the floor is the margin that sign-off keeps.
set eco_setup_margin 5.0
set eco_hold_floor 10.0
set eco_hold_setup_floor 60.0
set eco_hold_buffer HB1xp67_ASAP7_75t_L

# Fill
# Every gap in the rows takes a filler or decap cell of its neighbours'
# flavour, so that each row is whole. The taps stay where they are.
set fill_cells {}
foreach flavour {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}

# Revision settings
# A revision's own settings follow the release's and take their place
if {$revision ne ""} {
    source flow/eq_top/revision_$revision.tcl
}
