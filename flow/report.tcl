set from $::env(FROM)
source flow/load.tcl
if {$from in {route final}} {
    extract_parasitics {*}$timing_extract_options -ext_model_file $platform_dir/rcx_patterns.rules
} elseif {$from eq "groute"} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

set report $out/$from.report.txt
file delete $report
proc section {title args} {
    set channel [open $::report a]
    puts $channel "\n# $title"
    close $channel
    foreach command $args {
        tee -quiet -append -file $::report $command
    }
}

section "SETUP" {report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1}
section "HOLD" {report_checks -path_delay min -group_path_count 1 -digits 1}
section "SLACK" {report_worst_slack -max -digits 1} {report_tns -digits 1} {report_worst_slack -min -digits 1}
section "CONSTRAINTS" {check_setup -verbose}
section "LIMITS" {report_check_types -max_slew -max_capacitance -max_fanout}
section "CLOCK" {report_clock_skew -digits 1} {report_clock_skew -hold -digits 1} {report_clock_min_period}
section "AREA" {report_design_area}

# FLAVOURS
set counts {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} { dict incr counts $flavour }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
section "FLAVOURS" [list utl::report [format "LVT %d, RVT %d, SLVT %d of %d cells (SLVT %.1f%%)" \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL] $total [expr {100.0 * [dict get $counts SL] / $total}]]]
