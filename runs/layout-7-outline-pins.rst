Layout 7: a fixed outline with the tower pins on it
===================================================

Cause
-----

Two things about the block's edges would have hurt chip integration. The
floorplan worked the die out from each netlist's area at 55% utilization, so
any new synthesis or ECO would have moved the die, the notch, every pin and
the bump feed points in ``signoff/power_sources.toml``. And the 362 tower
pins stood 0.096 um inside the notch's two edges.

The inset came from the database. An L-shaped die is kept as its bounding
box with the notch blocked on every layer, and the router counts a pin that
touches that blockage as a short. A trial at 20:27 with the pins moved onto
the outline and nothing else changed left 546 router violations: 362 shorts,
one for each tower pin against the notch, 182 end-of-line spacings on M4 and
M5, and 2 end-of-line keep-outs elsewhere::

    violation type: Short
        srcs: net:tower_et[0] obstruction:
        bbox = (1.1520, 69.1190) - (1.1700, 69.1210) on Layer M3

The gap was not safe. The abstract's obstruction covers the whole L, the gap
included, and the layout of 15:43 has its own wires in it: on the GDS, M2 to
M6 shapes of the block come within 0.031 um of the notch's edges, and five
nets other than the tower bus run M2 and M3 wires through the 0.096 um
strips. A chip-level route to the abstract of 15:43 (below) left 724 shorts
between the tower nets and the block's obstruction::

    violation type: Short
        srcs: net:tower_et[0] inst:block
        bbox = (21.3120, 89.2800) - (21.3300, 89.5200) on Layer M3

Fix
---

``flow/floorplan.tcl`` now gives the die, notch and core as the figures of
RTL freeze and prints the utilization of the netlist in them. The floorplan
check fails on any other outline. The derivation from 55% stays in the
specification.

The tower pins are placed on the outline. On M3 and M4 the floorplan
replaces the notch's blockage with its own, which leaves a window 0.1 um
deep and 0.1 um wider than the pin on each side in front of every tower pin.
The window keeps the pin clear of the blockage, and it is too small and
closed on three sides, so no wire of the block enters the notch. The
floorplan check, which now wants every notch pin on the outline, confirms
that no wire or cell lies in the notch.

Sign-off 4 on the layout of 20:59 then failed its routing check on two M4
wires of other nets that ran 0.031 um from the notch's edge beside a window,
because sign-off keeps the whole notch blocked (record "Sign-off 4"). The
floorplan therefore also blocks the same 0.1 um strip inside the die between
the windows, on the pins' layers, which keeps every other net as far from
the notch as sign-off asks. The routing of 22:41 then left six end-of-line
violations at two register files' pin columns, away from the notch. The
routing stage now passes up to 50 violations to the ECO stage, which reroutes
every net that the routing report names, and it cleared all six.

``make chip-route`` (``scripts/chip_route.tcl``) reads the hand-off abstract
as a chip's router would. It places the block in R0 inside a top 20.16 um
larger on every side, a whole number of every layer's track pitch, so that
the block's pins stay on the top's tracks. It then routes every port to a
pin of the top: the tower bus through the notch from the top's bottom and
left edges, the jets from the right and the rest from the top. It fails on
any router marker, any unrouted net or any wiring fault.

Result
------

With the same netlist, the fixed outline alone gave a layout byte-identical
to that of 15:43. The layout of 20:59 has the pins on the outline, and that
of 22:46 adds the blocked strip and the ECO stage's reroute.

==============================  =============  =============  =============
Figure                          Layout 15:43   Layout 20:59   Layout 22:46
==============================  =============  =============  =============
Die (um)                        244.080 x      244.080 x      244.080 x
                                196.560        196.560        196.560
Notch (um)                      73.440 x       73.440 x       73.440 x
                                69.120         69.120         69.120
Tower pins from the outline     0.096 um       0              0
Violations after routing        0              0              6
Violations after the ECO        0              0              0
Flow setup slack, all modes     +10.18 ps      +1.79 ps       +6.94 ps
Flow hold slack, all modes      +7.05 ps       +6.95 ps       +9.1 ps
Sign-off routing check          passed         2 M4 spacings  passed
Chip-level route, markers       724            0              0
Chip-level route, nets routed   628 of 628     628 of 628     628 of 628
Chip-level route, opens         0              0              0
==============================  =============  =============  =============

The chip-level route of 21:03 printed::

    chip_route: 0 router markers, 0 of 628 nets unrouted , 0 wiring faults
    chip_route: PASS every port reached from outside the block

The sign-off command's routing check, run alone on a copy of the 15:43
layout whose tower pin shapes were stretched to the outline, passed its six
items, so sign-off does not count a pin on the notch's edge as a fault. Run
alone on the layout of 22:46 (``--only routing``, 16 minutes from 22:48), it
passed its six items again::

    PASS  routing      6 of 6 items passed, 988 s

What was not checked
--------------------

The chip-level route uses OpenROAD's router on the hand-off abstract alone,
without the receiver or any other chip wiring in the notch, and without a
DRC run on a merged GDS. It shows that each pin can be reached from outside
the abstract, not that a given receiver's wiring will route. A first version
of the run placed the block 20 um from the top's corner, off the M3 and M4
track grids, and the router then found no access point on any of the 628
pins. A chip that places the block must keep it on its track grid.
