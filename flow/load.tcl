# HOOKS
source $::env(LAYOUT_HOOKS)

set level $::env(LEVEL)
set out $::env(OUT)
set corner [expr {[info exists ::env(CORNER)] && $::env(CORNER) ne "" ? $::env(CORNER) : "SS"}]
set corners [expr {[info exists ::env(CORNERS)] && $::env(CORNERS) ne "" ? $::env(CORNERS) : [list $corner]}]
source flow/platform.tcl
source flow/$level.tcl
if {$::grade ne ""} { source flow/${level}_$::grade.tcl }

# VIEWS
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $extra_lefs] { read_lef $lef }
# Repairs after the tree see setup and hold at SS and FF together. The register files have one view,
# which serves every corner.
if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach name $corners {
        foreach lib [concat [kit_libs $name] $macro_libs [extra_libs $name]] { read_liberty -corner $name $lib }
    }
} else {
    foreach lib [concat [kit_libs $corner] $macro_libs [extra_libs $corner]] { read_liberty $lib }
}

# DESIGN
# The stage that sources this file names its input: the netlist, or a saved stage of this level.
if {$from eq "synth"} {
    read_verilog $out/synth.v
    link_design $level
} else {
    read_db $out/$from.odb
}

# A level's own changes to a loaded stage
if {[info procs level_design_loaded] ne ""} { level_design_loaded }

# CONSTRAINTS
# The messages are kept for the check that every constraint matches something. Behind the tree the
# port budgets count from the registers' mean arrival, which the SDC works out once this is set.
if {$from ni {synth floorplan stitched global detail}} { set ::clock_tree_built 1 }
tee -variable sdc_messages [list read_sdc [level_sdc $level func]]
# A grade may hold its own flow to tighter budgets than the SDC's.
if {[info procs level_constraints_loaded] ne ""} { level_constraints_loaded }
source $rc_file
# The platform gives M8 and M9 no resistance, which stops any analysis of the top's straps. These
# are the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use $dont_use_cells
