Layout 4: core sized for the scan flops, final layout
=====================================================

Runs
----

The run at 10:43 on 21 December 2026 took the netlist of the 10:27 synthesis
through ``make finish``, floorplan to GDS, with the floorplan sized as below.
Its outputs are the current ``build/finish/gambrel_jf.{odb,def,v,gds}``. A
trial at 10:53 added full rounds to the global route and was stopped during
detailed routing; the route stage was then run again at 10:55 with the scripts
as at 10:43, and wrote the same database, so the ECO and finish stages had
nothing to redo.

Problem
-------

The layout of the 10:37 run (layout 3) failed the floorplan check's
utilization limit on the finished DEF, and already on the placed one::

    check_floorplan: FAIL utilization: 61.9% (19205.3 um2 of 118961 cells and
    5056.1 um2 of 18 macros over a core L of 39177.0 um2; allowed 52% to 60%)

Diagnosis
---------

The floorplan sized the L at 55% of the synthesized area, in which the 27,317
flops are DFFHQN cells of 1.08 um. Placement swaps each for its SDFH scan twin
of 1.35 um, which adds 1,990 um2, five points of utilization, before any
buffer. The placed design stood at 60.7%.

Fix
---

``flow/floorplan.tcl`` counts each flop at the area of its scan twin. The
cell area it sizes from rose from 16,456 to 18,448 um2, and the die from
233.712 x 187.920 um to 244.080 x 196.560 um (notch 73.440 x 69.120 um, core L
42,683.7 um2). The macro phases, the pin slots and the scan order of layouts 1
and 2 followed the new outline by themselves.

Result
------

============================  ============  ============
Figure                        10:37         10:43
============================  ============  ============
Stage reached                 finish        finish
Die (um)                      233.7x187.9   244.1x196.6
Utilization, floorplan check  61.9% (fail)  57.0% (pass)
Logic cells at finish         117,685       118,916
Hold buffers, all stages      2,996         3,473
Overflow, first global route  1 edge (M2)   1 edge (M2)
Overflow, after repair        2 edges (M2)  none stored
Router violations             0             0
Setup WNS at SS (extracted)   +8.3 ps       +1.7 ps
Setup TNS at SS               0             0
Hold WNS at FF (extracted)    +9.0 ps       +9.3 ps
============================  ============  ============

The edge over the router's reserve at 10:43 is on M2 above the notch's top
edge at (43.3, 70.7) um, among the tower bus nets of lanes 6 to 8, and has free
tracks. At 10:53 full congestion rounds in place of the router's early end left
the same edge, after 11 rounds, and were taken out again.

The extracted figures of the routing stage were unchanged by the ECO stage,
which found no negative slack and no net to reroute. Setup slack fell to
+1.7 ps with the larger die, on core_clk, and hold at FF keeps +9.3 ps against
the 10 ps margin of repair.

Final layout, 10:43
-------------------

=================================  ====================================
Figure                             Value
=================================  ====================================
Floorplan, power grid              4 s, 2 s
Placement                          38 s, 23,988 um2
Clock tree                         107 s, 24,453 um2, 2,360 hold buffers
Routing and ECO                    146 s, 1,113 more hold buffers
Finish with GDS                    55 s
core_clk insertion, SS and FF      316.5 ps, 192.7 ps (register mean)
core_clk register skew at build    17.2 ps
Macro clocks against the mean, SS  -30.9 to -8.0 ps
Scan links between leaves          14,872 before, 2,231 after reordering
Scan chains                        39 of 698 or 699 flops, one of 59
Floorplan check with -scan         every check passed
Scan shift simulation              all 40 chains passed
=================================  ====================================

The picture of the finished layout is ``runs/layout.png``, drawn by
``flow/picture.tcl`` from the final DEF with the signal wires hidden and cut to
64 colours. Sign-off was not run on this layout, and neither was equivalence.
