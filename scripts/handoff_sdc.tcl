source flow/platform.tcl
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set constraints [level_sdc $level $mode]
set output $::env(SDC_OUT)
set report $::env(REPORT)

# ROUTED LAYOUT AT ONE CORNER
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $::env(EXTRA_LEFS)] { read_lef $lef }
foreach lib [concat [kit_libs $corner] $macro_libs $::env(EXTRA_LIBS)] { read_liberty $lib }
read_def $::env(DEF)
read_spef $::env(SPEF)

# PROJECT CONSTRAINTS
# The port budgets are measured against the clock as the tree left it, so the parasitics are read
# before the SDC asks for the arrivals.
set channel [open $constraints]
set lines [split [read -nonewline $channel] \n]
close $channel
set references {}
foreach line $lines {
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
        dict set references $variable $clock
    }
}
if {![dict size $references]} { error "$constraints asks for no mean clock arrival" }

set clock_tree_built 1
source $constraints

# REFERENCE PINS
set notes {}
set words {}
dict for {variable clock} $references {
    set given [set ::$variable]
    set at [lsearch -exact $given -reference_pin]
    if {$at < 0} { error "$variable holds '$given', with no reference pin: the tree was not seen" }
    set pin [get_full_name [lindex $given $at+1]]
    if {[string match "*\}*" $pin] || [string match "*\{*" $pin]} { error "cannot quote the pin name $pin" }
    set mean [mean_clock_arrival $clock]
    set reference_arrival [expr {([get_property [get_pins $pin] arrival_min_rise] + \
        [get_property [get_pins $pin] arrival_max_rise]) / 2.0}]
    dict set words $variable "-clock $clock -reference_pin \[get_pins {$pin}\]"
    lappend notes [format "%s %s %s mean %.2f ps, reference %s at %.2f ps" \
        $mode $corner $clock $mean $pin $reference_arrival]
}

# HAND-OFF SDC
# The lines that load sign-off's procedures and ask for the arrival are replaced, and every
# budget names its clock and reference pin itself. Everything else is the project's text.
set written {}
foreach line $lines {
    if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
        lappend written "# ROUTED LAYOUT"
        lappend written "# Clocks are propagated on the routed layout. Each port budget below counts from the register"
        lappend written "# whose $corner arrival lies nearest the mean of the level's registers."
        foreach note $notes { lappend written "# $note" }
        lappend written "set_propagated_clock \[all_clocks\]"
        continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s} $line]} continue
    dict for {variable text} $words { set line [string map [list "{*}\$$variable" $text] $line] }
    lappend written $line
}
set result [join $written \n]
foreach leftover {at_mean_arrival mean_clock_arrival /opt/signoff sdc.tcl "\{*\}\$"} {
    if {[string first $leftover $result] >= 0} { error "the hand-off SDC still holds '$leftover'" }
}
set channel [open $output w]
puts $channel $result
close $channel

# CLOCK REPORT
# Flop latencies are midway between early and late arrival, so the derates cancel. Macros are left
# out, as they are from the mean.
set flops {}
set unclocked {}
foreach pin [all_registers -rise_clock [dict get $references [lindex [dict keys $references] 0]] -edge_triggered -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "no arrival at [get_full_name $pin]"
    }
    if {abs($early) > 1e6 || abs($late) > 1e6} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    lappend flops [expr {($early + $late) / 2.0}]
}
set flops [lsort -real $flops]
set channel [open $report w]
foreach note $notes { puts $channel $note }
if {[llength $unclocked]} {
    puts $channel "$mode $corner flops without a rising clock arrival [llength $unclocked], such as [lrange [lsort $unclocked] 0 2]"
}
puts $channel [format "%s %s flops %d min %.2f mean %.2f max %.2f skew %.2f ps" $mode $corner [llength $flops] \
    [lindex $flops 0] [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}] [lindex $flops end] \
    [expr {[lindex $flops end] - [lindex $flops 0]}]]
foreach pin [lsort -dictionary [lmap pin [get_pins -quiet -hierarchical */clk_core] { get_full_name $pin }]] {
    set arrival [expr {([get_property [get_pins $pin] arrival_min_rise] + [get_property [get_pins $pin] arrival_max_rise]) / 2.0}]
    puts $channel [format "%s %s macro clock pin %s %.2f ps" $mode $corner $pin $arrival]
}
puts $channel [format "%s %s worst setup %.2f hold %.2f ps" $mode $corner \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
close $channel
