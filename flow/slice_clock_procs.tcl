# SLICE CLOCK ARRIVAL
# A slice's flops are taken at its clock pin's arrival plus the max_clock_tree_path of its slow
# view, and the top's at the mean over its own flops.
proc view_insertion {lib} {
    set channel [open $lib]
    set text [read $channel]
    close $channel
    if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([0-9.]+)} $text -> value]} {
        error "no max_clock_tree_path in $lib"
    }
    return $value
}
proc top_mean {} {
    set total 0.0
    set count 0
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[string match u_slice* [get_full_name $pin]]} continue
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    expr {$total / $count}
}
