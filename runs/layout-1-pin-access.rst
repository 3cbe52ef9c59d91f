Layout 1: pin access at the register files and the notch
=========================================================

Runs
----

Both runs took the netlist of the 10:27 synthesis (105,303 cells, 40 scan
chains) through ``make floorplan power_grid place cts route`` on 21 December
2026. The run at 10:26 used the floorplan as committed. The run at 10:31 used
the floorplan and power grid scripts changed as described below, with every
other script as at 10:26 except the scan order in the clock tree stage
(layout 2).

Failure
-------

The 10:26 run stopped in routing. The detailed router ended its fifth round
with 2,613 violations, and the stage failed as it should.

=========================  =====
Violation type             Count
=========================  =====
Metal spacing              1,297
End-of-line spacing          461
End-of-line keep-out         426
Short                        245
Corner spacing               163
Cut spacing                   21
=========================  =====

Nearly all of them lie on M4 in the rows of the register files' pin columns,
for example::

    violation type: Corner Spacing
        srcs: net:_027320_ net:VDD
        bbox = (90.5000, 154.3920) - (90.5170, 154.4160) on Layer M4

The rest stand at the tower bus pins on the notch's top edge, such as
``tower_et[177]`` against VSS on M3 at (67.66, 65.04).

Diagnosis
---------

Each register file brings its 210 signal pins as 24 x 24 nm M4 stubs in one
column along its side edge, and the router reaches them from M5 tracks on a
48 nm pitch. Where the macro stood against that grid decided whether the pins
routed. Placed on the 54 nm site grid with no regard to the tracks, seven of
the 18 macros had an M5 track crossing the pin column or running along its
inner edge, at phases that earlier trials on a development copy had seen fail,
and two more stood at a phase never tried. Those trials routed clean wherever
the nearest track inside the macro stood 6 to 20 nm past the column, in both
orientations, and only 6 of the 18 macros stood so.

Along the notch's top edge the core's M5 straps (VSS and VDD alternating every
5.4 um from 2.916 um) run down to the edge of the core and over the ends of the
tower pins. A new check in the power grid stage counted 11 pins within 0.3 um
of a strap, ``tower_et[18]``, ``[19]``, ``[47]``, ``[48]`` and others.

Fix
---

``flow/floorplan.tcl`` reads the M5 track grid and the macro's pin column from
the database, and packs each triplet from its anchored side, moving each macro
site by site away from that side until the next track inside it stands 6 to
20 nm past its pins. A site is 9/8 of a track, so a clean phase is at most a
few sites away, and channels only widen (the back gaps grew from 0.54 to at
most 0.77 um). The triplet order, the channels and the R0 and MY orientations
are kept.

The tower pins on the notch's top edge now take M3 tracks at least 0.4 um from
every strap centre, spread evenly over the free tracks (1,602 of them at
10:31), so the lanes keep their order and each lane's bits stay together. The
strap pitch and offset moved into ``flow/settings.tcl``, where both the
floorplan and the power grid read them.

Result
------

==============================  ===================  ===================
Figure                          10:26                10:31
==============================  ===================  ===================
Stage reached                   route, failed        route, clean
Macros at a clean pin phase     6 of 18              18 of 18
Pins within 0.3 um of a strap   11                   0
Router violations               2,613                0
Setup WNS at SS                 +7.7 ps (estimate)   +8.8 ps (extracted)
Setup TNS at SS                 0                    0
Hold WNS at FF                  +10.0 ps (estimate)  +9.5 ps (extracted)
Global route overflow           27 edges (M6, M4)    28 edges (M6)
Area after routing repair       24,942 um2 (57%)     24,442 um2 (56%)
==============================  ===================  ===================

The 10:26 figures come from global routes, since that run ended before
extraction. Neither run reached the finish stage, so cell counts were not
taken. The overflow, one track over the router's reserve on M6 over the
raw store macros, is the subject of layout 3.
