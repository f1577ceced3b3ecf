# FLAT HOLD AT THE PORTS
# Reads the top's routed netlist with every slice's own netlist and parasitics in its place, at
# FF, and lists the pins on paths from input ports that keep less hold slack than the target. In
# the flat design the SDC counts port budgets from the mean arrival over the registers of both
# levels, which at FF lies about 6 ps earlier than the mean over the top's registers alone, so
# paths that the top's own run passes by a few ps can miss here (flat timing check,
# top-route-10).
#
# Inputs in the environment: OUT (the top's build folder), FROM (the stage), SLICE (the slice's
# build folder), MODE, LIST (the file to write), HOLD_TARGET (ps).
source flow/platform.tcl
set out $::env(OUT)
set from $::env(FROM)
set mode $::env(MODE)
set target $::env(HOLD_TARGET)
set corner FF

foreach lib [concat [kit_libs $corner] $macro_libs] { read_liberty $lib }
read_verilog $::env(SLICE)/final.v
read_verilog $out/$from.v
link_design -hier acu_top
read_spef $out/$from.spef
for {set index 0} {$index < 8} {incr index} {
    read_spef -path u_slice$index $::env(SLICE)/final.spef
}
set ::clock_tree_built 1
read_sdc [level_sdc acu_top $mode]
set_propagated_clock [all_clocks]
report_worst_slack -min -digits 1

# Each endpoint of a path from an input port that keeps less than the target is listed by the
# pin at the top where a delay would go: the endpoint itself when it is the top's own, or the
# slice pin through which the path enters a slice. A pin takes its worst slack.
set ends {}
foreach path [find_timing_paths -path_delay min -slack_max $target -group_path_count 1000000 -endpoint_path_count 1] {
    set start [get_full_name [get_property $path startpoint]]
    if {[llength [get_ports -quiet $start]] != 1} continue
    dict set ends [get_full_name [get_property $path endpoint]] [list $start [get_property $path slack]]
}

# An endpoint inside a slice is traced back to the slice pin, whose net keeps the port's name
# inside the slice. The pin is read from the path's report: the points of the paths found above
# gave no pin once the long list had been walked.
set worst {}
dict for {endpoint found} $ends {
    lassign $found start slack
    set load $endpoint
    if {[string match u_slice* $endpoint]} {
        set load ""
        with_output_to_variable text [list report_checks -path_delay min -from [get_ports $start] \
            -to [get_pins [string map {[ \\[ ] \\]} $endpoint]] -fields {input_pin} -digits 1]
        if {[regexp -line {^\s*\S+\s+\S+\s+[v^]\s+(u_slice[0-7])/(\S+)\s} $text -> slice pin]} {
            set net [get_full_name [get_nets -of_objects [get_pins [string map {[ \\[ ] \\]} $slice/$pin]]]]
            if {![regexp "^$slice/(.+)\$" $net -> port]} { error "no slice port for $slice/$pin on $net" }
            set load "$slice/$port"
        }
        if {$load eq ""} { error "no slice pin on the path to $endpoint" }
    }
    if {![dict exists $worst $load] || $slack < [dict get $worst $load]} { dict set worst $load $slack }
}
set channel [open $::env(LIST) w]
puts $channel "# pin at the top, worst flat hold slack at FF in ps from an input port ($mode mode, $from stage, below $target ps)"
foreach name [lsort -dictionary [dict keys $worst]] {
    puts $channel [format "%s %.1f" $name [dict get $worst $name]]
}
close $channel
utl::report "flat hold: [dict size $worst] pins below $target ps on paths from input ports in $mode mode"
