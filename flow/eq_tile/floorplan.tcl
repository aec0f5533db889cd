# Tile floorplan

source flow/eq_tile/settings.tcl

# Read the netlist
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib [corner_libs SS $flavours] {
    read_liberty $lib
}
set_dont_use $dont_use
read_verilog $build_dir/synth.v
link_design $design
read_sdc $flow_sdc

# Add the growth of the scan swap to the cell area
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_growth 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin eq ""} continue
    set twin_master [$db findMaster $twin]
    incr flops
    set scan_growth [expr {$scan_growth + double([$twin_master getWidth] - [$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set synth_area [cell_area]
set area [expr {$synth_area + $scan_growth}]
puts [format "floorplan: %.1f um2 of cells and %.1f um2 of scan growth on %d flops" $synth_area $scan_growth $flops]

# The core of the build's outline, in whole sites and rows
set site_width 0.054
foreach {size step} [list $core_width $site_width $core_height $height_step] {
    if {abs($size / $step - round($size / $step)) > 1e-6} {
        error "floorplan: the core's $size um is not a whole number of $step um steps"
    }
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.2f%%" \
    $core_width $core_height $die_width $die_height [expr {100 * $area / ($core_width * $core_height)}]]

# Make the rows and tracks
initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
    -site $site
source $platform_dir/openRoad/make_tracks.tcl

# Keep M1 for the rails and everything above M6 for the block
set_routing_layers -signal M2-M6 -clock M4-M6

# Place the taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

save_stage 1_floorplan
