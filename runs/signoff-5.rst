Sign-off 5: the layout of 22:46 from a clean clone
===================================================

Run
---

A clean clone of commit 8816bab, with ``build/`` linked to an empty folder,
ran ``make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` on 22 December
2026 from 00:36 to 02:19, 103 minutes in all. In its first 30 minutes a
second build of the same commit and the hand-off read-backs ran beside it in
another checkout.

- Synthesis took 98 s, and the layout stages from floorplan to finish ended
  at 00:46.
- The flow's own checks passed: ``check_flow`` (10 of 10: setup +6.94 ps and
  hold +9.1 ps on the flow's extraction, 0 router violations after the ECO
  stage), ``check_floorplan`` (the fixed outline, utilization 56.9%, pins,
  notch, macros and 40 scan chains), the channel straps, the Vt mix (SLVT
  15.30%), the shift of all 40 chains, the four-state runs ``workload`` and
  ``core_reset``, and the equivalence check of the synthesized netlist with
  the RTL (equivalent, with ``scan_en`` held at 0).
- ``make handoff`` wrote the views, and ``make chip-route`` routed all 628
  ports of the abstract to points outside the block with no marker and no
  unrouted net.
- The sign-off command ran from 00:56 to 02:19 (83 minutes), and ended::

      SIGNOFF PASS gambrel_jf: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record

The finished DEF has the sha256 of the layout of 22:46 (``4c365c60eb01``),
as has a second build of the same commit at eight router threads in another
build folder, and so its figures are those of that layout: setup +6.94 ps
and hold +9.1 ps in ``check_flow``, 119,729 placed cells and SLVT 15.30%.

Figures
-------

============================  ==========================================
Figure                        Sign-off 5
============================  ==========================================
Setup, func                   +12.43 ps at SS, +185.5 ps at TT,
                              +241.6 ps at FF
Hold, func                    +22.70 ps at SS, +14.80 ps at TT,
                              +8.97 ps at FF
Shift                         setup +2,378.8 ps at SS, hold as func
Timed endpoints               112,320, 26 exceptions on 360 endpoints
Clock                         mean arrival 267.6 ps at SS, skew 50.7 ps,
                              port skew 25.5 ps, slew 27.1 ps
Static drop                   VDD 2.73% (19.1 mV), VSS 2.14% (15.0 mV),
                              at most 3%
Power                         212.9 mW at TT on the workload, 156.5 mW
                              of it in the SRAMs
Die                           244.080 x 196.560 um, 47,976 um2 against at
                              most 47,977
Cells                         105,285 synthesized, 119,729 placed,
                              19,233 um2
Wire                          865,399 um, 1,246,092 vias, 0 router
                              violations
DRC                           0 violations on 100 of the die's 500
                              windows; 84,305 markers in 13 rules that
                              stock blocks break too, not judged
Bench                         140 cycles an event, latency 390 cycles
Coverage                      897 of 898 lines, 393 of 394 branches
Mutants                       26 of 30 (86.7%, at least 85),
                              control 19 of 20 (95%, at least 70)
============================  ==========================================

The record "Testbench runs of sign-off 5" gives the ten bench runs on the
RTL and on both netlists, generated from this run's folder.

Why the figures were recorded
-----------------------------

``runs/signoff.csv`` held the figures of sign-off 3 on the layout of 15:43.
The layout of 22:46 has the fixed outline and the tower pins on the notch's
outline, and the ECO stage rerouted four nets, so the setup slack moved from
+16.68 to +12.43 ps (0.6% of the period, within the 2% that the record check
allows), the hold slack from +7.45 to +8.97 ps and the wire length from
875,881 to 865,399 um (1.2%). Each figure moved, but each lay within the
record check's 2%, so that check would have passed without ``--record``.
The run wrote them anew because they describe another layout, and the
record check was not applicable in this run. The release run compares with
the new figures.

What the run leaves out or estimates
------------------------------------

The sign-off command's notes, in its own words where they matter:

- Every path and power figure that touches ``fakeregfile_128x64`` is an
  estimate, because its timing and power views are typical only; so are the
  power and the static drop. The drop analysis draws about 8.7 mW for each
  SRAM, its Liberty power with the 1.0 mW of the specification added.
- The DRC deck ran on 100 of the die's 500 windows.
- asap7 has no LVS deck: the GDS's metal and vias were traced to the cells'
  pins, and no device was extracted.
- Equivalence was compared with ``scan_en`` at 0 and without the scan
  outputs, and it is not a full proof: 123 of 84,718 compare points rest on
  20,000 random cycles.
- Activity comes from a run without cell delays, so glitch power is left
  out, and one set of RC rules serves the slow and the fast corner.
- Four mutant survivors remain, as in the record "Mutants".
