set level $::env(LEVEL)
set ::env(OUT) [file dirname $::env(DEF)]
source flow/platform.tcl
source flow/$level.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $extra_lefs] { read_lef $lef }
read_def $::env(DEF)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::micron)} }
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set centre [expr {$die_width / 2.0}]
set faults {}
set passed {}
proc rule {name ok detail} {
    if {$ok} { lappend ::passed "$name: $detail" } else { lappend ::faults "$name: $detail" }
}
proc box_um {box} { list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] }
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst } else { lappend cells $inst }
}

# The register files' pins are on their west edge in R0, so MY puts them east.
proc pin_side {inst} {
    switch [$inst getOrient] {
        R0 - MX { return west }
        MY - R180 { return east }
        default { return other }
    }
}

# PIN SIDES
proc pins_on {pattern edge} {
    set wrong {}
    set found 0
    foreach bterm [$::block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        incr found
        foreach pin [$bterm getBPins] {
            lassign [box_um [$pin getBBox]] x0 y0 x1 y1
            set here [expr {$y1 >= $::die_height - 0.01 ? "top" : $y0 <= 0.01 ? "bottom" : $x0 <= 0.01 ? "left" : $x1 >= $::die_width - 0.01 ? "right" : "inside"}]
            if {$here ne $edge} { lappend wrong [$bterm getName] }
        }
    }
    rule "pins $pattern" [expr {$found > 0 && [llength $wrong] == 0}] "[llength $wrong] of $found off the $edge edge [lrange $wrong 0 4]"
}

# ROUTING LAYERS
proc layer_level {name} { [[ord::get_db_tech] findLayer $name] getRoutingLevel }
# A routed wire has no shape list in this database's Tcl interface, so its paths are decoded.
proc wire_layers {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layers {}
    set paths [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
    for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
        if {$op in $paths} { dict set layers [[$decoder getLayer] getName] 1 }
    }
    return [dict keys $layers]
}

proc check_layers {signal_top supply_layers} {
    set high {}
    foreach bterm [$::block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > [layer_level $signal_top]} { lappend high [$bterm getName] }
            }
        }
    }
    rule "pin layers" [expr {[llength $high] == 0}] "[llength $high] signal pins above $signal_top"
    # Via stacks leave short pads on the layers between; only straps and rails are held to the list.
    set wrong {}
    foreach net [$::block getNets] {
        if {[$net isSpecial]} {
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia]} continue
                    set layer [[$box getTechLayer] getName]
                    set length [um [expr {max([$box getDX], [$box getDY])}]]
                    if {$layer ni $supply_layers && $length > 2.0} { lappend wrong $layer }
                }
            }
        } elseif {[$net getWire] ne "NULL"} {
            foreach layer [wire_layers [$net getWire]] {
                if {[layer_level $layer] > [layer_level $signal_top]} { lappend wrong $layer }
            }
        }
    }
    rule "wire layers" [expr {[llength $wrong] == 0}] "supply straps on [join $supply_layers {, }], signals up to $signal_top; off: [lsort -unique $wrong]"
    rule "routing setting" [expr {[layer_level $::max_signal_layer] <= [layer_level $signal_top]}] "max_signal_layer $::max_signal_layer"
}

# SCAN CHAINS
# A chain is followed from its scan_in port through SI and QN, across cells of one input and one
# output (buffers and inverters), to its scan_out port. Every scan flop must lie on exactly one chain.
proc next_on_chain {net} {
    set seen {}
    set front [list $net]
    while {[llength $front]} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} { return [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} { return [list flop $inst] }
            set inputs [llength [lmap pin [$inst getITerms] { expr {[$pin isInputSignal] ? 1 : [continue]} }]]
            set outputs [lmap pin [$inst getITerms] { expr {[$pin isOutputSignal] && [$pin getNet] ne "NULL" ? [$pin getNet] : [continue]} }]
            if {$inputs == 1 && [llength $outputs] == 1} { lappend front [lindex $outputs 0] }
        }
    }
    return {}
}

proc check_chains {count} {
    set scan_flops [lmap inst $::cells { expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]} }]
    set plain_flops [lmap inst $::cells { expr {[regexp {^(DFFH|DFFL|ASYNC)} [[$inst getMaster] getName]] ? $inst : [continue]} }]
    rule "scan flops" [expr {[llength $plain_flops] == 0}] "[llength $scan_flops] scan flops, [llength $plain_flops] without scan"
    set visited {}
    set lengths {}
    set broken {}
    foreach bterm [$::block getBTerms] {
        if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        lassign [next_on_chain $net] kind what
        if {$kind ne "flop"} continue
        set length 0
        while {$kind eq "flop"} {
            if {[dict exists $visited [$what getName]]} { lappend broken "loop at [$what getName]"; break }
            dict set visited [$what getName] $index
            incr length
            set net [[$what findITerm QN] getNet]
            if {$net eq "NULL"} { set kind ""; break }
            lassign [next_on_chain $net] kind what
        }
        if {$kind ne "port" || $what ne "scan_out\[$index\]"} { lappend broken "chain $index ends at '$what'" }
        lappend lengths $length
    }
    rule "chains" [expr {[llength $lengths] == $count && [llength $broken] == 0}] "[llength $lengths] chains of [join $lengths {, }] flops [join $broken {; }]"
    rule "chain cover" [expr {[dict size $visited] == [llength $scan_flops]}] "[dict size $visited] of [llength $scan_flops] scan flops on chains"
    if {[llength $lengths]} {
        set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
        rule "chain balance" [expr {$spread <= 1}] "lengths differ by $spread"
    }
}

if {$level eq "acu_slice"} {
    # OUTLINE AND UTILIZATION
    set ratio [expr {$die_width / $die_height}]
    rule "aspect ratio" [expr {abs($ratio - 3.0) <= 0.09}] [format "%.3f:1" $ratio]
    set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
    set used 0.0
    foreach inst [concat $macros $cells] {
        if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE CORE_SPACER}} continue
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        set used [expr {$used + ($x1 - $x0) * ($y1 - $y0)}]
    }
    set utilization [expr {$used / $core_area}]
    # Scan, port buffers and repair move the synthesized 48% by a few points down and up to 15 up.
    rule "utilization" [expr {$utilization >= $target_utilization - 0.03 && $utilization <= $target_utilization + 0.15}] \
        [format "%.1f%% of %.0f um2 (target %.0f%% at the first synthesis)" [expr {100 * $utilization}] $core_area [expr {100 * $target_utilization}]]

    # MACROS
    set pv_arrays [lmap inst $macros { expr {[[$inst getMaster] getName] eq "fakeregfile_64x64" ? $inst : [continue]} }]
    set waiters [lmap inst $macros { expr {[[$inst getMaster] getName] eq "fakeregfile_128x64" ? $inst : [continue]} }]
    rule "macros" [expr {[llength $pv_arrays] == 1 && [llength $waiters] == 2}] "[llength $pv_arrays] partial-value array, [llength $waiters] waiter list macros"
    foreach pv $pv_arrays {
        lassign [box_um [$pv getBBox]] x0 y0 x1 y1
        set faces [expr {($x0 + $x1) / 2 < $centre ? "east" : "west"}]
        set pin_edge [expr {[pin_side $pv] eq "east" ? $x1 : $x0}]
        rule "partial-value array orientation" [expr {[pin_side $pv] eq $faces}] "[$pv getOrient], pins face [pin_side $pv], the centre lies $faces"
        rule "partial-value array place" [expr {abs($pin_edge - $centre) <= $pv_array_gap + 1.0}] [format "pin edge %.1f um from the centre" [expr {abs($pin_edge - $centre)}]]
    }
    if {[llength $waiters] == 2} {
        set waiters [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $waiters]
        lassign $waiters west east
        set west_box [box_um [$west getBBox]]
        set east_box [box_um [$east getBBox]]
        rule "waiter list orientation" [expr {[pin_side $west] eq "east" && [pin_side $east] eq "west"}] "[$west getOrient] and [$east getOrient], pins face [pin_side $west] and [pin_side $east]"
        set channel [expr {[lindex $east_box 0] - [lindex $west_box 2]}]
        rule "waiter channel" [expr {abs($channel - $waiter_channel) <= 1.0}] [format "%.1f um between the pin edges" $channel]
    }
    foreach macro $macros {
        lassign [box_um [$macro getBBox]] x0 y0 x1 y1
        set clear [expr {max($core_top - $y1, $y0 - $core_bottom)}]
        rule "rows by [$macro getName]" [expr {$clear >= $macro_rows_clear}] [format "%.1f um of rows above or below" $clear]

        # KEEP-OUTS
        set pin_x [expr {[pin_side $macro] eq "east" ? $x1 : $x0}]
        set zone [list [expr {min($pin_x, $pin_x + ([pin_side $macro] eq "east" ? 1 : -1) * $macro_keepout_pin_side) + 0.01}] [expr {$y0 - $macro_keepout + 0.01}] \
                       [expr {max($pin_x, $pin_x + ([pin_side $macro] eq "east" ? 1 : -1) * $macro_keepout_pin_side) - 0.01}] [expr {$y1 + $macro_keepout - 0.01}]]
        set ring [list [expr {$x0 - $macro_keepout + 0.01}] [expr {$y0 - $macro_keepout + 0.01}] [expr {$x1 + $macro_keepout - 0.01}] [expr {$y1 + $macro_keepout - 0.01}]]
        set inside 0
        foreach inst $cells {
            set box [box_um [$inst getBBox]]
            if {[overlaps $box $zone] || [overlaps $box $ring]} { incr inside }
        }
        rule "keep-out of [$macro getName]" [expr {$inside == 0}] "$inside cells in it ($macro_keepout_pin_side um on the pin side, $macro_keepout um elsewhere)"
    }

    pins_on bank_cmd_* top
    pins_on bank_rsp_* top
    foreach group {xreq_* xrsp_* cfg_* rst_n scan_* clk_core} { pins_on $group bottom }
    foreach pin [[$block findBTerm clk_core] getBPins] {
        lassign [box_um [$pin getBBox]] x0 y0 x1 y1
        rule "clock pin" [expr {abs(($x0 + $x1) / 2 - $centre) <= 2.0}] [format "%.1f um from the centre of the south edge" [expr {abs(($x0 + $x1) / 2 - $centre)}]]
    }
    check_layers M5 {M1 M2 M5}
    check_chains $scan_chains
} else {
    # OUTLINE
    utl::report [format "outline %.1f x %.1f um, %.2f:1" $die_width $die_height [expr {$die_width / $die_height}]]
    set slices [lsort -dictionary -index 0 [lmap inst $macros { list [$inst getName] $inst }]]
    rule "slices" [expr {[llength $slices] == 8}] "[llength $slices] slices"
    foreach entry $slices {
        lassign $entry name inst
        regexp {(\d+)$} $name -> index
        set want [expr {$index < 4 ? "R0" : "MX"}]
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        set row [expr {($y0 + $y1) / 2 > $die_height / 2 ? "north" : "south"}]
        rule "slice $name" [expr {[$inst getOrient] eq $want && $row eq ($index < 4 ? "north" : "south")}] "[$inst getOrient] in the $row row"
        set row_of($index) [list $x0 $x1]
    }
    foreach {a b} {0 1 1 2 2 3 4 5 5 6 6 7} {
        if {[info exists row_of($a)] && [info exists row_of($b)]} {
            set gap [expr {[lindex $row_of($b) 0] - [lindex $row_of($a) 1]}]
            rule "channel $a-$b" [expr {abs($gap - $slice_channel) <= 0.1}] [format "%.2f um" $gap]
        }
    }
    foreach index {0 1 2 3} { pins_on sm${index}_* top; pins_on bank${index}_* top }
    foreach index {4 5 6 7} { pins_on sm${index}_* bottom; pins_on bank${index}_* bottom }
    pins_on clk_core left
    pins_on rst_n left
    for {set bit 0} {$bit < 36} {incr bit} {
        set column [expr {$bit < 32 ? ($bit / 4) % 4 : $bit - 32}]
        pins_on "scan_*\\\[$bit\\\]" [expr {$column < 2 ? "left" : "right"}]
    }
    check_layers M7 {M1 M2 M5 M8 M9}
    check_chains $scan_chains
}

# VERDICT
foreach line $passed { utl::report "  ok    $line" }
foreach line $faults { utl::report "  FAIL  $line" }
if {[llength $faults]} {
    utl::report "FLOORPLAN FAIL: [llength $faults] of [expr {[llength $faults] + [llength $passed]}] rules, $::env(DEF)"
    exit 1
}
utl::report "FLOORPLAN PASS: [llength $passed] rules, $::env(DEF)"
