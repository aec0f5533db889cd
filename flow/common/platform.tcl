# ASAP7 views and cell choices

# Speed grade of the build, as make exports it (constraints/grades.sdc gives
# its period), and its outline (flow/common/outlines.tcl gives its sizes)
source flow/common/outlines.tcl
set grade [expr {[info exists ::env(GRADE)] && $::env(GRADE) ne "" ? $::env(GRADE) : "g17"}]

# Revision of the build, as make exports it: none for the released design
set revision [expr {[info exists ::env(REV)] ? $::env(REV) : ""}]

# The folder under build/ in which a design builds: g17 on the release
# outline in the design's own name, another grade, outline or revision
# appended
proc grade_level {design} {
    set level $design
    if {$::grade ne "g17"} {
        append level _$::grade
    }
    if {$::outline ne "release"} {
        append level _$::outline
    }
    if {$::revision ne ""} {
        append level _rev$::revision
    }
    return $level
}

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# Liberty of one corner (SS, TT or FF), for the threshold flavours given
proc corner_libs {corner flavours} {
    global lib_dir
    set files {}
    foreach vt $flavours {
        foreach group {AO INVBUF OA SIMPLE} {
            lappend files {*}[lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]]
        }
        lappend files {*}[glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
    }
    return $files
}

# LVT is the default flavour of every cell, and SLVT is given by slack
set flavours {LVT SLVT}
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

# Bar the weakest sizes, which crowd the pins, and the flops and latches
# that the design has no use for. DFFHQx4 and the flop with asynchronous set
# and clear have no scan twin.
set dont_use {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    DFFASRHQN*_ASAP7*
    DFFHQx4_ASAP7*
    DFFL*_ASAP7*
    DHL*_ASAP7*
    DLL*_ASAP7*
    SDFL*_ASAP7*
}

# The reset synchronizer of the block top asserts asynchronously, so the
# top's synthesis alone frees this flop with clear. It is not scanned.
set async_clear_cell DFFASRHQNx1_ASAP7_75t_L

# Keep synthesis off the scan flops, which come in with the scan swap and
# which repair may then size
set synth_dont_use [concat $dont_use {SDFH*_ASAP7*}]

set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
