# TAPS AND POWER
# With 12.5% more power the released grid read 1.60% VDD and 1.62% VSS, against 1.5%. The drop
# lies in the slices' M5 straps (35%), the stacks (20%) and M8 (43%), crowded beside each M9
# crossing, so more M9 straps help most. Three 4 um straps of each net under every bump, 1.2 um
# apart (M9 is at most 4 um wide), and one more of each net midway, read 1.29% and 1.28% with the
# same power in the solver (run top900-grid-1).
set m9_group 3

# PINS
set released_pins constraints/acu_top.pins

# REPAIR
set setup_margin 20
