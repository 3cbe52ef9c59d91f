Runs
====

Each run below was made on 21 December 2026, or on a later day where the
row says so, in the build folder of this repository or of a clean clone. Times name the run. Slack is the flow's own figure on extracted
wires unless a row says otherwise. Setup is at SS (0.63 V, 100 C) and hold at
FF, with 5% derates and 10% on the SRAMs. Figures that rest on the SRAMs'
typical-only timing view are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Router DRC
     - Area (um2)
     - Record
   * - Synthesis 08:34
     - synthesis
     - -177.7, no wires
     - -124,271
     - n/a
     - n/a
     - n/a
     - 24,608
     - ``synthesis.rst``
   * - Synthesis 10:25
     - synthesis
     - +25.3, no wires
     - 0
     - n/a
     - n/a
     - n/a
     - 21,410
     - ``synthesis.rst``
   * - Layout 10:26
     - route, failed
     - +7.7, global routes
     - 0
     - +10.0, global routes
     - 27 edges
     - 2,613
     - 24,942
     - ``layout-1-pin-access.rst``
   * - Layout 10:31
     - route
     - +8.8
     - 0
     - +9.5
     - 28 edges
     - 0
     - 24,442
     - ``layout-1``, ``layout-3``
   * - Layout 10:37
     - finish
     - +8.3
     - 0
     - +9.0
     - 1 edge
     - 0
     - 24,430
     - ``layout-3-m6-reserve.rst``
   * - Layout 10:43
     - finish
     - +1.65
     - 0
     - +9.29
     - 1 edge
     - 0
     - 24,503
     - ``layout-4-scan-area.rst``
   * - Sign-off 1, layout 10:43
     - stopped after 66 min
     - met
     - 0
     - met
     - n/a
     - 0
     - 24,503
     - ``signoff-1.rst``
   * - Layout 11:57
     - finish
     - +9.83
     - 0
     - +7.97
     - none left
     - 0
     - 24,550
     - ``layout-5-equivalence.rst``
   * - Sign-off 2, layout 11:57
     - whole run, FAIL on ir
     - +15.5
     - 0
     - +8.2
     - n/a
     - 0
     - 24,550
     - ``signoff-2.rst``
   * - Layout 14:12, power and drop
     - finish, rebuilt by commit d687c27
     - +9.83
     - 0
     - +7.97
     - none left
     - 0
     - 24,550
     - ``layout-6-power-grid.rst``
   * - Layout 15:43
     - finish
     - +10.18
     - 0
     - +7.05
     - none left
     - 0
     - 24,502
     - ``layout-6-power-grid.rst``
   * - Sign-off 3, layout 15:43
     - whole run, PASS
     - +16.7
     - 0
     - +7.5
     - n/a
     - 0
     - 24,502
     - ``signoff-3.rst``
   * - Layout 20:27, tower pins on the outline, trial
     - route, failed
     - n/a
     - n/a
     - n/a
     - none left
     - 546
     - n/a
     - ``layout-7-outline-pins.rst``
   * - Layout 20:59
     - finish
     - +1.79
     - 0
     - +6.95
     - none left
     - 0
     - 24,461
     - ``layout-7-outline-pins.rst``
   * - Sign-off 4, layout 20:59
     - whole run, FAIL on routing
     - +10.2
     - 0
     - +9.1
     - n/a
     - 2 (M4 spacing to the notch)
     - 24,461
     - ``signoff-4.rst``
   * - Layout 22:46
     - finish, 6 routing violations cleared by the ECO stage
     - +6.94
     - 0
     - +9.1
     - none left
     - 0
     - 24,467
     - ``layout-7-outline-pins.rst``
   * - Sign-off 5, layout 22:46, clean clone, 22 December
     - SIGNOFF PASS, 28 checks
     - +12.43, sign-off
     - 0
     - +8.97, sign-off
     - n/a
     - 0
     - 24,467
     - ``signoff-5.rst``
   * - Release run, layout 22:46, commit b083300, 22 December
     - SIGNOFF PASS, 29 checks, record compared
     - +12.43, sign-off
     - 0
     - +8.97, sign-off
     - n/a
     - 0
     - 24,467
     - ``release-1.0.rst``
   * - Sign-off 6, commit b083300, 22 December
     - layout and own checks passed; sign-off command stopped after 17
       checks, then run again alone: SIGNOFF PASS, 29 checks
     - +6.94
     - 0
     - +9.1
     - none left
     - 0
     - 24,467
     - ``release-1.0.rst``
   * - Hand-off views, layout 15:43
     - views read back, FAIL on the models' jet outputs
     - +16.68, OpenSTA read-back
     - 0
     - +7.45
     - n/a
     - n/a
     - 24,502
     - ``handoff.rst``
   * - Hand-off models, layout 22:46
     - model check, FAIL on the models' output arcs
     - +12.43, OpenSTA read-back
     - 0
     - +8.97
     - n/a
     - n/a
     - 24,467
     - ``handoff.rst``
   * - Hand-off views, layout 22:46, 22 December
     - every view read back, PASS
     - +12.43, OpenSTA read-back
     - 0
     - +8.97
     - n/a
     - n/a
     - 24,467
     - ``handoff.rst``

Layout 10:43 met timing and routed clean, but its clock tree stage had
rewired functional logic while it reordered the scan chains, and the first
sign-off run found it. Layout 11:57 is the same flow with that fault mended
and a buffer at every port. Layout 15:43 carries the SRAMs' current to the
mesh on M7 straps over them and a wider M5, which took the static drop under
3%, and sign-off 3 passed on it. Layout 20:59 keeps the die, notch and core
of RTL freeze as fixed figures and has the tower pins on the outline, where
the chip's router reaches them. Sign-off 4 failed on it at two M4 wires
beside the pin windows, the layout of 22:46 mends that, and sign-off 5
passed on it from a clean clone. The release run passed on the same layout
at commit b083300, which is release 1.0 (record "Release 1.0").

The record "Testbench runs of sign-off 5" gives the ten bench runs of
sign-off 5 on the RTL and on both netlists, with their counts, FIGURE lines,
coverage and mutants. It is generated from that run's folder by
``make testbench-record``.

The 18-lane build has a record of its own, "18-lane build", with its bench
runs, its trial synthesis and the checks of the 36-lane build after the
change. The runs that judged the review of R3-1, R3-2 and the pass clock are
in the record "Review 4 checks".

The record "CI time" gives the lanes of ``make test``, the time of each part
before and after them, and the load that every timed run saw.

   * - Release 1.1 layout A 11:46, 22 December
     - layout; sign-off power, ir, clocks and electrical only: electrical
       FAIL on three file gate clock pins (460 to 478 ps of slew)
     - none negative, flow ECO stage
     - 0
     - none negative, flow ECO stage
     - not read
     - not read
     - not read
     - ``release-1.1-work.rst``
   * - Release 1.1 layout B 14:38, 22 December
     - layout through finish; no sign-off check run
     - none negative, flow ECO stage
     - 0
     - none negative, flow ECO stage
     - not read
     - not read
     - not read
     - ``release-1.1-work.rst``
   * - Release 1.1 layout 17:09, 22 December
     - finish; ``signoff run --only power,ir,clocks,electrical,slack`` all
       pass; 197 pins away from release 1.0's
     - +19.2, sign-off
     - 0
     - +6.5, sign-off
     - not read
     - 0
     - 19,442 cells
     - ``release-1.1.rst``
   * - Sign-off 7 layout 17:36, 22 December
     - ``make signoff``: SIGNOFF OPEN, mutants open; same DEF as 17:09
     - +19.2, sign-off
     - 0
     - +6.5, sign-off
     - not read
     - 0
     - 19,442 cells
     - ``release-1.1.rst``
   * - Release 1.1 layout 18:18, 22 December
     - finish, pins from ``flow/pins.tsv``; clock report, picture,
       integration tables, ``make handoff-check``
     - +14.4, flow
     - 0
     - +6.25, flow
     - not read
     - 0
     - 19,366 cells
     - ``release-1.1.rst``
   * - Sign-off 8 layout 18:32, 22 December
     - ``make signoff``: SIGNOFF OPEN, mutants open; same DEF as 18:18;
       then the release run
     - +17.92, sign-off
     - 0
     - +8.70, sign-off
     - not read
     - 0
     - 19,366 cells
     - ``release-1.1.rst``
   * - Layout 22:35, 22 December
     - finish, release 1.2's first layout with decap and spares; then sign-off
       without the function checks: SIGNOFF FAIL on ``clocks``, 3 of 544
       port registers 38.2 ps from the mean at SS
     - +10.32, sign-off
     - 0
     - +8.50, sign-off
     - not read
     - 0
     - 19,508 cells
     - ``release-1.2.rst``
   * - Layout 23:15, 22 December
     - finish, with the ECO stage's clock buffer sizing; sign-off's timing,
       clocks and routing checks pass
     - +10.32, sign-off
     - 0
     - +8.50, sign-off
     - not read
     - 0
     - 19,508 cells
     - ``release-1.2.rst``
   * - Sign-off 9 layout 23:59, 22 December
     - ``make signoff`` of commit ab288ba, same DEF as 23:15: SIGNOFF OPEN,
       mutants open; release run SIGNOFF FAIL on mutants alone; superseded,
       as ``make handoff-check`` missed by 2.4 ps on its models
     - +10.32, sign-off
     - 0
     - +8.50, sign-off
     - not read
     - 0
     - 19,508 cells
     - ``release-1.2.rst``
   * - Layout 01:21, 23 December
     - finish, with the clock root buffer moved to its pin; hand-off models
       within 0.72 ps of the flat analysis
     - +0.16, flow
     - 0
     - +8.55, flow
     - not read
     - 0
     - 19,487 cells
     - ``release-1.2.rst``
   * - Sign-off 10 layout 01:36, 23 December
     - ``make signoff`` of release 1.2 (commit 63223fc), same DEF as 01:21;
       then the release run
     - +4.44, sign-off
     - 0
     - +9.54, sign-off
     - not read
     - 0
     - 19,487 cells
     - ``release-1.2.rst``
   * - Trial layout 06:28, 23 December
     - finish, release 1.3's file clock gates through buffers of their own
       and the repair margins; sign-off's timing checks pass
     - +26.06, sign-off
     - 0
     - +9.43, sign-off
     - not read
     - 0
     - 19,426 cells
     - ``release-1.3.rst``
   * - Comparison layout 06:40, 23 December
     - route, the new clock tree step with release 1.2's repair margins; its
       ECO stage stopped on 3 router violations
     - +14.39, flow, before the ECO stage
     - 0
     - +8.45, flow
     - not read
     - 3
     - 24,747 design area
     - ``release-1.3.rst``
   * - Sign-off 12 layout 07:24, 23 December
     - ``make signoff`` of release 1.3 (commit dadc401), same DEF as 06:28
       and 06:43; then the release run
     - +26.06, sign-off
     - 0
     - +9.43, sign-off
     - not read
     - 0
     - 19,426 cells
     - ``release-1.3.rst``
   * - ECO layout 12:22, 23 December
     - ``make eco1-layout`` of release 1.4 on release 1.3's layout: 11 spare
       cells rewired, 24 nets rerouted with every other net held
     - +16.93, flow
     - 0
     - +9.56, flow
     - not read
     - 0
     - 19,426 cells
     - ``release-1.4.rst``
   * - Sign-off 14 layouts 13:08 and 13:13, 23 December
     - ``make signoff`` of release 1.4 (commit f175034): release 1.3's
       layout, same DEF as sign-off 12, and the ECO's, same DEF as 12:22;
       then the ECO's release run
     - +26.06, sign-off, both
     - 0
     - +9.43, sign-off, both
     - not read
     - 0
     - 19,426 cells
     - ``release-1.4.rst``
   * - Layout 23:49, 23 December
     - ``make layout`` of release 1.5 (commit 3e0c770): stopped in the ECO
       stage
     - +21.10, router
     - 0
     - 0.00, router
     - 0
     - 6
     - n/a
     - ``release-1.5.rst``
   * - Layout 23:56, 23 December
     - ``make layout`` with M6 kept off the M5 violations during the ECO
       stage's reroute
     - +20.98, router
     - 0
     - +9.80, router
     - 0
     - 0
     - 19,337 cells
     - ``release-1.5.rst``
   * - Sign-off 15 layout 00:21, 24 December
     - ``make signoff`` of release 1.5 (commit e44fccc): same DEF as 23:56;
       then the release run of commit 612a9a8
     - +28.45, sign-off
     - 0
     - +9.69, sign-off
     - 0
     - 0
     - 19,337 cells
     - ``release-1.5.rst``

Picture
-------

``layout.png`` is release 1.5's layout of 23:56 on 23 December 2026 (DEF
sha256 ``7b152940a6e3``, the same as sign-off 15's layout of 00:21), drawn
by ``make picture``. The standard cells are coloured by unit, the
decap cells in mint and the spare groups as black squares of at least
2.5 um, the SRAMs by role and the ports by group, with the supply grid and
the signal wires left out; the legend is in the picture.
77,136 of the 105,799 logic cells carry no hierarchical name (75,224 named
``_N_`` and 1,912 ``remapN``) and took their unit from the cells that they
drive or touch, and 0.02% have none, against a limit of 1%. Each pixel shows the unit with most cell area around it, so
buffers scattered among a unit's cells seldom show.
