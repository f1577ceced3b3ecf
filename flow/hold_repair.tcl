# HOLD CELLS
# A level may name cells that serve hold repair alone (hold_cells).
if {![info exists hold_cells]} { set hold_cells {} }

# The ports' nets and their buffers and inverters are kept while the hold cells are free. Hold
# repair otherwise sized a port's own buffer down to a delay cell, or put one between the port and
# its buffer, and the port stage then had to put a buffer in front of it (run top-route-10).
proc port_buffers {} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        lappend found [get_nets [$net getName]]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { lappend found [get_cells [$inst getName]] }
        }
    }
    return $found
}

proc with_hold_cells {command} {
    if {[llength $::hold_cells] == 0} {
        uplevel 1 $command
        return
    }
    set kept [port_buffers]
    foreach object $kept { set_dont_touch $object }
    unset_dont_use $::hold_cells
    uplevel 1 $command
    set_dont_use $::hold_cells
    foreach object $kept { unset_dont_touch $object }
}
