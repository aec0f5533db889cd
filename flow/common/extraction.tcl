# Extraction of routed wires

# Extract the routed wires into a SPEF file and time every corner with it
# Each corner reads the file on its own, because a single read leaves the
# other corners of the session on their earlier parasitics.
proc extract_wires {spef} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
    foreach corner $::stage_corners {
        if {[llength $::stage_corners] > 1} {
            read_spef -corner $corner $spef
        } else {
            read_spef $spef
        }
    }
    puts "stage: timing on the wires of $spef"
}
