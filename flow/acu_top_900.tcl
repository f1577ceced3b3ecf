# TAPS AND POWER
# With 12.5% more power the released grid read 1.60% VDD and 1.62% VSS, against 1.5%. The drop
# lies in the slices' M5 straps (35%), the stacks (20%) and M8 (43%), crowded beside each M9
# crossing, so more M9 straps help most. Three 4 um straps of each net under every bump, 1.2 um
# apart (M9 is at most 4 um wide), and one more of each net midway, read 1.29% and 1.28% with the
# same power in the solver (run top900-grid-1).
set m9_group 3

# REPAIR
set setup_margin 20

# The flat-hold stage routes several hundred delay cells at this grade, and the router may lay
# their neighbours' wires anew. Over the 1,268 pins with more than 200 ps of slew at SS on the
# grade's top (top900-slew-1), sign-off's extraction read at most 1.8% more slew than this
# flow's, so the routed top keeps 5% of each slew and capacitance limit in hand.
set limit_margin 5

# Hold repair on the global routes is timed on the placement's wire model. On the global routes'
# estimate the top's flops came 156 ps later at SS than on the placement's (850 against 694 ps,
# mean over 18,083 flops; 674 ps routed), while the slice clock pins moved 45 to 96 ps, so paths
# between the slices and the top were read 60 to 110 ps apart from the routed tree. Hold repair
# there padded the slices' bank outputs with about 400 ps of cells at SS that the routed top does
# not need, and which then missed setup in the flat run. Setup repair stays on the global routes'
# estimate: on the placement's model it saw one failing endpoint, and the routed top missed setup
# by 123 ps (run top900-route-4).
set hold_estimate placement
