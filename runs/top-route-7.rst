top-route-7: slice clock pins brought to the top's flops
========================================================

On the routed top of top-route-5, the project's flat timing missed hold at FF by 8.2 ps at the
top's SM input registers (TNS -930.4 ps) and by 4.5 ps at the bank inputs, and the flat skew
check read the slices' flops 11 to 44 ps before the top's. The tree builder takes a slice's
clock pin as a sink with the insertion delay of its view, and left the slices early. In the flat
design every input budget counts from the mean over all registers, which the slices' 64,000
flops pull below the mean of the top's own 18,000, so the top's input registers lose hold.

Fix
---

``flow/top_tree.tcl`` now reads, after the tree is built, the arrival at each slice's clock
pin and the ``max_clock_tree_path`` of the slice's slow view, compares their sum with the mean
late arrival at the top's flops, and puts ``BUFx4f_ASAP7_75t_L`` buffers in front of the slice's
pin until the slice is within half a buffer of that mean. The sum matched the flat figures of
top-route-5 within 2 ps (slice 0: 401.0 + 221.3 against a top mean of 633 ps, -11 ps, flat
-11.2 ps; slice 2: 368.9 + 221.3, -43 ps, flat -44.3 ps). One buffer there adds about 24 ps,
measured on the first try of this run, where a step of 12 ps had put two slices 15 ps late.

This run started from the placement of top-route-6 and changed nothing else.

Result
------

Offsets of the slices' flops from the top's mean after the tree, estimated at SS::

    clock: u_slice0 flops -3.1 ps from the top's mean, 0 buffers, now -3.1 ps
    clock: u_slice1 flops -17.7 ps from the top's mean, 1 buffers, now +6.8 ps
    clock: u_slice2 flops -10.1 ps from the top's mean, 0 buffers, now -10.1 ps
    clock: u_slice3 flops -2.6 ps from the top's mean, 0 buffers, now -2.6 ps
    clock: u_slice4 flops -3.1 ps from the top's mean, 0 buffers, now -3.1 ps
    clock: u_slice5 flops -18.9 ps from the top's mean, 1 buffers, now +0.5 ps
    clock: u_slice6 flops -10.0 ps from the top's mean, 0 buffers, now -10.0 ps
    clock: u_slice7 flops -2.5 ps from the top's mean, 0 buffers, now -2.5 ps

==========================================  ================  ================
figure                                      top-route-6       top-route-7
==========================================  ================  ================
setup / hold WNS after the tree             +10.5 / +9.4 ps   +34.5 / +9.4 ps
overflow, first global route                4,240 tracks      4,437 tracks
setup / hold WNS after repair on groutes    +41.9 / +10.6 ps  +12.4 / +10.1 ps
detailed route                              0 markers         0 markers
setup / hold WNS after the ECO (flow)       +73.6 / +14.1 ps  +40.9 / +15.8 ps
==========================================  ================  ================

Sign-off's physical checks on this layout (``signoff run --only
drc,lvs,routing,grid,placement,antenna``) passed placement, grid, LVS and routing; routing
asked only for the pending row of the old overflow to go, and the row was removed. The drop and
flat figures of this layout were not taken: its grid is that of top-route-6, and the next run
changes the grid again.
