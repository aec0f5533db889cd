# Extraction of routed wires

# Extract the routed wires of a DEF into a SPEF file and time every corner
# with it
# The open extractor runs in a session of its own, on the DEF, with the kit's
# rules and via resistances. The place-and-route tool's own extraction gave
# long wires up to 25% more delay and short ones up to 20% more capacitance
# than the sign-off's, which this extractor makes.
# Each corner reads the file on its own, because a single read leaves the
# other corners of the session on their earlier parasitics.
proc extract_wires {def spef} {
    set lefs [concat [list $::tech_lef] $::cell_lefs]
    if {[info exists ::tile_lef]} {
        lappend lefs $::tile_lef
    }
    set ::env(EXTRACT_LEFS) $lefs
    set ::env(EXTRACT_DEF) $def
    set ::env(EXTRACT_SPEF) $spef
    set ::env(EXTRACT_RC) $::platform_dir/setRC.tcl
    set ::env(EXTRACT_RULES) $::platform_dir/rcx_patterns.rules
    set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
    file delete -force $spef
    exec openroad -exit -no_init -threads $threads flow/common/extract_routed.tcl >@ stdout 2>@ stderr
    if {![file exists $spef]} {
        error "extraction: no $spef from $def"
    }
    foreach corner $::stage_corners {
        if {[llength $::stage_corners] > 1} {
            read_spef -corner $corner $spef
        } else {
            read_spef $spef
        }
    }
    puts "stage: timing on the wires of $spef"
}
