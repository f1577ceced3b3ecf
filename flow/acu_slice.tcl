# OUTLINE
# Frozen at RTL freeze. The core holds the first synthesis (4,288 um2 of cells and 796 um2 of
# register files) at 48%, and the die is 3:1.
set core_rows 217                      ;# 0.27 um rows, 58.59 um
set core_sites 3335                    ;# 0.054 um sites, 180.09 um
set core_margin 1.08                   ;# die edge to core, room for the pins' access
set target_utilization 0.48

# PINS
# Every port keeps the box, layer and status of release 1.0, so a later release fits the same
# cluster floorplan.
set released_pins constraints/acu_slice.pins

# MACROS
set macro_keepout_pin_side 5.0         ;# along the M4 pin edge of every register file
set macro_keepout 1.08                 ;# above and below, where no pins are
set macro_pin_edge_block 0.2           ;# M5 blocked inward from every register file's pin edge
set macro_rows_clear 12.0              ;# rows kept between a macro and the die edge above or below it
set waiter_channel 22.0                ;# between the two waiter list macros, pin edge to pin edge
set pv_array_gap 10.0                  ;# from the die centre to the array's pin edge

# TAPS AND POWER
set tap_distance 25
set rail_width 0.018
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 0.3

# PLACEMENT
set place_density 0.60
set min_signal_layer M2
set max_signal_layer M5
set min_clock_layer M4
set routing_adjustment 0.25
set eco_rounds 2
set eco_buffer BUFx2_ASAP7_75t_R

# SCAN
set scan_chains 4

# CLOCK TREE
# The sign-off limits are 60 ps of clock slew at TT and 30 ps between port registers and the mean.
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_macro_buffer BUFx16f_ASAP7_75t_L  ;# one for each register file, 50 fF of clock pins
set clock_max_skew 25
set clock_max_slew 60

# REPAIR
set setup_margin 10
set hold_margin 10                     ;# flat timing reads hold inside a block a few ps worse

# VIEWS
set extra_lefs {}
proc extra_libs {corner} { return {} }
