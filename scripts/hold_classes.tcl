set from $::env(FROM)
source flow/load.tcl
set block [ord::get_db_block]
set report $::env(HOLD_REPORT)

# CLASSES
# A hold path is named by its ends. Ports come first, since a port's budget sets the path's
# launch, then the scan hops, the slices' pins, and the top's own registers last.
proc end_kind {pin} {
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
        return port:$name
    }
    set inst [$pin instance]
    if {[get_property [get_cells [get_full_name $inst]] ref_name] eq "acu_slice"} {
        return slice
    }
    return register:[get_property $pin lib_pin_name]
}

proc path_class {start end} {
    set from [end_kind $start]
    set to [end_kind $end]
    switch -glob -- $from {
        port:sm* { return sm_input }
        port:bank* { return bank_input }
        port:rst_n - port:scan* { return reset_scan_port }
    }
    switch -glob -- $to {
        port:sm* { return sm_output }
        port:bank* { return bank_output }
        port:scan* { return reset_scan_port }
    }
    if {$to eq "register:SI"} { return scan_hop }
    if {$from eq "slice" || $to eq "slice"} { return slice_pin }
    return register
}
set classes {sm_input sm_output bank_input bank_output reset_scan_port register slice_pin scan_hop}

proc hold_buffers {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match hold* [$inst getName]]} { lappend found $inst }
    }
    return $found
}

# PARASITICS
if {[info exists ::env(STRIP)] && $::env(STRIP)} {
    # The stage's own hold buffers are taken out, to time it as hold repair found it.
    set stripped [hold_buffers]
    remove_buffers [lmap inst $stripped { get_cells [$inst getName] }]
    utl::report "hold buffers removed: [llength $stripped]"
}
if {$from in {route eco ports final}} {
    extract_parasitics {*}$timing_extract_options -ext_model_file $platform_dir/rcx_patterns.rules
} elseif {$from eq "groute"} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
set channel [open $report w]

# BUFFERS BY CLASS
# Each hold buffer is charged to the worst early path through its input.
set counts [dict create]
set cells [dict create]
set buffers [hold_buffers]
foreach inst $buffers {
    set input [lindex [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] 0]
    set path [lindex [find_timing_paths -path_delay min -through $input -scenes FF] 0]
    if {$path eq ""} {
        set class unconstrained
    } else {
        set class [path_class [get_property $path startpoint] [get_property $path endpoint]]
    }
    dict incr counts $class
    dict incr cells "$class [[$inst getMaster] getName]"
}
puts $channel "# BUFFERS"
puts $channel "hold buffers: [llength $buffers]"
# Hold repair also sizes cells down to delay cells, which keep their names.
set resized 0
foreach inst [$block getInsts] {
    if {[string match HB* [[$inst getMaster] getName]] && ![string match hold* [$inst getName]]} { incr resized }
}
puts $channel "delay cells not named hold: $resized"
foreach class [concat $classes unconstrained] {
    puts $channel [format "buffers %-16s %6d" $class [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]]
}
dict for {key count} $cells { puts $channel "cells $key $count" }

# ENDPOINTS BY CLASS
# The worst early path of every end, at each corner, and how many ends lie under the limit.
set limit [expr {[info exists ::env(HOLD_LIMIT)] ? $::env(HOLD_LIMIT) : 10.0}]
puts $channel "\n# ENDPOINTS (under $limit ps)"
set examples [dict create]
foreach scene {FF SS} {
    set worst [dict create]
    set ends [dict create]
    foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max 1e6] {
        set class [path_class [get_property $path startpoint] [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {$slack < $limit} { dict incr ends $class }
        if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
            dict set worst $class $slack
            dict set examples $scene,$class [get_full_name [get_property $path endpoint]]
        }
    }
    foreach class $classes {
        if {![dict exists $worst $class]} {
            puts $channel [format "%s %-16s no timed ends" $scene $class]
            continue
        }
        puts $channel [format "%s %-16s %6d ends under the limit, worst %+.1f ps at %s" $scene $class \
            [expr {[dict exists $ends $class] ? [dict get $ends $class] : 0}] \
            [dict get $worst $class] [dict get $examples $scene,$class]]
    }
}
close $channel

# WORST PATH OF EACH CLASS
dict for {key endpoint} $examples {
    lassign [split $key ,] scene class
    tee -quiet -append -file $report [list puts "\n# PATH $scene $class"]
    set end [get_pins -quiet $endpoint]
    if {$end eq ""} { set end [get_ports $endpoint] }
    tee -quiet -append -file $report [list report_checks -path_delay min -scenes $scene -to $end \
        -format full_clock_expanded -digits 1]
}
