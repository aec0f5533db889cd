# Electrical repair

source flow/eq_tile/settings.tcl
open_stage 8_place_global

# Buffer the data ports, so that no port meets logic of its own
buffer_ports -buffer_cell $port_buffer

# Size the scan outputs for the block
# The last flop of each chain and its port buffer take strong LVT cells and
# keep them, because the block carries scan_out to its west edge within one
# functional cycle. Repair would size them only as far as the tile's own
# budget asks.
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
# Buffers that timing-driven placement put between the last flop of a chain
# and its port buffer, which would keep the flop from driving it
proc buffers_behind {buffer} {
    set found {}
    set inst [driver [[$buffer findITerm A] getNet]]
    while {$inst ne "" && [string match BUF* [[$inst getMaster] getName]]} {
        lappend found [$inst getName]
        set inst [driver [[$inst findITerm A] getNet]]
    }
    return $found
}

# Inverter pairs that timing-driven placement put there are taken out, and
# the port buffer is tied to the net before them. The second inverter of a
# pair drives only the port buffer; the first may drive other logic as well,
# and then stays for it. On the compact outline, placement's rebuffering
# took scan_out[3] from its flop through a functional inverter and one of
# its own.
proc inverter_pairs_behind {buffer} {
    set taken {}
    while 1 {
        set net [[$buffer findITerm A] getNet]
        set second [driver $net]
        if {$second eq "" || ![string match INV* [[$second getMaster] getName]]} break
        set middle [[$second findITerm A] getNet]
        set first [driver $middle]
        if {$first eq "" || ![string match INV* [[$first getMaster] getName]]} break
        if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} break
        set source [[$first findITerm A] getNet]
        lappend taken [$second getName]
        [$buffer findITerm A] disconnect
        odb::dbInst_destroy $second
        odb::dbNet_destroy $net
        if {[llength [$middle getITerms]] == 1 && [llength [$middle getBTerms]] == 0} {
            lappend taken [$first getName]
            odb::dbInst_destroy $first
            odb::dbNet_destroy $middle
        }
        [$buffer findITerm A] connect $source
    }
    return $taken
}

set block [ord::get_db_block]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port "scan_out\[$chain\]"
    set buffer [driver [[$block findBTerm $port] getNet]]
    if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
        error "repair: $port has no port buffer"
    }
    set pairs [inverter_pairs_behind $buffer]
    if {[llength $pairs]} {
        puts "repair: $port: took out [llength $pairs] inverters before its port buffer: $pairs"
    }
    set between [buffers_behind $buffer]
    if {[llength $between]} {
        puts "repair: $port: taking out [llength $between] buffers before its port buffer: $between"
        remove_buffers {*}$between
        set buffer [driver [[$block findBTerm $port] getNet]]
        if {[llength [buffers_behind $buffer]]} {
            error "repair: buffers stay between the last flop of $port and its port buffer"
        }
    }
    set flop [driver [[$buffer findITerm A] getNet]]
    if {$flop eq "" || [$flop findITerm SI] eq "NULL"} {
        error "repair: the buffer of $port is not driven by the last flop of its chain"
    }
    replace_cell [$buffer getName] $scan_out_buffer
    replace_cell [$flop getName] $scan_out_flop
    set_dont_touch [list [$buffer getName] [$flop getName]]
    puts "repair: $port from [$flop getName] ($scan_out_flop) through [$buffer getName] ($scan_out_buffer)"
}

estimate_parasitics -placement
repair_design
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 9_repair
