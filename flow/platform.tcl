# SPEED GRADE
# GRADE names a speed grade other than the released 800 MHz one (the plan, Speed grade at 900 MHz).
# Its functional constraints are constraints/LEVEL_GRADE.func.sdc and its own settings
# flow/LEVEL_GRADE.tcl; shift mode is the same in every grade.
set ::grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : ""}]
proc level_sdc {level mode} {
    if {$mode eq "func" && $::grade ne ""} { return constraints/${level}_$::grade.func.sdc }
    return constraints/$level.$mode.sdc
}

# KIT
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
    $platform_dir/lef/fakeregfile_64x64.lef \
    $platform_dir/lef/fakeregfile_128x64.lef]
set macro_libs [list \
    $lib_dir/fakeregfile_64x64.lib \
    $lib_dir/fakeregfile_128x64.lib]
set rc_file $platform_dir/setRC.tcl

# LVT comes first: the first library sets the units, and it gives flops and clock buffers their flavour.
set flavours {LVT RVT SLVT}

proc kit_libs {corner} {
    global lib_dir flavours
    set libs {}
    foreach vt $flavours {
        # SIMPLE RVT at FF comes in two releases: the older one is the platform's own.
        foreach group {INVBUF SIMPLE AO OA} {
            lappend libs [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
        }
        lappend libs {*}[glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
    }
    return $libs
}

# CELLS
# DFFHQx4 has no scan twin, and SDFH* only enter by the scan swap. The fractional drive cells crowd pins.
set dont_use_cells {DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF* *x1p*_ASAP7* *xp*_ASAP7*}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set tap_cell TAPCELL_ASAP7_75t_L
# A gap takes fillers of the flavour beside it, so every flavour has its own.
set filler_cells {}
foreach vt {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend filler_cells ${cell}_ASAP7_75t_$vt
    }
}
set site asap7sc7p5t

# SOURCES
# The design's JSON lists the RTL in reading order, package first, with * allowed.
proc design_files {top {root .}} {
    set channel [open designs/$top.json]
    set design [read $channel]
    close $channel
    regexp {"files":\s*\[([^\]]*)\]} $design -> listed
    set files {}
    foreach pattern [regexp -all -inline {"[^"]+"} $listed] {
        lappend files {*}[lsort [glob $root/[string trim $pattern {"}]]]
    }
    return $files
}
