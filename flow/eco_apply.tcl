set from [expr {[info exists ::env(FROM)] && $::env(FROM) ne "" ? $::env(FROM) : "final"}]
source flow/load.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set to $::env(TO)

# EDIT LIST
# One Tcl list a line: net NAME, move INSTANCE PIN FROM TO, cell NAME MASTER X Y PINS, remove NAME.
set edits [dict create net {} move {} cell {} remove {}]
set channel [open $to/edits.txt]
while {[gets $channel line] >= 0} {
    dict lappend edits [lindex $line 0] [lrange $line 1 end]
}
close $channel

proc edit_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco: net $name is not in the database" }
    return $net
}

# NETS
foreach entry [dict get $edits net] {
    odb::dbNet_create $block [lindex $entry 0]
}

# RECONNECTIONS
# Each move is checked against the net it leaves, so an edit list made from another netlist stops here.
foreach entry [dict get $edits move] {
    lassign $entry name pin from net
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: instance $name is not in the database" }
    set iterm [$inst findITerm $pin]
    if {[[$iterm getNet] getName] ne $from} { error "eco: $name/$pin is not on $from" }
    $iterm disconnect
    $iterm connect [edit_net $net]
}

foreach entry [dict get $edits remove] {
    odb::dbInst_destroy [$block findInst [lindex $entry 0]]
}

# CELLS
# A register's name keeps its brackets escaped, as the base's registers do, so that the DEF and
# the extracted parasitics name it alike.
set new_insts {}
foreach entry [dict get $edits cell] {
    lassign $entry name master_name x y pins
    set inst [odb::dbInst_create $block [$db findMaster $master_name] [string map {[ \\[ ] \\]} $name]]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect [edit_net $net]
    }
    lappend new_insts [list $inst [list $x $y]]
}
global_connect

# ROW OCCUPANCY
# Fill and decaps give way to the new cells; every other cell, tap and macro stays where it is.
proc is_fill {inst} {
    return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_base [[[lindex [$block getRows] 0] getBBox] yMin]
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken {}
set fill_at {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} { continue }
    set box [$inst getBBox]
    set first [expr {$row_base + (([$box yMin] - $row_base) / $row_height) * $row_height}]
    for {set y $first} {$y < [$box yMax]} {incr y $row_height} {
        if {[is_fill $inst]} {
            dict lappend fill_at $y [list [$box xMin] [$box xMax] [$inst getName]]
        } else {
            dict lappend taken $y [list [$box xMin] [$box xMax]]
        }
    }
}
foreach blockage [$block getBlockages] {
    set box [[$blockage getBBox] getBox]
    foreach y [dict keys $rows] {
        if {$y + $row_height > [$box yMin] && $y < [$box yMax]} {
            dict lappend taken $y [list [$box xMin] [$box xMax]]
        }
    }
}

proc is_free {y x width} {
    global taken
    if {![dict exists $taken $y]} { return 1 }
    foreach span [dict get $taken $y] {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} { return 0 }
    }
    return 1
}

# PLACEMENT
# Each cell takes the free span nearest to the spot the edit list gives, searched row by row
# outward. Nothing is routed here.
set search_rows 12
set search_sites 400
set fill_removed 0
foreach entry $new_insts {
    lassign $entry inst near
    lassign $near near_x near_y
    set width [[$inst getMaster] getWidth]
    set best {}
    foreach y [dict keys $rows] {
        if {abs($y - $near_y) > $search_rows * $row_height} { continue }
        foreach row [dict get $rows $y] {
            lassign $row row_min row_max orient
            set start [expr {$row_min + (($near_x - $row_min) / $site_width) * $site_width}]
            for {set step 0} {$step < $search_sites} {incr step} {
                foreach x [list [expr {$start + $step * $site_width}] [expr {$start - $step * $site_width}]] {
                    if {$x < $row_min || $x + $width > $row_max || ![is_free $y $x $width]} { continue }
                    set cost [expr {abs($x - $near_x) + abs($y - $near_y)}]
                    if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $x $y $orient] }
                    break
                }
                if {$best ne "" && $step * $site_width > [lindex $best 0]} { break }
            }
        }
    }
    if {$best eq ""} { error "eco: no free span near $near for [$inst getName]" }
    lassign $best cost x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict lappend taken $y [list $x [expr {$x + $width}]]
    if {[dict exists $fill_at $y]} {
        foreach span [dict get $fill_at $y] {
            lassign $span fill_min fill_max name
            set fill [$block findInst $name]
            if {$x < $fill_max && $x + $width > $fill_min && $fill ne "NULL"} {
                odb::dbInst_destroy $fill
                incr fill_removed
            }
        }
    }
    utl::report "eco: [$inst getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}], [expr {$cost / 1000.0}] um from its spot"
}

# The fill that gave way leaves gaps beside the new cells.
utl::report "eco: [llength $new_insts] cells placed, $fill_removed fill and decap cells taken out"
filler_placement $filler_cells
global_connect
check_placement

write_db $to/patched.odb
write_def $to/patched.def
write_verilog $to/patched_db.v
