set corner $::env(CORNER)
set mode $::env(MODE)
source flow/platform.tcl

proc refuse {message} {
    puts "$::check ERROR $message"
    exit 2
}

proc need_file {path} {
    if {![file readable $path]} { refuse "missing input $path" }
    return $path
}

# LIBRARIES
foreach lib [concat [kit_libs $corner] $macro_libs] { read_liberty $lib }

# NETLISTS
# Linked from Liberty alone. Cells without a timing view become empty boxes, which only taps,
# fill and decap may be.
read_verilog [need_file $::env(SLICE_NETLIST)]
read_verilog [need_file $::env(TOP_NETLIST)]
link_design -hier acu_top

set masters {}
foreach instance [get_cells -hierarchical *] {
    dict set masters [get_property $instance ref_name] 1
}
foreach master [dict keys $masters] {
    if {$master eq "acu_slice" || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    if {[llength [get_lib_cells -quiet */$master]] == 0} { refuse "$master has no timing view" }
}

set slices {}
for {set index 0} {$index < 8} {incr index} {
    set instance [get_cells -quiet u_slice$index]
    if {[llength $instance] != 1 || [get_property $instance ref_name] ne "acu_slice"} {
        refuse "acu_top has no acu_slice u_slice$index"
    }
    lappend slices u_slice$index
}

# PARASITICS
proc read_parasitics {args} {
    set path [need_file [lindex $args end]]
    tee -variable messages [list read_spef {*}$args]
    if {[regexp -line {^.*(WARNING|ERROR).*$} $messages found]} { refuse "reading $path: $found" }
}
read_parasitics $::env(TOP_SPEF)
foreach slice $slices {
    read_parasitics -path $slice $::env(SLICE_SPEF)
}

# CONSTRAINTS
# With a built tree the SDC counts port budgets from the mean arrival over every register,
# the slices' included, so the flat run has one reference for both levels.
if {$::env(CLOCKS) eq "propagated"} {
    set ::clock_tree_built 1
}
read_sdc [need_file [level_sdc acu_top $mode]]
if {$::env(CLOCKS) eq "propagated"} {
    set_propagated_clock [all_clocks]
}

# ANNOTATION
# Drivers without parasitics go to unannotated, and those whose parasitics miss a load to partial.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
set partial {}
set section ""
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> found(unannotated)]} {
        set section unannotated
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> found(partial)]} {
        set section partial
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
        lappend $section $name
    } elseif {$section ne "partial" || ![regexp {^  \S+$} $line]} {
        if {[string trim $line] ne ""} { refuse "unexpected line in the annotation report: '$line'" }
    }
}
foreach section {unannotated partial} {
    if {![info exists found($section)] || $found($section) != [llength [set $section]]} {
        refuse "annotation report gives no $section count matching its list: $annotation"
    }
}
