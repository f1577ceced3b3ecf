top900-route-1: the first top at 900 MHz
========================================

The top was built by ``make GRADE=900 top`` on the 900 MHz slice (slice900-signoff-1), with the
released floorplan and grid and a setup margin of 20 ps. Synthesis at 1.111 ns gave 45,783 cells
(18,083 flops). It was judged by two partial sign-off runs, timing alone and power with drop,
because the drop was expected to fail.

Paths by class
--------------

After the tree, on the placement's parasitics at SS and FF (worst setup and hold slack):

=============================================  =========  ========
class                                          setup      hold
=============================================  =========  ========
from SM inputs                                 +18.6 ps   +5.6 ps
from bank inputs into the slices               +57.1 ps   +11.6 ps
into the slices' spine pins                    +286.7 ps  +70.0 ps
from the slices' pins                          +294.1 ps  +6.8 ps
to the top's outputs                           +75.4 ps   +6.8 ps
=============================================  =========  ========

- Bank inputs. At 800 MHz they bound the top (+60.3 ps at 1.25 ns, about -79 ps at 1.111 ns with
  the same slice). The grade's slice takes 285 ps behind its bank pins instead of 403 ps, and the
  class now keeps +57.1 ps.
- SM inputs. The worst paths end on the enables of the request buffers' clock gates, which the
  tree clocks about 160 ps before the leaves, and run through the hold cells that the gated port
  registers behind those gates need. On the routed top the worst SM path (+19.7 ps at sign-off)
  enters a port register through five hold cells that take about 245 ps at SS. They serve hold
  at FF, where the port budget's minimum of 0 ps meets the 5% derates on both unshared clock
  paths and the 10 ps uncertainty.

Results
-------

The routed database read +3.2 ps of setup and +10.1 ps of hold on the flow's extraction.

====================  ============================  ============================
sign-off (partial)    setup SS / TT / FF            hold SS / TT / FF
====================  ============================  ============================
func                  +19.7 / +162.2 / +225.7 ps    +11.0 / +14.3 / +7.9 ps
shift                 +5458.7 / +5608.4 / +5678.1   +11.0 / +14.3 / +7.9 ps
====================  ============================  ============================

::

    fail drop/VDD: 1.5661 % (at most 1.5), 11 mV at u_slice0 (91.776, 159.712)
    fail drop/VSS: 1.5859 % (at most 1.5), 11.1 mV at u_slice7 (662.352, 35.512)
    figures: power_mw=275.38

Timing met at every corner. The drop failed on both rails with 275.4 mW (247.2 mW at 800 MHz),
which top900-grid-1 takes up. The tree was left as it was: the SM inputs met setup, so moving the
port registers to the mean was not tried.
