Layout 5: scan reorder kept off functional nets
===============================================

Runs
----

The case before is the 10:43 run of layout 4: placement at 10:44, clock tree
at 10:45, and the routing stage run again at 10:55, whose netlist is the same
file as the finished one of 10:48 and as ``build/snap/a/finish/gambrel_jf.v``.
The case after took the same placed database (``4_place.odb``, sha256
``c4d68e6a...``) through the clock tree, routing, ECO and finish stages in a
copy of the flow under ``build/eqdiag/flow_fix``, with the ``flow/cts.tcl`` of
this record. The equivalence runs on the placed and clocked netlists and on
the fixed copy each had a netlist copied into a folder of its own and a wall
budget of 900 s.

Problem
-------

The routed netlists of 10:35 and 10:39 were not equal to the RTL, and the
clock tree netlist of 10:45 and the routed one of 10:57 gave no answer. The
clock tree netlist of 10:29, made before the scan reorder of layout 2, was
equal.

===================================  ======  ==================  ==========
Netlist                              Made    Result              Wall time
===================================  ======  ==================  ==========
Placement, ``4_place.v``             10:44   equal (exit 0)      1 min 5 s
Clock tree, ``5_cts.v``              10:45   no answer (exit 2)  13 min 11 s
Routing and finish (one file)        10:57   no answer (exit 2)  15 min 46 s
===================================  ======  ==================  ==========

The routed and finished netlist was run on its copy in ``build/snap/a`` with
the full budget of 3,600 s, and stopped with no relation between the registers
found. The clock tree stage is the first that breaks equality.

Diagnosis
---------

The reorder of layout 2 gave each chain a new flop order and then moved the
chain's end onto the new last flop. To find the end it walked back from
``scan_out`` through any cell with an A pin to the first net driven by a QN,
and connected that cell's input to the new last flop. After placement's
repair, the path from a chain's last QN to ``scan_out`` runs through inverters
and buffers that repair built for all the loads of that QN net, so these cells
also drive functional pins. Moving one moved those loads to another register.

Comparing the placed and the clocked netlists of the 10:43 run: 32 of the 40
chains got a new last flop, and in 10 of them the cell that was moved, or one
after it, fed functional pins.

=====  =================  ==============================  ===============================
Chain  Cell moved         Loads it carried                Source before, after
=====  =================  ==============================  ===============================
1      ``_113954_`` INV   D of ``fit_modulation[479]``    ``bin[23].value[9]``,
                          and its two refit copies        ``fit_modulation[357]``
11     ``_140987_`` INV   D of ``fit_density[165]``, its  ``quotient_bits[9]``,
                          copies, ``quotient_bits[10]``   ``fit_density[332]``
35     ``_127718_`` INV   D of ``history[1][259]``        ``history[0][259]``,
                                                          ``history[1][259]``
=====  =================  ==============================  ===============================

The other seven are in chains 2, 3, 7, 8, 12, 31 and 34, on 1 to 33 gate
inputs each. The scan shift simulation of layout 2 could not see this, since
the shift path itself stayed whole. The points that the equivalence checker
named, the write enable and write address of
``u_raw_store.lane_group[4].odd_rows.macro`` and the data input of
``u_cfg_bridge.state[1]``, do not lie behind any of the ten cells within
twelve register stages, so the cause was found by comparing the netlists.

All 27,317 SE pins of the placed, clocked and routed netlists trace back to
``scan_en`` through an even number of inversions, so no flop takes SI in
functional mode.

Fix
---

``flow/cts.tcl`` reconnects SI pins only. Each chain keeps its last unit
last, behind the other flops of that unit's clock leaf, so the net on the last
QN and everything behind it to ``scan_out`` stay as placement left them. The
search back from ``scan_out`` is gone, and the stage stops if a chain no longer
ends on the QN net of its last flop. The leaf of the last unit now comes last
in its chain, which keeps the number of leaf changes per chain.

Result
------

==========================================  ===================  =================
Figure                                      10:43 run            Fixed copy
==========================================  ===================  =================
Chains ending on their placed last flop     8 of 40              40 of 40
Chains whose scan_out path moved            32 (10 functional)   0
Scan links between leaves                   2,231                2,231
Hold buffers, clock tree                    2,360                2,421
Area after the clock tree                   24,453 um2           24,503 um2
Hold buffers, routing                       1,113                1,137
Area after routing                          24,503 um2           24,532 um2
Router violations                           0                    0
Setup WNS at SS (extracted)                 +1.65 ps             +4.86 ps
Hold WNS at FF (extracted)                  +9.29 ps             +9.54 ps
Clock tree netlist against the RTL          no answer, 13 min    equal, 1 min 8 s
Routed netlist against the RTL              no answer, 16 min    equal, 1 min 3 s
==========================================  ===================  =================

From the routing log of the fixed copy::

    route: 0 router violations
    core_clk                                4.86
    core_clk                                9.54

The first is the setup slack at SS and the second the hold slack at FF, both
on extracted wires. The global route after repair ends with one edge over by a
track (capacity 7, usage 8, at (151.6, 4.0) um), where the 10:43 run left one
at its capacity; the detailed router cleared both. The ECO stage of the fixed
copy found no negative slack and rerouted no net, and the ECO and finish
stages wrote the same netlist as routing, so the routed proof covers the
finished netlist too. The scan shift simulation of the fixed finished netlist
passed on all 40 chains with the lengths and inversions of
``build/place/scan_chains.txt``::

    scan shift: PASS, all 40 chains shift with their stated length and inversion

Not done
--------

The real stage folders of ``build/`` were not run again: the clock tree,
routing, ECO and finish stages have to be rerun there with this script.
``build/snap/a/finish/gambrel_jf.v`` still has all ten moved cells on their
new flops; the checker gave no answer on it, and it cannot be equal to the
RTL. Sign-off was not run on the fixed layout, and its timing
was taken only from the flow's own reports. The 10:57 routed netlist was not
proved again on its own copy; its result above comes from the run on the
identical file in ``build/snap/a``.
