set from patched
source flow/load.tcl
set block [ord::get_db_block]
set rules $platform_dir/rcx_patterns.rules
source flow/hold_repair.tcl

proc report_corners {stage} {
    foreach name $::corners {
        utl::report "timing $stage $name"
        report_checks -path_delay max -corner $name -format end -digits 1
        report_checks -path_delay min -corner $name -format end -digits 1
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
# The new nets have no wires yet, so every net is estimated from the placement: the base's
# extracted wires beside unrouted new nets read far too short.
remove_fillers
estimate_parasitics -placement
report_corners placed

# TIMING REPAIR ON THE NEW CELLS
# Every base cell and every net without a new pin is dont_touch, and the base cells are LOCKED,
# so that repair sizes and buffers only the patch's cells and nets and legalization moves nothing
# else. Without the nets held, hold repair buffers base scan paths that the placement estimate
# reads a few ps under the margin.
set base_cells {}
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $new_cells [$inst getName]]} continue
    dict set base_cells [$inst getName] 1
    $inst setDoNotTouch 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set new_pins [lmap iterm [$net getITerms] { expr {[dict exists $new_cells [[$iterm getInst] getName]] ? 1 : [continue]} }]
    if {[llength $new_pins] == 0} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
with_hold_cells {
    repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_last_gasp
    repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $base_cells [$inst getName]]} { $inst setDoNotTouch 0 }
}
foreach net $held { $net setDoNotTouch 0 }
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement
global_connect
report_corners repaired

set added 0
foreach inst [$block getInsts] {
    if {[dict exists $base_cells [$inst getName]]} continue
    incr added
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
    }
}
set touched [lmap name [dict keys $touched] { expr {[$block findNet $name] ne "NULL" ? $name : [continue]} }]
utl::report "eco: $added cells added, [llength $touched] nets to route"

# INCREMENTAL ROUTE
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $routing_adjustment
global_route -start_incremental
foreach name $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $out/eco_drc.rpt -top_routing_layer $max_signal_layer -verbose 1

# ANTENNAS
# Rerouted nets can break the antenna rules again, so repair and routing are repeated.
set antenna_faults [check_antennas -report_file $out/eco_antennas.rpt]
for {set round 1} {$round <= 3 && $antenna_faults > 0} {incr round} {
    repair_antennas
    detailed_route -output_drc $out/eco_drc_antenna_$round.rpt -top_routing_layer $max_signal_layer -verbose 1
    set antenna_faults [check_antennas -report_file $out/eco_antennas.rpt]
}
utl::report "antenna: $antenna_faults nets over the rules"

extract_parasitics -for_timing -allow_connection_faults -ext_model_file $rules
report_corners routed
write_db $out/eco.odb
write_def $out/eco.def
