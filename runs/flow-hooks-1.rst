flow-hooks-1: the layout scripts on the open flow's commands
============================================================

The layout scripts in ``flow/`` and ``scripts/`` used some commands and options that only the
router has: its repair on extracted wires, its wiring check, the extraction options that hand
the wires to the timer and let a short or open through, missed-only hold repair, the tree
builder's skew and slew bounds, the core given in rows and sites, repair of ports under case
analysis, the list of nets routed first, and ``-corner`` on the timing reports. They now sit in
``tools/layout_hooks.tcl``, which ``flow/load.tcl`` sources before every layout step: options
as variables that the scripts expand, the router's own commands as procedures. The reports and
slack queries that took ``-corner`` take ``-scenes``, which gave the same slacks for the revised
slice's end points at SS and FF and for the 828 pins of the top's flat-hold list. No command
changed once expanded.

The run rebuilt every layout from an empty ``build/`` in a separate checkout at the pinned thread
count (``THREADS=8``)::

    make slice-gds slice-views slice-eco eco-sources top-gds top-eco     9 min 00 s
    make top-views top-hold top-cut
    make ci-flow ci-equiv check-floorplan

and compared each output's SHA-256 with clean-rebuild-1's build:

=====================================================  =======  ===============================
files                                                  count    result
=====================================================  =======  ===============================
final DEFs (slice, revised slice, top, revised top)    4        identical (``9e6e1d9c74646bae``,
                                                                ``d49d66a18d2d8546``,
                                                                ``118fcc52b87ced5b`` twice)
stage DEFs                                             21       identical
netlists (synthesis, stages, final, power-pin)         25       identical
LEF and SS/TT/FF Liberty of both slices and the top    12       identical
final SPEF and SDC                                     8        identical
GDS                                                    4        equal as layouts; the files
                                                                differ in the library time
                                                                stamp only
hold classes at the tree stage and on the final top    2        identical
=====================================================  =======  ===============================

``make top-cut`` printed the same lines as before (``cut: worst cut at x = 340.0 um, 2934 nets``).
The CI part passed: the slice's placed checks, the proof of the placed netlist (EQUIVALENT) and
the floorplan rules (29 rules). Because every layout, view and netlist is the same, the sign-off
runs of clean-rebuild-1 stand for the scripts as they are now. The whole sign-off runs were not
repeated on this build.
