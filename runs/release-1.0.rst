Release 1.0
===========

Release 1.0 of Gambrel-JF is commit b083300, of 22 December 2026. It holds
the RTL, the flow and constraints of the layout of 22:46, the sign-off
configuration, the hand-off scripts with their read-back, the integration
notes, and the records of sign-off 5 and of the hand-off views. This record
and the README's status came after it, in commits that change records only.

Runs
----

Each run was made in a clean clone with ``build/`` linked to an empty folder
of its own.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Time
     - Verdict
   * - Sign-off 5
     - 8816bab
     - ``make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record``
     - 00:36 to 02:19
     - SIGNOFF PASS, 28 checks; the figures written to ``runs/signoff.csv``
       (record "Sign-off 5")
   * - Release run
     - b083300
     - ``signoff run signoff/gambrel_jf.toml --release -j 6 --out
       build/signoff/release``, in the clone of sign-off 5 after ``git
       pull``, on the layout that sign-off 5 built
     - 02:58 to 04:23
     - SIGNOFF PASS, 29 checks, the record check among them
   * - Sign-off 6
     - b083300
     - ``make signoff SIGNOFF_JOBS=5``, its sign-off command run again
       alone as ``signoff run signoff/gambrel_jf.toml -j 8``
     - 02:58 to 04:08, stopped; 04:31 to 05:49
     - layout, own checks, hand-off views and chip-level route passed;
       then SIGNOFF PASS, 29 checks, the record check among them

Commit b083300 differs from 8816bab in the one-instance top's constraints
(``tests/handoff/top.sdc``), the hand-off check's reference file and its
generator, the README, the specification and integration notes, and the run
records. No file of the RTL, the flow, the constraints, the sign-off
configuration or ``tools/`` changed. Sign-off 6 rebuilt the layout from commit b083300: its
finished DEF and ODB have the same sha256 as those of sign-off 5 (DEF
``4c365c60eb01``, the layout of 22:46), and its GDS equals sign-off 5's in
every record but the creation dates of the library and of its structures,
which the GDS format carries. The release run
therefore judged the layout that ``make signoff`` builds from the release
commit.

The release run ended::

    SIGNOFF PASS gambrel_jf: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

The record check compared all 15 figures of ``runs/signoff.csv`` and found
each equal to the recorded value.

Sign-off 6 ran beside the release run. Synthesis, the layout stages, the
flow's own checks (``check_flow`` 10 of 10, ``check_floorplan``, the channel
straps, the Vt mix at 15.30% SLVT, the shift of all 40 chains, the four-state
runs and the equivalence of the synthesized netlist with the RTL), the
hand-off views and the chip-level route of all 628 ports passed by 03:17.
Its sign-off command then passed lock, design, size, structure, placement,
crossings, equiv, grid, lvs, bench, macros, coverage, electrical,
parasitics, slack and corners. At 04:08 the two sign-off runs together left
0.7 GB of the machine's 47 GB free, and a watchdog stopped sign-off 6 to
keep the release run alive. Its sign-off command, the last step of ``make
signoff``, was run again alone in the same clone on the same build, from
04:31 to 05:49, and ended::

    SIGNOFF PASS gambrel_jf: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

with the same figures as the release run and the record check compared
(``runs/signoff-6-checks.txt``). The release commit has thus passed ``make
signoff`` from a clean clone, in two sittings, as well as the release run.

Main figures
------------

From the release run, equal to sign-off 5's:

============================  ==============================================
Figure                        Release run
============================  ==============================================
Clock                         1.403 GHz (712.7 ps) at SS, 0.63 V, 100 C
Setup                         +12.43 ps at SS, func; +185.5 ps at TT and
                              +241.6 ps at FF
Hold                          +8.97 ps at FF; +22.70 ps at SS
Timed endpoints               112,320, with 26 exceptions on 360 endpoints
Static drop                   VDD 2.73% (19.1 mV), VSS 2.14% (15.0 mV),
                              at most 3%
Power                         212.9 mW at TT on the workload
Die                           244.080 x 196.560 um with a 73.440 x
                              69.120 um notch, 47,976 um2 against at most
                              47,977
Cells                         105,285 synthesized, 119,729 placed
Routing                       865,399 um of wire, 0 violations, 0 opens,
                              0 shorts
DRC                           0 violations on the windows that the deck ran
Bench                         one event every 140 cycles, latency 390
                              cycles, ten runs on the RTL and on both
                              netlists
Coverage                      897 of 898 lines, 393 of 394 branches
Mutants                       26 of 30 (86.7%, at least 85), control 19 of
                              20 (95%, at least 70)
============================  ==============================================

The hand-off views of the same layout were read back by ``make
handoff-check`` with the files of commit f829a09, which differs from
b083300 in the README, the documents' figures and the records only, and
passed (record "Hand-off
views", section "Read-back on the layout of 22:46"). The record "Testbench
runs of sign-off 5" gives the bench runs as a deliverable.

Estimated or unchecked
----------------------

- The 18 register files have typical-only timing and power views. Every path
  that touches them, the power and the static drop are estimates; the
  constraints derate the files by 10% for timing.
- The drop analysis draws about 8.7 mW for each register file: its Liberty
  power with the specification's 1.0 mW added by the sign-off
  configuration. VDD keeps 0.27% of the supply to the limit.
- The DRC deck ran on 100 of the die's 500 windows, as the sign-off command
  draws them. 84,305 markers in 13 rules that stock blocks break too are not
  judged.
- asap7 has no LVS deck: the GDS's metal and vias were traced to the cells'
  pins, and no device was extracted. The register files are black boxes
  taken as their LEF pins.
- Equivalence holds ``scan_en`` at 0 and leaves the scan outputs out, and it
  is not a full proof: 123 of 84,718 compare points rest on 20,000 random
  cycles.
- Power leaves glitches out, and one set of RC rules serves the slow and the
  fast corner.
- Four mutants survive, as the record "Mutants" gives.
- The hand-off models carry no derate on their clock-to-output arcs; the
  chip applies its own, as the integration notes say.
- The chip-level route has no receiver in the notch and no DRC on a merged
  GDS. The 18-lane build is outside sign-off and was not laid out.
