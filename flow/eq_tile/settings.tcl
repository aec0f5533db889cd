# Tile layout settings

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/common/scan.tcl

set design eq_tile
set build_dir build/[grade_level eq_tile]
set flow_sdc constraints/eq_tile_flow.sdc

# Threads, as the make rule pins them for the stage
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Floorplan
# The core holds the synthesized cells and the growth of the scan swap at 58%
# utilization, with a height of whole 5.4 um steps and a width of whole
# sites. The release outline, set at RTL freeze with an aspect of about 2.4,
# is 55.242 x 135.000 um; every speed grade keeps it, so that the grades are
# drop-in replacements, and the floorplan reports each grade's own
# utilization in it. The compact outline is 60.048 x 124.200 um, which brings
# the block to about 2:1 without a padded west column. The outline table
# gives both (flow/common/outlines.tcl).
set core_width $outline_tile_core_width
set core_height $outline_tile_core_height
set core_margin $outline_tile_margin
set height_step 5.4
set tap_distance 25

# Pins
# Inputs and the configuration, error and scan ports leave the south edge and
# the symbols the north edge, on M5, spread over the edge in data-flow order.
set pin_layer M5
set pin_corner_keepout 1.5

# M6 bands for the block
# Every period of 90 M6 tracks gives its first 30 to the block, above the
# tile, as a horizontal routing blockage over the full width. Band edges lie
# midway between tracks.
set m6_pitch 0.064
set m6_first_track 0.016
set band_period_tracks 90
set band_tracks 30

# Power grid
# M6 straps run in pairs between the bands, on the band period. M5 straps
# tie them to the M2 rails.
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m5_strap_offset 0.3
set m6_strap_width 0.288
set m6_strap_spacing 0.096

# Scan
set scan_chains 8
set scan_enable_port scan_en

# Placement
# Each data port gets an LVT buffer of its own, which repair may size. The
# scan outputs keep the strong buffer and last flop given here.
set place_density 0.65
set port_buffer BUFx3_ASAP7_75t_L
set scan_out_buffer BUFx6f_ASAP7_75t_L
set scan_out_flop SDFHx4_ASAP7_75t_L

# Clock tree
# The tree is estimated on M5, which has about a third of the resistance per
# um that the platform gives clock wires. Its cells are LVT buffers, and the
# skew bound leaves room within the port registers' share of the period.
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_skew_limit 25

# Repair after the tree
# Setup is repaired at SS and hold at FF with both corners loaded. The margins
# cover the step from estimated to extracted wires, and the few ps by which
# hold in the block reads worse in flat timing.
set timing_corners {SS FF}
set setup_margin 10
set hold_margin 10

# Scan inputs for the block
# The block's scan input chains to its eastern tiles run about 570 um from
# its west edge in one functional cycle, and at the 19 GBd grade they miss by
# up to 32 ps. Inside the tile each scan input passes three or four hold
# buffers that the repairs put in, which leave 15 to 26 ps of hold in hand at
# FF and cost about 100 ps at SS; the repair pads past its margin there. At
# that grade the ECO, after its hold repair, takes the hold buffers nearest
# the first flop off each scan input as long as hold at FF keeps
# scan_hold_floor ps on the netlist. The floor covers the tile's Liberty
# view, which read up to 5 ps less hold at these ports than the netlist
# (-1.1 ps in shift mode at FF with a floor of 4 ps). In the block these
# inputs have well over 100 ps of hold, from the block's repeater chains.
set trim_scan_hold [expr {$grade ne "g17"}]
set scan_hold_floor 10.0

# ECO on the routed tile
# The ECO repairs on the sign-off's own extraction, and keeps 5 ps of hold
# for the tile's placement in the block, where flat timing reads hold a few
# ps worse than the tile alone.
set eco_hold_margin 5

# Routing
# Signals stay on M2 to M6, and the tree's upper nets on M4 to M6. The M6
# bands are routing obstructions, which both routers keep clear.
set signal_layers M2-M6
set clock_layers M4-M6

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
    source flow/eq_tile/revision_$revision.tcl
}
