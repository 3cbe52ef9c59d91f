Layout 3: global route overflow over the raw store macros
=========================================================

Runs
----

The run at 10:37 on 21 December 2026 repeated ``flow/route.tcl`` on the
clocked database of the 10:31 run (layout 1) with one change, and went on
through the ECO and finish stages.

Problem
-------

At 10:31 global routing ended with 28 gcell edges one track over the capacity
that it leaves itself after the 25% reserve, 26 of them on M6, though each
still had free tracks and the detailed router closed clean::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M6              606458        228499           37.68%             1 /  0 / 26
    Total          5058665       1516175           29.97%             2 /  0 / 28

Diagnosis
---------

Every overfull edge lay at x = 146.5 to 155.0 um, over the raw A macros of
lane groups 1 and 4, which stand in R0 with their pins on the west edge. Their
nets leave the pin channel eastward to the lane network, straight across the
macro. The macros block M1 to M4, so over them M6 is the only horizontal
layer, and its 5.4 um straps take part of that. With the reserve, an edge over
the macro held six M6 tracks, and the nets needed seven.

Fix
---

The reserve on M6 drops from 0.25 to 0.10. M6 is 38% used overall, and the
detailed router had already fitted these nets into the real tracks.

Result
------

=============================  ===========  ===========
Figure                         10:31        10:37
=============================  ===========  ===========
Stage reached                  route        finish
Overflow, first global route   28 edges     1 edge (M2)
Overflow, after repair         28 edges     2 edges (M2)
Router violations              0            0
Router rounds to close         7            15
Setup WNS at SS (extracted)    +8.8 ps      +8.3 ps
Setup TNS at SS                0            0
Hold WNS at FF (extracted)     +9.5 ps      +9.0 ps
Area after routing repair      24,442 um2   24,430 um2
Cells at finish                --           117,685
=============================  ===========  ===========

The two edges left are on M2 at the west edge of lane group 4's raw A macro,
in the gcells that the macro's pin column cuts. The detailed router took
twice as long to close (89 s against 49 s), with a tail of a few violations,
which the looser M6 reserve may cost.

The floorplan check on the finished DEF failed its utilization limit, at
61.9% against 60%, which layout 4 takes up.
