set from route
source flow/load.tcl
set block [ord::get_db_block]
set rules $platform_dir/rcx_patterns.rules
source flow/hold_repair.tcl

# TIMING ON EXTRACTED WIRES
# The estimates before routing miss hold into the register files, which ask 50 ps at every corner.
# Repairs here are routed and extracted again, and a round that loses is taken back. Case analysis
# holds scan_en constant, which hides the slew on its buffer tree from the repairs while sign-off
# still measures it, so the case is lifted for them. Shift mode gives scan_en the same hold budget
# from the registers' mean arrival, which the repairs take here. Its setup is judged at the shift
# clock's 10 ns, so it is left out of the repairs at clk_core.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$::outside -min 0 [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
with_hold_cells {
    repair_on_extracted_wires 0 $hold_margin $rules $max_signal_layer
}
set_case_analysis 0 [get_ports scan_en]

# ROUTER MARKERS
# The router's last markers name the signal nets it could not clear.
proc marked_nets {report} {
    set marked {}
    if {![file exists $report]} { return $marked }
    set channel [open $report]
    foreach {all name} [regexp -all -inline {net:(\S+)} [read $channel]] {
        if {$name ni {VDD VSS} && $name ni $marked} { lappend marked $name }
    }
    close $channel
    return $marked
}
set report $out/eco_drc_0.rpt
detailed_route -output_drc $report -top_routing_layer $max_signal_layer -verbose 1
set marked [marked_nets $report]

# A net that ends on register file pins facing each other across a channel is laid as one straight
# M4 wire, whose end cannot clear the supply bar 24 nm beside one of the pins. Every pin after the
# first gets a buffer of its own.
foreach name $marked {
    set net [$block findNet $name]
    set macro_pins [lmap iterm [$net getITerms] { expr {[[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]} }]
    foreach iterm [lrange $macro_pins 1 end] {
        set pin [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set buffer [insert_buffer -buffer_cell $eco_buffer -load_pins [get_pins $pin] \
            -buffer_name eco_split -net_name eco_split]
        set inst [$block findInst [get_full_name $buffer]]
        lappend marked [[[$inst findITerm Y] getNet] getName]
        utl::report "eco: $pin split from $name by [$inst getName]"
    }
}
detailed_placement

# Marked nets are taken up and routed first, so that they choose their way before their
# neighbours do. A net that stays marked is tried again with another seed of the router's choices.
for {set round 1} {$round <= $eco_rounds && [llength $marked] > 0} {incr round} {
    utl::report "eco: round $round, [llength $marked] nets at the router's markers: $marked"
    global_route -start_incremental
    foreach name $marked {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    set report $out/eco_drc_$round.rpt
    detailed_route -output_drc $report -top_routing_layer $max_signal_layer {*}[route_first_options $marked] \
        -or_seed [expr {$round - 1}] -verbose 1
    set marked [marked_nets $report]
}

extract_parasitics {*}$timing_extract_options -ext_model_file $rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $out/eco.odb
write_def $out/eco.def
