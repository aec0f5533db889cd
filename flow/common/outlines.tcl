# Outline sizes

# Give each outline its tile core and block aspect
# The compact tile makes the array and strips about 2:1 by themselves, so its
# block takes aspect 0, which leaves the west column at its least width.
set outline_table {
    release {tile_core {55.242 135.000} block_aspect 2.0}
    compact {tile_core {60.048 124.200} block_aspect 0}
}

# Pick the build's outline, release unless OUTLINE names another
if {[info exists ::OUTLINE] && $::OUTLINE ne ""} {
    set outline $::OUTLINE
} elseif {[info exists ::env(OUTLINE)] && $::env(OUTLINE) ne ""} {
    set outline $::env(OUTLINE)
} else {
    set outline release
}
if {![dict exists $outline_table $outline]} {
    error "outlines: no outline '$outline'; the outlines are [dict keys $outline_table]"
}
lassign [dict get $outline_table $outline tile_core] outline_tile_core_width outline_tile_core_height
set outline_block_aspect [dict get $outline_table $outline block_aspect]

# Add a margin of one row height around the tile's core
set outline_tile_margin 1.08
set outline_tile_die_width [format %.3f [expr {$outline_tile_core_width + 2 * $outline_tile_margin}]]
set outline_tile_die_height [format %.3f [expr {$outline_tile_core_height + 2 * $outline_tile_margin}]]
