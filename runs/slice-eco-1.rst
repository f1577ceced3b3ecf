slice-eco-1: last markers and hold on extracted wires
=====================================================

slice-route-3 (register files on track) left 8 router markers, all on one net, ``_08710_``,
which drives ``wdata_in[0]`` of both waiter list macros. The two pins face each other across
the 22 um channel at the same height, and that pin shares its height with one of the
macro's M4 supply bars::

    Violations left: 4 Metal Spacing on M4, 2 Lef58EolKeepOut on M4, 2 Lef58SpacingEndOfLine on M4.
      4 at ( 150.69 22.70 ) - ( 150.76 22.77 ): pins or wires hemmed in by obstructions or supply wires
      4 at ( 172.84 22.70 ) - ( 172.90 22.77 ): pins or wires hemmed in by obstructions or supply wires

Rerouting the net first, and again with two other seeds of the router, cleared the east pin
and left the west one (4 markers in every round). The ECO stage (``flow/eco.tcl``) now gives
every register file pin after the first on such a net a buffer of its own
(``eco_split7264``), and then reroutes the marked nets first. The router closed with no
marker.

The same stage repairs timing on the extracted wires at SS and FF (the router's own command, in
``tools/layout_hooks.tcl``). It found
26 ends under the 10 ps hold margin, most of them into the register files (50 ps of hold in
their view), and added 446 hold buffers.

The first final report of this run read hold at -29.7 ps. That report timed the design
without its wires: ``extract_parasitics`` hands its result to the timer only when given the
option that asks for it (``tools/README.rst``), and the same held for the slice's timing views.
Both ``flow/report.tcl`` and ``flow/abstract.tcl`` now extract with that option.

============================  ==============  ===========
figure                        slice-route-3   slice-eco-1
============================  ==============  ===========
router markers                8               0
setup WNS, SS and FF          +71.3 ps        +71.4 ps
hold WNS, SS and FF           +6.7 ps         +10.6 ps
cells (with fillers)          n/a             58,371
utilization                   52.2%           54%
============================  ==============  ===========
