source flow/platform.tcl
set level $::env(LEVEL)
set corner $::env(CORNER)
set constraints $::env(SDC)
set standalone [expr {$::env(STANDALONE) eq "1"}]

# FINAL NETLIST AT ONE CORNER
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $::env(EXTRA_LEFS)] { read_lef $lef }
foreach lib [concat [kit_libs $corner] $macro_libs $::env(EXTRA_LIBS)] { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)

# CONSTRAINTS
# A hand-off SDC must not load sign-off's procedures, neither by name nor by what it defines.
if {$standalone} {
    set channel [open $constraints]
    set text [read $channel]
    close $channel
    foreach word {/opt/signoff sdc.tcl at_mean_arrival mean_clock_arrival} {
        if {[string first $word $text] >= 0} { error "$constraints names $word" }
    }
}
set clock_tree_built 1
source $constraints
if {$standalone && [info commands at_mean_arrival] ne ""} { error "$constraints loaded at_mean_arrival" }
set_propagated_clock [all_clocks]

# WORST SLACKS
# Only the paths from and to the ports see the reference pins, so they are given apart from the
# design's worst.
proc worst {side args} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
    if {![llength $ends]} { return none }
    set slack [tcl::mathfunc::min {*}[lmap end $ends { $end slack }]]
    format %.3f [expr {$slack * 1e12}]
}
set channel [open $::env(SLACKS) w]
foreach {side name} {max setup min hold} {
    puts $channel "$name all [worst $side]"
    puts $channel "$name from_inputs [worst $side -from [all_inputs -no_clocks]]"
    puts $channel "$name to_outputs [worst $side -to [all_outputs]]"
}
close $channel
