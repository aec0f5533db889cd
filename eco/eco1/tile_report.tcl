# ECO 1 timing of a tile layout

source flow/eq_tile/settings.tcl
set ::clock_tree_built 1
set label $::env(REPORT_LABEL)
set build_dir $::env(REPORT_LAYOUT)
open_stage final $timing_corners
foreach corner $timing_corners {
    read_spef -corner $corner $build_dir/final.spef
}
set block [ord::get_db_block]

# Find the bit-0 flops of the four error registers
set pins {}
foreach bit {0 4 8 12} {
    set inst [$block findInst "u_error.error\\\[$bit\\\]\$_DFF_P_"]
    if {$inst eq "NULL"} {
        error "eco1_report: no flop of error bit $bit in $build_dir"
    }
    lappend pins [get_pins "[$inst getName]/D"]
}

# Report the saturate stage and the whole tile
set setup [get_property [lindex [find_timing_paths -to $pins -path_delay max -scenes SS] 0] slack]
set hold [get_property [lindex [find_timing_paths -to $pins -path_delay min -scenes FF] 0] slack]
set cells 0
set physical [physical_masters]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $physical} {
        incr cells
    }
}
set line [format "%s: into the bit-0 flops setup %.1f ps at SS, hold %.1f ps at FF; tile setup %.1f ps at SS, hold %.1f ps at FF; %d cells" \
    $label $setup $hold [worst_slack -max -corner SS] [worst_slack -min -corner FF] $cells]
puts "eco1_report: $line"
set report [open $::env(ECO_REPORT) a]
puts $report $line
close $report
with_output_to_variable paths {report_checks -to $pins -path_delay max -scenes SS -format full -fields {fanout cap slew}}
set report [open $::env(ECO_REPORT).paths a]
puts $report "$label\n$paths"
close $report
