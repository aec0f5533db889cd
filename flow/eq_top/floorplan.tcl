# Block top floorplan

source flow/eq_top/settings.tcl

# Read the netlist
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $tile_lef
foreach lib [corner_libs SS $flavours] {
    read_liberty $lib
}
read_liberty [tile_lib SS]
read_verilog $build_dir/synth.v
link_design $design
read_sdc $flow_sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# Plain instance name, without the escapes of the netlist
proc plain_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

# Find the tiles
set tile_master [$db findMaster $tile_cell]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set tiles [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_cell} continue
    if {![regexp {^u_tile_([0-9]+)$} [plain_name $inst] -> index]} {
        error "floorplan: tile instance [plain_name $inst] is not named u_tile_N"
    }
    dict set tiles $index $inst
}
set tile_count [expr {$tile_columns * $tile_rows}]
for {set index 0} {$index < $tile_count} {incr index} {
    if {![dict exists $tiles $index]} {
        error "floorplan: u_tile_$index is missing"
    }
}
puts [format "floorplan: %d tiles of %.3f x %.3f um" $tile_count $tile_width $tile_height]

# Sort the top's cells into the parts of the floorplan
proc part_of {name} {
    global west_instances north_instances south_instances link_pattern
    foreach prefix $west_instances {
        if {[string first "$prefix." $name] == 0} { return west }
    }
    foreach prefix $north_instances {
        if {[string first "$prefix." $name] == 0} { return north }
    }
    foreach prefix $south_instances {
        if {[string first "$prefix." $name] == 0} { return south }
    }
    if {[regexp $link_pattern $name]} { return south }
    return free
}

# Count each part's area with the growth of the scan swap
set area [dict create west 0.0 north 0.0 south 0.0 free 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [$db findMaster $twin]
    }
    set part [part_of [plain_name $inst]]
    dict set area $part [expr {[dict get $area $part] + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
dict for {part value} $area {
    puts [format "floorplan: %-5s %8.1f um2 of cells after the scan swap" $part $value]
}

# Size the tile array and the strips
set array_width [expr {$tile_columns * $tile_width + ($tile_columns - 1) * $channel}]
set array_height [expr {$tile_rows * $tile_height + ($tile_rows - 1) * $channel}]
set south_share [expr {[dict get $area south] + [dict get $area free]}]
set south_strip [snap_up [expr {max($south_strip_least, $south_share / $strip_utilization / $array_width)}] $y_grid]
set north_strip [snap_up [expr {max($north_strip_least, [dict get $area north] / $strip_utilization / $array_width)}] $y_grid]
set core_height [expr {$south_strip + $array_height + $tile_halo + $north_strip}]
set core_height [snap_up $core_height $y_grid]
set die_height [expr {$core_height + 2 * $core_margin}]

# Widen the west column until the block is about twice as wide as it is tall
set west_least [expr {max($west_column_least, [dict get $area west] / $strip_utilization / $core_height)}]
set core_width [expr {max($block_aspect * $die_height - 2 * $core_margin, $west_least + $array_width + $tile_halo)}]
set core_width [snap_up $core_width $x_grid]
set die_width [expr {$core_width + 2 * $core_margin}]
set west_column [expr {$core_width - $array_width - $tile_halo}]
puts [format "floorplan: south strip %.2f um, north strip %.2f um, west column %.2f um" $south_strip $north_strip $west_column]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, aspect %.3f" \
    $die_width $die_height $core_width $core_height [expr {$die_width / $die_height}]]

# Make the rows and tracks
initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
    -site $site
source $platform_dir/openRoad/make_tracks.tcl

# Place the tiles, subcarriers 0 to 7 west to east in the south row
set array_x [snap [expr {$core_margin + $west_column}] $x_grid]
set array_y [snap [expr {$core_margin + $south_strip}] $y_grid]
set column_x {}
set row_y {}
for {set column 0} {$column < $tile_columns} {incr column} {
    lappend column_x [snap [expr {$array_x + $column * ($tile_width + $channel)}] $x_grid]
}
for {set row 0} {$row < $tile_rows} {incr row} {
    lappend row_y [snap [expr {$array_y + $row * ($tile_height + $channel)}] $y_grid]
}
dict for {index inst} $tiles {
    set column [expr {$index % $tile_columns}]
    set row [expr {$index / $tile_columns}]
    set x [lindex $column_x $column]
    set y [lindex $row_y $row]
    $inst setOrient R0
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "floorplan: u_tile_%-2d at (%.3f, %.3f)" $index $x $y]
}

# Keep the top's cells off the tiles and their halos
dict for {index inst} $tiles {
    set box [$inst getBBox]
    set halo [expr {round($tile_halo * $dbu)}]
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Leave the channels to repeaters and clock buffers
# Soft blockages keep the placer's logic out of the channels, while buffering
# and legalization may still use their rows.
set array_east [expr {[lindex $column_x end] + $tile_width}]
set array_north [expr {[lindex $row_y end] + $tile_height}]
for {set column 1} {$column < $tile_columns} {incr column} {
    set west_edge [expr {[lindex $column_x [expr {$column - 1}]] + $tile_width}]
    set blockage [odb::dbBlockage_create $block \
        [expr {round($west_edge * $dbu)}] [expr {round($array_y * $dbu)}] \
        [expr {round([lindex $column_x $column] * $dbu)}] [expr {round($array_north * $dbu)}]]
    $blockage setSoft
}
for {set row 1} {$row < $tile_rows} {incr row} {
    set south_edge [expr {[lindex $row_y [expr {$row - 1}]] + $tile_height}]
    set blockage [odb::dbBlockage_create $block \
        [expr {round($array_x * $dbu)}] [expr {round($south_edge * $dbu)}] \
        [expr {round($array_east * $dbu)}] [expr {round([lindex $row_y $row] * $dbu)}]]
    $blockage setSoft
}

# Cut the rows around the tiles and place the taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $tile_halo -halo_width_y $tile_halo

# Make a region of a box and put the given cells in its group
proc make_region {name box members} {
    global block dbu
    set region [odb::dbRegion_create $block $name]
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "floorplan: region %-14s %5d cells in (%.2f %.2f %.2f %.2f)" $name [llength $members] {*}$box]
}

# Collect the registers and clock gates of each region, with their area
# Synthesis names only these cells after their module, so a region holds
# them alone and the placer keeps out every other cell. Each region therefore
# takes only part of its strip, and the logic between the registers goes
# beside it.
set members [dict create west {}]
set member_area [dict create west 0.0]
for {set column 0} {$column < $tile_columns} {incr column} {
    dict set members column_$column {}
    dict set member_area column_$column 0.0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    set name [plain_name $inst]
    if {[regexp $link_pattern $name -> index]} {
        set key column_[expr {$index % $tile_columns}]
    } elseif {[part_of $name] eq "west"} {
        set key west
    } else {
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [$db findMaster $twin]
    }
    dict lappend members $key $inst
    dict set member_area $key [expr {[dict get $member_area $key] + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Keep the AHB-Lite, crossing, common registers and reset synchronizer in a
# band of the west column beside the tile array, so that the broadcasts along
# the south strip start as far east as they can. The AHB-Lite paths to the
# west pins have more than a nanosecond to spare.
set core_south $core_margin
set core_north [expr {$core_margin + $core_height}]
set west_width [expr {max($west_region_least, [dict get $member_area west] / $region_utilization / $core_height)}]
set west_width [snap_up $west_width $x_grid]
set west_east [expr {$array_x - $tile_halo}]
make_region west_column [list [expr {$west_east - $west_width}] $core_south $west_east $core_north] [dict get $members west]

# Keep each column's two tile links at the foot of the south strip under it
set column_pitch [expr {$tile_width + $channel}]
set link_height 0.0
for {set column 0} {$column < $tile_columns} {incr column} {
    set link_height [expr {max($link_height, [dict get $member_area column_$column] / $region_utilization / $column_pitch)}]
}
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set link_north [expr {$core_south + [snap_up $link_height $row_height]}]
for {set column 0} {$column < $tile_columns} {incr column} {
    set west_edge [expr {[lindex $column_x $column] - ($column == 0 ? 0 : $channel / 2)}]
    set east_edge [expr {[lindex $column_x $column] + $tile_width + ($column == $tile_columns - 1 ? 0 : $channel / 2)}]
    make_region link_column_$column [list $west_edge $core_south $east_edge $link_north] [dict get $members column_$column]
}

save_stage 1_floorplan
