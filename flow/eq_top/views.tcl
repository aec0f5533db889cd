# Block top views for chip integration

source flow/eq_top/settings.tcl

# Read one corner alone, so that the view holds only its delays
set corner $::env(VIEW_CORNER)
set suffix [string tolower $corner]
foreach lib [corner_libs $corner $flavours] {
    read_liberty $lib
}
read_liberty [tile_lib $corner]
read_db $build_dir/final.odb

# Time the functional mode on the routed wires and the built trees, without a
# driver on the clock ports
set clock_driver 0
set ::clock_tree_built 1
read_sdc constraints/eq_top_func.sdc
set_propagated_clock [all_clocks]
set_wire_estimates
read_spef $build_dir/final.spef

# Write the timing model
set views $build_dir/views
file mkdir $views
write_timing_model -library_name eq_top_$suffix -cell_name $design $views/eq_top_$suffix.lib
puts "views: wrote $views/eq_top_$suffix.lib"
if {$corner ne "SS"} {
    exit
}

# Copy the parasitics, which serve every corner
file copy -force $build_dir/final.spef $views/eq_top.spef
puts "views: wrote $views/eq_top.spef"

# Add the M8 straps of the mesh to the supply pins, which the grid gives
# only on M9, so that the abstract shows both layers of the supply. The
# database is not saved, so the layout keeps its own pins.
set block [ord::get_db_block]
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    set added 0
    foreach swire [[$block findNet $name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M8"} continue
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
            $pin setPlacementStatus FIRM
            incr added
        }
    }
    if {!$added} {
        error "views: $name has no M8 strap to show as a pin"
    }
    puts "views: $name pin takes $added M8 straps"
}

# Write the abstract
write_abstract_lef $views/eq_top.lef
puts "views: wrote $views/eq_top.lef"

# Write the constraints of the functional mode with ideal clocks, as the
# chip's flow reads them before its own tree is built
set ::clock_tree_built 0
set clock_driver 1
read_sdc constraints/eq_top_func.sdc
unset_propagated_clock [all_clocks]
write_sdc $views/eq_top.sdc
puts "views: wrote $views/eq_top.sdc"
