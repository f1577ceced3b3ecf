# RELEASED PINS
# Each signal port gets exactly the box, layer and status that the released layout gave it.
proc place_released_pins {table} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set channel [open $table]
    set text [read -nonewline $channel]
    close $channel
    if {![regexp {in units of 1/(\d+) um} $text -> units]} { error "$table gives no units" }
    set scale [expr {[$block getDbUnitsPerMicron] / $units}]

    set placed {}
    foreach line [split $text \n] {
        if {[string match #* $line]} continue
        if {[llength $line] != 7} { error "$table: cannot read '$line'" }
        lassign $line name layer x1 y1 x2 y2 status
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { error "$table: no port $name" }
        foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] \
            [expr {$x1 * $scale}] [expr {$y1 * $scale}] [expr {$x2 * $scale}] [expr {$y2 * $scale}]
        $bpin setPlacementStatus [string map {FIXED FIRM} $status]
        dict set placed $name 1
    }
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        if {![dict exists $placed [$bterm getName]]} { error "$table has no pin [$bterm getName]" }
    }
    utl::report "pins: [dict size $placed] placed as released ($table)"
}
