source flow/platform.tcl

proc refuse {message} {
    puts "extraction gap ERROR $message"
    exit 1
}

# INPUTS
# The SDC sets globals of its own (inputs, outputs, outside), so the names here keep clear of them.
foreach variable {MODE SLACK_WINDOW GAPS} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} { refuse "$variable is not set" }
}
set mode $::env(MODE)
set window $::env(SLACK_WINDOW)
set corner FF

set sides {flow signoff}
foreach side $sides {
    set prefix [string toupper $side]
    foreach item {TOP_NETLIST TOP_SPEF SLICE_NETLIST SLICE_SPEF} {
        set variable ${prefix}_$item
        if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
            refuse "missing input $variable=[expr {[info exists ::env($variable)] ? $::env($variable) : {}}]"
        }
        dict set files $side $item $::env($variable)
    }
}
if {![string is double -strict $window]} { refuse "SLACK_WINDOW '$window' is not a number of ps" }
set sdc [level_sdc acu_top $mode]
if {![file readable $sdc]} { refuse "missing constraints $sdc" }

foreach lib [concat [kit_libs $corner] $macro_libs] { read_liberty $lib }

# The cells with a timing view, by master, so that both sides are known to hold the same netlist
# and the difference is the parasitics alone.
proc timed_masters {} {
    set masters {}
    foreach instance [get_cells -hierarchical *] {
        dict incr masters [get_property $instance ref_name]
    }
    return [dict filter $masters script {master count} {
        expr {[llength [get_lib_cells -quiet */$master]] > 0}
    }]
}

proc read_parasitics {args} {
    tee -variable messages [list read_spef {*}$args]
    if {[regexp -line {^.*(WARNING|ERROR).*$} $messages found]} {
        refuse "reading [lindex $args end]: $found"
    }
}

# SLACKS ON EACH SIDE
# Every endpoint of a hold path from an input port keeps its worst slack and the port of that path.
# No slack limit is given here: an endpoint inside the window on one side must be found on the
# other wherever its slack lies there.
foreach side $sides {
    read_verilog [dict get $files $side SLICE_NETLIST]
    read_verilog [dict get $files $side TOP_NETLIST]
    link_design -hier acu_top
    read_parasitics [dict get $files $side TOP_SPEF]
    for {set index 0} {$index < 8} {incr index} {
        if {[llength [get_cells -quiet u_slice$index]] != 1} { refuse "$side: acu_top has no u_slice$index" }
        read_parasitics -path u_slice$index [dict get $files $side SLICE_SPEF]
    }
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]

    with_output_to_variable annotation {report_parasitic_annotation}
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        refuse "$side: no count of unannotated drivers in: $annotation"
    }
    dict set masters $side [timed_masters]

    set ends {}
    foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay min \
                      -group_path_count 10000000 -endpoint_path_count 1] {
        set endpoint [get_full_name [get_property $path endpoint]]
        set slack [expr {[get_property $path slack]}]
        if {![dict exists $ends $endpoint] || $slack < [lindex [dict get $ends $endpoint] 0]} {
            dict set ends $endpoint [list $slack [get_full_name [get_property $path startpoint]]]
        }
    }
    if {[dict size $ends] == 0} { refuse "$side: no hold path from an input port" }
    dict set slacks $side $ends
    puts [format "extraction gap: %s side, %d endpoints on input-port paths, %d drivers without parasitics" \
        $side [dict size $ends] $unannotated]
}

# SAME NETLIST
dict for {master count} [dict get $masters flow] {
    set other [expr {[dict exists $masters signoff $master] ? [dict get $masters signoff $master] : 0}]
    if {$other != $count} { refuse "the netlists differ: $count $master on the flow side, $other on the sign-off side" }
}
if {[dict size [dict get $masters flow]] != [dict size [dict get $masters signoff]]} {
    refuse "the netlists differ: the sign-off side has masters that the flow side lacks"
}

# ENDPOINTS IN THE WINDOW
# An endpoint is taken when either side reads it below the window.
set flow [dict get $slacks flow]
set signoff [dict get $slacks signoff]
set taken {}
set unmatched {}
foreach {side own other} [list flow $flow $signoff signoff $signoff $flow] {
    dict for {endpoint found} $own {
        if {[lindex $found 0] >= $window} continue
        if {![dict exists $other $endpoint]} {
            lappend unmatched "$endpoint ($side side [lindex $found 0] ps)"
            continue
        }
        dict set taken $endpoint 1
    }
}
if {[llength $unmatched] > 0} {
    refuse "[llength $unmatched] endpoints have no input-port path on the other side: [lrange $unmatched 0 4]"
}
if {[dict size $taken] == 0} { refuse "no endpoint below $window ps on either side in $mode mode" }

set rows {}
foreach endpoint [dict keys $taken] {
    lassign [dict get $flow $endpoint] flow_slack flow_start
    lassign [dict get $signoff $endpoint] signoff_slack signoff_start
    lappend rows [list $endpoint $flow_slack $signoff_slack [expr {$flow_slack - $signoff_slack}] \
        $flow_start $signoff_start]
}
set rows [lsort -real -decreasing -index 3 $rows]

# DISTRIBUTION
# Percentiles are interpolated between the sorted gaps.
set gaps [lsort -real [lmap row $rows { lindex $row 3 }]]
proc percentile {sorted fraction} {
    set position [expr {$fraction * ([llength $sorted] - 1)}]
    set below [expr {int(floor($position))}]
    set above [expr {min($below + 1, [llength $sorted] - 1)}]
    set low [lindex $sorted $below]
    return [expr {$low + ($position - $below) * ([lindex $sorted $above] - $low)}]
}

set channel [open $::env(GAPS) w]
puts $channel "# $mode mode, FF, hold slack from input ports below $window ps on either side (ps)"
puts $channel "# endpoint, flow slack, sign-off slack, flow minus sign-off, flow startpoint, sign-off startpoint"
foreach row $rows {
    puts $channel [format "%s %.2f %.2f %.2f %s %s" {*}$row]
}
close $channel

lassign [lindex $rows 0] worst_endpoint worst_flow worst_signoff
puts [format "extraction gap: %s FF, %d endpoints below %s ps, flow minus sign-off (ps) min %.2f median %.2f p90 %.2f p99 %.2f max %.2f, worst %s (flow %.2f, sign-off %.2f)" \
    $mode [llength $rows] $window [lindex $gaps 0] [percentile $gaps 0.5] [percentile $gaps 0.9] \
    [percentile $gaps 0.99] [lindex $gaps end] $worst_endpoint $worst_flow $worst_signoff]
