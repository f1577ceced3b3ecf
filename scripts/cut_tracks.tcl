read_db $env(OUT)/final.odb
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# SUPPLY SHAPES ON THE HORIZONTAL LAYERS
set shapes {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set parts [expr {[$sbox isVia] ? [$sbox getViaBoxes] : [list $sbox]}]
            foreach part $parts {
                set layer [[$part getTechLayer] getName]
                if {$layer in {M4 M6}} {
                    lappend shapes [list $layer [$part xMin] [$part yMin] [$part xMax] [$part yMax]]
                }
            }
        }
    }
}

# NET SPANS
# A net spans the cut between the leftmost and rightmost of its cells and ports.
set spans {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set xs {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    if {[llength $xs] > 1} { lappend spans [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]] }
}

proc crossing_nets {x} {
    set count 0
    foreach span $::spans { if {[lindex $span 0] < $x && $x < [lindex $span 1]} { incr count } }
    return $count
}

proc blocked_height {layer x spacing} {
    set intervals {}
    foreach shape $::shapes {
        lassign $shape name x0 y0 x1 y1
        if {$name eq $layer && $x0 <= $x && $x <= $x1} { lappend intervals [list [expr {$y0 - $spacing}] [expr {$y1 + $spacing}]] }
    }
    set total 0
    set end -1e12
    foreach interval [lsort -real -index 0 $intervals] {
        lassign $interval low high
        if {$low > $end} {
            set total [expr {$total + $high - $low}]
            set end $high
        } elseif {$high > $end} {
            set total [expr {$total + $high - $end}]
            set end $high
        }
    }
    return $total
}

# WORST CUT
set step [expr {5 * $micron}]
set worst_x 0
set worst_count 0
for {set x $step} {$x < [$die xMax]} {incr x $step} {
    set count [crossing_nets $x]
    if {$count > $worst_count} { set worst_count $count; set worst_x $x }
}

# The stacks stand in columns, so the cut is moved across 6 um to meet the worst column.
set m6_blocked 0
for {set x $worst_x} {$x < $worst_x + 6 * $micron} {incr x 20} {
    set m6_blocked [expr {max($m6_blocked, [blocked_height M6 $x [expr {0.032 * $micron}]])}]
}
puts [format "cut: worst cut at x = %.1f um, %d nets" [expr {$worst_x / double($micron)}] $worst_count]
puts [format "cut: M6 blocked by supply shapes at a stack column %.2f um" [expr {$m6_blocked / double($micron)}]]
