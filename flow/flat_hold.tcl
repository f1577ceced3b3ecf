# FLAT HOLD ON THE ROUTED TOP
# The flat run across the hierarchy counts the port budgets from the mean arrival over both
# levels' registers, about 6 ps earlier at FF than the top's own mean, and this flow's extraction
# reads hold about 5 ps better than sign-off's. The pins at the top on paths from input ports
# whose flat hold slack at FF, read on this flow's wires (flow/flat_paths.tcl), is below the
# target (a register's data pin, or the slice pin through which the path enters a slice) get a
# delay cell, on their net or in front of its driver. Only the new cells move, and only the nets
# that they cut are routed again.
# A round reads the stage FROM and writes the stage TO.
set from $::env(FROM)
set to $::env(TO)
source flow/load.tcl
set block [ord::get_db_block]
set rules $platform_dir/rcx_patterns.rules

set delay_cell HB1xp67_ASAP7_75t_R
set setup_floor 60.0                   ;# ps of setup slack at SS through a pin, before its cell

# PINS BELOW THE TARGET
# Both modes' lists are read, and a pin takes its worse slack.
set below {}
foreach list [split $::env(LISTS)] {
    set channel [open $list]
    foreach line [split [read -nonewline $channel] \n] {
        if {[string match #* $line]} continue
        if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
            error "$list: cannot read '$line'"
        }
        lassign $line name slack
        if {![dict exists $below $name] || $slack < [dict get $below $name]} { dict set below $name $slack }
    }
    close $channel
}
utl::report "flat hold: [dict size $below] pins below the target"

proc sta_name {name} { string map {[ \\[ ] \\]} $name }

# The worst slack through a pin: paths to a register's pin, or through a slice's input pin.
proc pin_slack {name side corner} {
    set pin [get_pins [sta_name $name]]
    set where [expr {[string match u_slice* $name] ? "-through" : "-to"}]
    set paths [find_timing_paths $where $pin -path_delay $side -scenes $corner -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} { return "" }
    return [expr {[get_property [lindex $paths 0] slack]}]
}

# The shift list also holds pins on paths from scan_en, which case analysis hides here. They get
# shift mode's hold budget, and no setup at clk_core, since the shift clock gives them 10 ns.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$::outside -min 0 [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

extract_parasitics {*}$timing_extract_options -ext_model_file $rules

# GROUPS
# The listed pins by the net that drives them
set groups {}
foreach name [dict keys $below] {
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { error "no instance for $name" }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "no connected pin $name" }
    dict lappend groups [[$iterm getNet] getName] $name
}
utl::report "flat hold: [dict size $groups] nets"

# WHERE THE CELL GOES
# A delay cell that takes only some loads of a net speeds up its driver for the rest: a hold
# buffer that drove eight registers and kept two got 24 ps faster, and the two missed. Where the
# net's driver is a one-input cell away from a port, the cell goes in front of that driver, and
# every load of the net is delayed alike. Otherwise (the port's own buffer, or a logic gate) it
# takes the listed pins alone, which a strong driver barely notices.
proc db_pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
set sites {}
dict for {name pins} $groups {
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    set site $pins
    if {$driver ne ""} {
        set inputs [lmap iterm [[$driver getInst] getITerms] {
            expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
        }]
        if {[llength $inputs] == 1 && [llength [[[lindex $inputs 0] getNet] getBTerms]] == 0} {
            set site [list [db_pin_name [lindex $inputs 0]]]
        }
    }
    dict lappend sites $site {*}$pins
}
utl::report "flat hold: [dict size $sites] sites"

# INSERTION
# A site whose paths keep less setup slack at SS than the floor gets no cell.
proc through_slack {pins side corner} {
    set paths [find_timing_paths -through [get_pins [lmap name $pins { sta_name $name }]] \
        -path_delay $side -scenes $corner -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} { return "" }
    return [expr {[get_property [lindex $paths 0] slack]}]
}
set before {}
foreach name [dict keys $below] {
    dict set before $name [list [pin_slack $name min FF] [pin_slack $name max SS]]
}
set added {}
set cells {}
set skipped {}
# A site in front of a driver whose other loads keep less than the floor falls back to the listed
# pins alone, if they keep it.
# A site of scan enable pins alone has no setup to keep.
proc setup_kept {site setup} {
    if {$setup eq ""} { return [expr {[llength [lsearch -all -inline -not -glob $site */SE]] == 0}] }
    expr {$setup >= $::setup_floor}
}
dict for {site pins} $sites {
    set setup [through_slack $site max SS]
    if {![setup_kept $site $setup] && $site ne $pins} {
        set site $pins
        set setup [through_slack $site max SS]
    }
    if {![setup_kept $site $setup]} {
        lappend skipped $site
        continue
    }
    set buffer [insert_buffer -load_pins [get_pins [lmap name $site { sta_name $name }]] \
        -buffer_cell $delay_cell -buffer_name flat_hold -net_name flat_hold]
    foreach name $pins { dict set added $name [get_full_name $buffer] }
    lappend cells [get_full_name $buffer]
}
utl::report "flat hold: [llength $cells] delay cells added, [llength $skipped] sites left for setup: $skipped"

# Only the new cells are placed; every other cell keeps its place.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED; lappend locked $inst }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# ROUTING
# The nets of the new cells, and the nets that they cut, are routed again.
set touched {}
foreach name $cells {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend touched [$net getName] }
    }
}
set touched [lsort -unique $touched]
global_route -start_incremental
foreach name $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $out/${to}_drc.rpt -top_routing_layer $max_signal_layer -verbose 1

# LIMITS ON THE NEW WIRES
# The router may also lay a neighbour of a routed net anew, and a longer wire slows its edges.
# On the extracted wires, slew and capacitance are repaired to keep the level's limit_margin
# (flow/limits.tcl). The repair's cells are placed with every other cell held, and their nets are
# routed. The stage fails if a pin then keeps less than the margin.
source flow/limits.tcl
extract_parasitics {*}$timing_extract_options -ext_model_file $rules
report_limits
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
repair_design -slew_margin $limit_margin -cap_margin $limit_margin
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        dict set changed $name 1
    }
}
utl::report "limits: [dict size $changed] cells added or resized: [dict keys $changed]"
if {[dict size $changed] > 0} {
    set locked {}
    foreach inst [$block getInsts] {
        if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    set repaired {}
    foreach name [dict keys $changed] {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend repaired [$net getName] }
        }
    }
    global_route -start_incremental
    foreach name [lsort -unique $repaired] {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -output_drc $out/${to}_limits_drc.rpt -top_routing_layer $max_signal_layer -verbose 1
    extract_parasitics {*}$timing_extract_options -ext_model_file $rules
}
check_limits

set wiring_faults [check_routed_wires]
utl::report "wiring: $wiring_faults faults"

# BEFORE AND AFTER
extract_parasitics {*}$timing_extract_options -ext_model_file $rules
set channel [open $out/$to.pins.txt w]
puts $channel "# pin, flat hold FF listed, top hold FF before, after, top setup SS before, after (ps), cell"
proc figure {value} { expr {$value eq "" ? "-" : [format %.1f $value]} }
foreach name [lsort -dictionary [dict keys $below]] {
    lassign [dict get $before $name] hold setup
    set cell [expr {[dict exists $added $name] ? [dict get $added $name] : "-"}]
    puts $channel [join [list $name [figure [dict get $below $name]] [figure $hold] \
        [figure [pin_slack $name min FF]] [figure $setup] [figure [pin_slack $name max SS]] $cell]]
}
close $channel
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $out/$to.odb
write_def $out/$to.def
write_verilog $out/$to.v
extract_parasitics {*}$spef_extract_options -ext_model_file $rules
write_spef $out/$to.spef
