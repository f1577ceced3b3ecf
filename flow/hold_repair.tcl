# HOLD CELLS
# A level may name cells that serve hold repair alone (hold_cells), and options for it (hold_options).
if {![info exists hold_options]} { set hold_options {} }
if {![info exists hold_cells]} { set hold_cells {} }

# The buffers and inverters at the ports are kept while the hold cells are free, since hold repair
# would otherwise size a port's own buffer down to a delay cell, which is no port buffer.
proc port_buffers {} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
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
    foreach cell $kept { set_dont_touch $cell }
    unset_dont_use $::hold_cells
    uplevel 1 $command
    set_dont_use $::hold_cells
    foreach cell $kept { unset_dont_touch $cell }
}
