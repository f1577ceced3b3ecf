# OUTLINE
# Two rows of four slices, the south row mirrored about x, with the crossbar spine between them.
set slice_channel 8.0                  ;# between slices in a row, for repeaters
# Rows between each long edge and its slice row hold the port buffers. Each strip has a VDD and a
# VSS strap of M8 over it, so the strip's rails reach M8 through its own M5 straps. With one net's
# strap alone over each 3 um strip, the rails of the other net were fed from the channels 190 um
# apart and dropped 16% (run top-route-5).
set edge_strip 4.05                    ;# 15 rows
# The spine is sized by its tracks. With every column's logic at its own slice, all 16 buses
# (1,450 wires) run its full length, and 1,900 to 2,800 nets cross each cut, the most beside the
# allocators. At 43.2 um the first global route still overflowed by 34,091 tracks in the middle
# half of the strip; at 54.0 um by 10,797 and at 64.8 um by 3,471, all of which have free tracks
# once the reserve is counted (runs top-route-4 and top-route-5).
# Sign-off loads each slice along the row through its centre, and the drop there grew by 8 mV
# with each micron of the slice's M5 straps between that row and the nearest M8 strap of the net
# (run top-route-6). With a 4.05 um strip and a 63.45 um spine, both slice rows and both strips
# lie whole M8 half-pitches apart, and each slice's centre row runs midway between two straps.
set spine_height 63.45                 ;# 235 rows
# Each fence holds its registers and the logic that feeds them alone: 2,150 um2 a column pair and
# 916 um2 for the allocators and configuration, at 30 to 40% of the fence. The rows outside them
# take the repeaters and the shared logic.
set column_margin 2.16                 ;# free rows along each edge of the spine, outside the fences
set allocator_width 60.0               ;# fence of the allocators and configuration at the centre
set core_margin 1.08

# PINS
# Every port keeps the box, layer and status of release 1.0, so a later release fits the same
# cluster floorplan.
set released_pins constraints/acu_top.pins

# The column fences steer global placement only. Repair adds its buffers to the fences of their
# neighbours, and legalizing them there moved 11,500 cells by more than 20 um, so the column fences
# are taken off once the placement is read for the detailed stages. The allocators' fence is at
# 40% and has room for its own buffers.
proc level_design_loaded {} {
    if {$::from ne "global"} return
    set block [ord::get_db_block]
    foreach group [$block getGroups] {
        if {[string match column* [$group getName]]} { odb::dbGroup_destroy $group }
    }
    foreach region [$block getRegions] {
        if {[string match column* [$region getName]]} { odb::dbRegion_destroy $region }
    }
    utl::report "column fences taken off"
}

# MACROS
set slice_keepout 0.54

# TAPS AND POWER
set tap_distance 25
set rail_width 0.018
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 0.3
# M8 alternates VDD and VSS straps every 1.8 um. The deck wants 1 um between long M8 edges
# (M8.S.8), and the M6 pads of the M5 to M8 stacks, as tall as the M8 strap, at most 640 nm
# (M6.W.2); pdngen's stacks put their V6 cuts 34 nm apart where the deck wants 45 (V6.S.1-2-3)
# (run top-route-8).
set m8_width 0.62
set m8_spacing 1.18                    ;# from a VDD strap to the next VSS strap
set m8_pitch 3.6                       ;# from one VDD strap to the next
set stack_cut_pitch 0.08               ;# V5 to V7 of the M5 to M8 stacks
set m9_width 4.0                       ;# M9 carries each bump's current along the strip
set m9_pitch 50.0                      ;# one VDD and one VSS strap per bump pitch
set m9_group 1                         ;# straps of a net under each bump
set m9_group_pitch 5.2
set bump_pitch 50.0

# PLACEMENT
set place_density 0.45
set min_signal_layer M2
set max_signal_layer M7
set min_clock_layer M4

# CLOCK TREE
set trunk_buffer BUFx16f_ASAP7_75t_L
set trunk_first_stop 3.0               ;# next to the clock port
set trunk_pitch 75.0
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_max_skew 30
set clock_max_slew 60
set slice_delay_buffer BUFx4f_ASAP7_75t_L  ;# in front of a slice's clock pin, to meet the top's flops
set slice_delay_step 24                ;# one such buffer at a slice pin, ps (run top-route-6)
set slice_delay_limit 8

# REPAIR
set setup_margin 10
set hold_margin 10
set routing_adjustment 0.25
set hold_cells {HB*xp67_ASAP7*}
# Share of each slew and capacitance limit, in percent, that the routed top keeps in hand on this
# flow's extraction from the flat-hold stage on (flow/limits.tcl). The released grade is built to
# the limits themselves.
set limit_margin 0

# M6 and M7 carry the long bus wires, over the slices and along the spine, and no cell pin
# needs room on them, so they keep 10% of their tracks in reserve instead of 25%.
proc level_routing_adjustments {} {
    set_global_routing_layer_adjustment M6-M7 0.10
}
set eco_rounds 2
set eco_buffer BUFx2_ASAP7_75t_R

# VIEWS
# The slice enters as its abstract and one timing view per corner, those of the slice of the same
# stepping: a top built in acu_top_eco reads acu_slice_eco.
set slice_views [file dirname $::env(OUT)]/[string map {acu_top acu_slice} [file tail $::env(OUT)]]/views
set extra_lefs [list $slice_views/acu_slice.lef]
proc extra_libs {corner} { return [list $::slice_views/acu_slice_$corner.lib] }

# SCAN
set scan_chains 4                      ;# the top's own, on scan_in[35:32] and scan_out[35:32]
