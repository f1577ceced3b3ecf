set from detail
source flow/load.tcl
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk_core] getNet]

# REGISTER FILE CLOCKS
# The builder would give the register files a macro tree of their own, clocked well before the
# flops. Their clock pins leave the net here and join the register tree once it stands.
set macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_clock_pins $iterm
    }
}
foreach iterm $macro_clock_pins { $iterm disconnect }

# TREE
# Clock wires are priced as M5, where the tree is routed, not by the platform's average.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    {*}[tree_limit_options $clock_max_skew $clock_max_slew]

source flow/macro_clocks.tcl
source flow/tree_repair.tcl
