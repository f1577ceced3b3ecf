set block [ord::get_db_block]

# SCAN ORDER BY CLOCK LEAF
# The chains were stitched by place before the tree, so two neighbours in a chain often hang on
# different leaves, and the hop from one to the next needed hold buffers for the skew between
# them (15,416 of the 25,304 hold buffers of run top-route-9). Each chain keeps its flops and its
# ends, and is stitched again leaf by leaf, so that most hops share their whole clock path.
proc is_repeater {inst} {
    expr {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]] && ![string match input* [$inst getName]] \
        && ![string match output* [$inst getName]]}
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# The net that feeds a scan input, behind the repeaters that repair put on the way.
proc scan_source {net} {
    global repeaters
    set inverted 0
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "" || ![is_repeater [$driver getInst]]} break
        set inst [$driver getInst]
        dict set repeaters [$inst getName] $inst
        if {[string match *INV* [[$inst getMaster] getName]]} { set inverted [expr {!$inverted}] }
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set input [$iterm getNet] }
        }
        set net $input
    }
    if {$inverted} { error "scan: an odd number of inverters lies before [$net getName]" }
    return $net
}

proc qn_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_QN"]
        $iterm connect $net
    }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Nearest neighbour from a point; returns the items in order and the last point.
proc nearest_tour {items point} {
    set order {}
    while {[llength $items] > 0} {
        set best 0
        set best_distance inf
        for {set i 0} {$i < [llength $items]} {incr i} {
            set d [distance [lindex $items $i 1] $point]
            if {$d < $best_distance} {
                set best $i
                set best_distance $d
            }
        }
        set item [lindex $items $best]
        lappend order [lindex $item 0]
        set point [lindex $item 1]
        set items [lreplace $items $best $best]
    }
    list $order $point
}

# CHAINS AS STITCHED
set repeaters [dict create]
set next [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} continue
    dict lappend next [[scan_source $net] getName] $inst
}

set chains {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
    # The first flop hangs on the port's buffer, or on the port itself.
    set head [$bterm getNet]
    foreach iterm [$head getITerms] {
        if {[string match input* [[$iterm getInst] getName]]} { set head [[[$iterm getInst] findITerm Y] getNet] }
    }
    if {![dict exists $next [$head getName]]} continue
    set flops {}
    set net $head
    while {[dict exists $next [$net getName]]} {
        set followers [dict get $next [$net getName]]
        if {[llength $followers] != 1} { error "scan: [$net getName] feeds [llength $followers] scan inputs" }
        set flop [lindex $followers 0]
        lappend flops $flop
        set net [qn_net $flop]
    }
    # The last flop feeds the port's buffer, or the port itself. Repair may have put repeaters
    # between the port's buffer and its pin, and these stay where they are.
    set port [$block findBTerm "scan_out\[$index\]"]
    set sink $port
    set driver [net_driver [$port getNet]]
    while {$driver ne "" && [is_repeater [$driver getInst]]} {
        set input ""
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} { set input [$iterm getNet] }
        }
        set driver [net_driver $input]
    }
    if {$driver ne "" && [string match output* [[$driver getInst] getName]]} {
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} { set sink $iterm }
        }
    }
    set tail [scan_source [$sink getNet]]
    if {[$tail getName] ne [$net getName]} { error "scan: chain $index ends at [$net getName], and scan_out\[$index\] is fed from [$tail getName]" }
    lappend chains [list $index $head $flops $sink [centre [lindex [$bterm getBPins] 0]]]
}

# NEW ORDER
# Leaves are visited nearest first from the chain's input, and the flops of each leaf nearest
# first from the last flop.
set report {}
set hops_before 0
set hops_after 0
foreach chain $chains {
    lassign $chain index head flops sink start
    set leaves [dict create]
    set previous ""
    foreach flop $flops {
        set leaf [[[$flop findITerm CLK] getNet] getName]
        dict lappend leaves $leaf $flop
        if {$previous ne "" && $previous ne $leaf} { incr hops_before }
        set previous $leaf
    }
    set groups {}
    dict for {leaf members} $leaves {
        set x 0
        set y 0
        foreach flop $members {
            lassign [centre $flop] fx fy
            set x [expr {$x + $fx}]
            set y [expr {$y + $fy}]
        }
        lappend groups [list $members [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]]
    }
    lassign [nearest_tour $groups $start] group_order point
    set order {}
    foreach members $group_order {
        lassign [nearest_tour [lmap flop $members { list $flop [centre $flop] }] $point] members point
        lappend order {*}$members
        incr hops_after
    }
    incr hops_after -1

    # Rewire: every scan input is taken off and put back in the new order.
    foreach flop $flops { [$flop findITerm SI] disconnect }
    set net $head
    foreach flop $order {
        [$flop findITerm SI] connect $net
        set net [qn_net $flop]
    }
    $sink disconnect
    $sink connect $net
    lappend report "scan_in\[$index\]: [llength $flops] flops on [dict size $leaves] leaves"
}

# Repeaters that fed scan inputs alone now drive nothing.
set removed 0
set changed 1
while {$changed} {
    set changed 0
    foreach name [dict keys $repeaters] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
        }
        if {$output ne "" && $output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} continue
        odb::dbInst_destroy $inst
        if {$output ne "" && $output ne "NULL"} { odb::dbNet_destroy $output }
        incr removed
        set changed 1
    }
}
utl::report "scan: [join $report {, }]"
utl::report "scan: hops between leaves $hops_before before, $hops_after after; $removed repeaters that fed scan inputs alone removed"
