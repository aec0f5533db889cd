# Extraction of a routed layout

# Read the layers, the cells and any hardened blocks, then the layout
foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Give each cut layer the via resistance of the kit's wire values
# The technology LEF has none, and the kit states them in ohms times 1,000
# for the wire estimates.
set rc [open $::env(EXTRACT_RC)]
set vias 0
foreach line [split [read $rc] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer resistance]} {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$resistance * 1000.0}]
        incr vias
    }
}
close $rc
if {$vias == 0} {
    error "extract_routed: no via resistance in $::env(EXTRACT_RC)"
}

# Extract with the kit's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "extract_routed: wrote $::env(EXTRACT_SPEF) from $::env(EXTRACT_DEF), with $vias via resistances"
