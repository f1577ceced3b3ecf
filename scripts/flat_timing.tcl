set check flat_timing
source scripts/flat_design.tcl
set scene "$mode $corner"

puts "$check $scene: $::env(CLOCKS) clocks, [llength $unannotated] drivers without parasitics"

# DRIVERS WITHOUT PARASITICS
# A net without a load gets no wire from the router and no section in the SPEF, and the zero load
# it is timed with is then exact. Such a driver is excused when no timed path goes through it, or
# when every arc out of it ends on an annotated pin of its own cell (FAx1 times SN from CON). Any
# other driver without parasitics fails the check.
set excused {"unloaded, untimed" {} "unloaded, cell arc" {}}
set unexcused 0
foreach name $unannotated {
    set driver [get_pins -quiet $name]
    if {[llength $driver] == 0} { set driver [get_ports -quiet $name] }
    if {[llength $driver] != 1} { refuse "no pin or port $name" }
    # An output left without a net has no load at all.
    set net [get_nets -quiet -of_objects $driver]
    if {[llength $net] > 1} { refuse "$name is on [llength $net] nets" }
    set loads 0
    if {[llength $net] == 1} {
        set loads [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
    }
    set timed [expr {[llength [find_timing_paths -through $driver -path_delay min_max]] > 0}]

    set own 0
    if {![get_property $driver is_port]} {
        set cell [get_full_name [get_property $driver instance]]
        set arcs [get_timing_edges -from $driver]
        set own [expr {[llength $arcs] > 0}]
        foreach arc $arcs {
            set end [get_property $arc to_pin]
            if {[get_full_name [get_property $end instance]] ne $cell || [get_full_name $end] in $unannotated} {
                set own 0
            }
        }
    }

    if {$loads == 0 && !$timed} {
        dict lappend excused "unloaded, untimed" $driver
    } elseif {$loads == 0 && $own} {
        dict lappend excused "unloaded, cell arc" $driver
    } else {
        incr unexcused
        puts [format "%s %-5s %-2s unannotated %s (net %s, fanout %d, %s)  FAIL" $check $mode $corner $name \
            [expr {[llength $net] ? [get_full_name $net] : "none"}] $loads [expr {$timed ? "timed" : "untimed"}]]
    }
}

foreach {kind drivers} $excused {
    set pins {}
    foreach driver $drivers {
        regexp {[^/]+$} [get_full_name $driver] pin
        set master [expr {[get_property $driver is_port] ? "port" : [get_property [get_property $driver instance] ref_name]}]
        dict incr pins $master/$pin
    }
    set summary [join [lmap {pin count} $pins { string cat $count " " $pin }] ", "]
    puts [format "%s %-5s %-2s unannotated %-18s %3d  PASS  %s" $check $mode $corner $kind [llength $drivers] $summary]
    foreach driver $drivers { puts "    [get_full_name $driver]" }
}
puts [format "%s %-5s %-2s unannotated %-18s %3d  %s" $check $mode $corner other $unexcused \
    [expr {$unexcused ? "FAIL" : "PASS"}]]
puts [format "%s %-5s %-2s partially annotated %14d  %s" $check $mode $corner [llength $partial] \
    [expr {[llength $partial] ? "FAIL" : "PASS"}]]
foreach name $partial { puts [format "%s %-5s %-2s partially annotated %s  FAIL" $check $mode $corner $name] }
incr unexcused [llength $partial]

# SLACK
set failed 0
foreach {side label} {max setup min hold} {
    with_output_to_variable text [list report_worst_slack -$side -digits 1]
    if {![regexp "worst slack $side (\\S+)" $text -> worst] || ![string is double -strict $worst]} {
        refuse "$scene $label: no worst slack in '[string trim $text]'"
    }
    with_output_to_variable text [list report_tns -$side -digits 1]
    if {![regexp "tns $side (\\S+)" $text -> total] || ![string is double -strict $total]} {
        refuse "$scene $label: no total negative slack in '[string trim $text]'"
    }
    foreach {figure value} [list WNS $worst TNS $total] {
        set verdict [expr {$value < 0 ? "FAIL" : "PASS"}]
        if {$value < 0} { set failed 1 }
        puts [format "%s %-5s %-2s %-5s %s %8.1f ps  %s" $check $mode $corner $label $figure $value $verdict]
    }
}

# BANK PORTS
# A slice's bank budgets and the top's count from the registers of different levels, so the
# paths between the top's bank ports and the slices are reported on their own.
set bank_inputs [get_ports {bank*_rsp_* bank*_cmd_credit}]
set bank_outputs [get_ports {bank*_cmd_valid bank*_cmd_data*}]
foreach {side label} {max setup min hold} {
    foreach {direction option ports} [list inputs -from $bank_inputs outputs -to $bank_outputs] {
        with_output_to_variable text [list report_checks $option $ports -path_delay $side -digits 1]
        if {![regexp {(-?[0-9]+\.[0-9]+)\s+slack} $text -> slack]} {
            refuse "$scene bank $direction $label: no slack in the report"
        }
        set verdict [expr {$slack < 0 ? "FAIL" : "PASS"}]
        if {$slack < 0} { set failed 1 }
        puts [format "%s %-5s %-2s %-5s bank %-7s %8.1f ps  %s" $check $mode $corner $label $direction $slack $verdict]
    }
}

# PATHS
set paths $::env(PATHS)
file delete $paths
tee -quiet -file $paths {report_checks -path_delay max -group_path_count 5 -digits 1}
tee -quiet -append -file $paths {report_checks -path_delay min -group_path_count 5 -digits 1}

set reasons {}
if {$unexcused} { lappend reasons "drivers without parasitics not excused ($unexcused)" }
if {$failed} { lappend reasons "negative slack" }
if {[llength $reasons]} {
    puts "$check $scene: FAIL, [join $reasons {, }]; paths in $paths"
    exit 1
}
puts "$check $scene: PASS"
