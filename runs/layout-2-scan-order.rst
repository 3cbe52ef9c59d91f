Layout 2: scan order by clock leaf
==================================

Runs
----

The clock tree stage of the 10:26 run (layout 1) on 21 December 2026 is the
case before, and that of the 10:31 run the case after. Placement and the
chains' membership were the same in both; only the floorplan's macro and pin
moves of layout 1 differ upstream.

Problem
-------

At 10:26 hold repair in the clock tree stage inserted 7,835 buffers (140 in
the first pass and 7,695 in the second), 7% of the design's cells. The chains
are stitched by location after a first placement, before the tree exists, so
consecutive flops often hang on different leaves of the tree. A scan link
from QN to SI is a short wire, and the skew between two leaves is enough to
break the 10 ps hold margin at FF.

Diagnosis
---------

Counting the links of the repaired database at 10:26 showed where the
buffers went.

===========================  ======  ===========  ========
Link                         Links   With buffer  Share
===========================  ======  ===========  ========
Both flops on one leaf       12,372          560    4.5%
Flops on different leaves    14,905        7,046   47.3%
===========================  ======  ===========  ========

Fix
---

``flow/cts.tcl`` now reorders each chain once the tree is built and before
timing repair. A chain keeps its flops, visits each clock leaf once, in the
order in which it first reached it, and keeps the Hilbert order inside a leaf.
A synchronizer's two stages stay together, so no chain ends on a first stage.
The links between leaves fell from 14,949 to 2,378. The new order is written
to ``build/cts/scan_order.txt``; chain lengths and inversions are unchanged,
so ``build/place/scan_chains.txt`` still describes the chains.

Result
------

==============================  ==========  ==========
Figure                          10:26       10:31
==============================  ==========  ==========
Links between leaves            14,905      2,378
Hold buffers, clock tree        7,835       2,034
Hold buffers, routing           3,004       947
Area                            24,781 um2  24,392 um2
Utilization (flow's figure)     57%         56%
core_clk insertion, SS          358.1 ps    298.7 ps
core_clk insertion, FF          221.2 ps    184.7 ps
Setup WNS at SS                 +7.3 ps     +9.7 ps
Hold WNS at FF                  +10.0 ps    +9.2 ps
Tree skew, core_clk registers   16.5 ps     25.1 ps
==============================  ==========  ==========

The other rows are from the clock tree stage. Hold repair on the global routes
adds the routing row, so the layout carried 10,839 hold buffers at 10:26 and
2,981 at 10:31. The tree is built before the reordering, so its skew moved
with the placement, not with the new order. The 10:26 link count comes from
the repaired database, and the 10:31 placement had 14,949 links between
leaves before the reordering.

The scan shift simulation of the netlist routed at 10:37 passed on all 40
chains with their stated lengths and inversions, so the reordering kept every
chain whole. Each chain stays in one clock domain, so no lockup latch is
needed.
