set from patched
source flow/load.tcl
set block [ord::get_db_block]
set rules $platform_dir/rcx_patterns.rules
source flow/hold_repair.tcl

proc report_corners {stage} {
    foreach name $::corners {
        utl::report "timing $stage $name"
        report_checks -path_delay max -scenes $name -format end -digits 1
        report_checks -path_delay min -scenes $name -format end -digits 1
    }
    report_tns -max -digits 1
    report_tns -min -digits 1
}

# EDIT LIST
# The new cells and every net that gained or lost a pin come from the patch's edit list.
set new_cells {}
set touched {}
set channel [open $::env(EDITS)]
while {[gets $channel line] >= 0} {
    switch [lindex $line 0] {
        cell { dict set new_cells [lindex $line 1] 1 }
        move {
            dict set touched [lindex $line 3] 1
            dict set touched [lindex $line 4] 1
        }
    }
}
close $channel

# TIMING OF THE PATCH
# The new nets have no wires yet, so every net is estimated from the placement rather than
# timing extracted base wires beside new nets with no parasitics at all.
remove_fillers
estimate_parasitics -placement
report_corners placed

# TIMING REPAIR ON THE NEW CELLS
# The named cells and every net without a pin on a patch cell are dont_touch, and the cells are
# LOCKED, so that repair sizes and buffers only the patch's cells and nets and legalization moves
# nothing else. Without the nets held, hold repair buffers base scan paths that the placement
# estimate reads a few ps under the margin.
proc freeze {frozen} {
    set ::frozen_cells {}
    set ::locked_cells {}
    set ::frozen_nets {}
    foreach inst [$::block getInsts] {
        if {![dict exists $frozen [$inst getName]]} continue
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend ::frozen_cells $inst
        }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend ::locked_cells $inst
        }
    }
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} continue
        set patch_pins [lmap iterm [$net getITerms] { expr {[dict exists $::base_cells [[$iterm getInst] getName]] ? [continue] : 1} }]
        if {[llength $patch_pins] == 0} {
            $net setDoNotTouch 1
            lappend ::frozen_nets $net
        }
    }
}

proc thaw {} {
    foreach inst $::frozen_cells { $inst setDoNotTouch 0 }
    foreach net $::frozen_nets { $net setDoNotTouch 0 }
    foreach inst $::locked_cells { $inst setPlacementStatus PLACED }
    check_placement
    global_connect
}

proc nets_of {cells} {
    set nets {}
    foreach inst [$::block getInsts] {
        if {![dict exists $cells [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] 1 }
        }
    }
    return $nets
}

proc cells_now {} {
    set cells {}
    foreach inst [$::block getInsts] { dict set cells [$inst getName] 1 }
    return $cells
}

proc route_nets {names report} {
    global_route -start_incremental
    foreach name $names {
        set net [$::block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -output_drc $report -top_routing_layer $::max_signal_layer -verbose 1
}

set base_cells [cells_now]
foreach name [dict keys $new_cells] { dict unset base_cells $name }
freeze $base_cells
with_hold_cells {
    repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_last_gasp
    repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
thaw
report_corners repaired

set patch_cells [cells_now]
foreach name [dict keys $base_cells] { dict unset patch_cells $name }
set touched [dict keys [dict merge $touched [nets_of $patch_cells]]]
utl::report "eco: [dict size $patch_cells] cells added, [llength $touched] nets to route"

# INCREMENTAL ROUTE
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $routing_adjustment
route_nets $touched $out/eco_drc.rpt
extract_parasitics {*}$timing_extract_options -ext_model_file $rules
report_corners routed

# HOLD ON EXTRACTED WIRES
# A new flop's scan output crosses to another clock leaf, and that hold reads a few ps lower on
# extracted wires than on the estimate, so hold is repaired once more with every routed cell held.
set routed_cells [cells_now]
freeze $routed_cells
with_hold_cells {
    repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
thaw
set hold_cells_added [cells_now]
foreach name [dict keys $routed_cells] { dict unset hold_cells_added $name }
utl::report "eco: [dict size $hold_cells_added] hold buffers on the routed patch"
if {[dict size $hold_cells_added] > 0} {
    route_nets [dict keys [nets_of $hold_cells_added]] $out/eco_drc_hold.rpt
}

# ANTENNAS
# Rerouted nets can break the antenna rules again, so repair and routing are repeated.
set antenna_faults [check_antennas -report_file $out/eco_antennas.rpt]
for {set round 1} {$round <= 3 && $antenna_faults > 0} {incr round} {
    repair_antennas
    detailed_route -output_drc $out/eco_drc_antenna_$round.rpt -top_routing_layer $max_signal_layer -verbose 1
    set antenna_faults [check_antennas -report_file $out/eco_antennas.rpt]
}
utl::report "antenna: $antenna_faults nets over the rules"

extract_parasitics {*}$timing_extract_options -ext_model_file $rules
report_corners final
write_db $out/eco.odb
write_def $out/eco.def
