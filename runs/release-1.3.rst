Release 1.3
===========

Release 1.3 of Gambrel-JF changes how the clock tree step hangs the 36
register file clock gates and lets the repair stages work to a setup margin.
The RTL, the schedule, the constraints, the outline, the pins, the macro
placement, the root buffer at its pin, the 40 chains and the decap and spare
targets are release 1.2's. Its candidate is commit dadc401 of 23 December
2026, which holds the flow, the sign-off configuration and the hand-off views
of the layout of 07:24. The records and the documents' figures came after it,
in commits that change no file of the RTL, the flow, the constraints, the
sign-off configuration or ``handoff/``, and in ``tools/`` only its README.

Status: NOT signed off, with the mutant check's 'tool:' row as the one open
item, as at releases 1.1 and 1.2. ``make signoff`` of commit dadc401 from a
clean clone (sign-off 12) ended SIGNOFF OPEN with 28 checks passed, the
``rebuilt`` check of the committed views among them, and the mutant check
open at 25 of 30 against a bar of 26 on its row in ``tb/pending``.
The release run on the same layout ended SIGNOFF FAIL with 29 checks passed,
the record check among them, and the mutant check failed, since a release
takes no pending row. Release 1.0 (commit b083300) stays the signed-off release.

What changed
------------

- ``flow/cts.tcl``: each gate's rising arc is read from ``report_dcalc`` with
  a pattern that takes the whole number, and its output wire from
  ``report_edges``, never as a difference of arrivals (review row R13-1). A
  guard stops the step when the SS arc and the arrival difference at SS
  differ by more than 1 ps, with the derates set aside while the gates are
  hung.
- ``flow/cts.tcl``: each gate is driven by a buffer of its own
  (``clkbuf_file_N``), placed beside the load of its hang net that is nearest
  the gate (R13-3). The step tries the free-running nets above the registers
  that launch into the file's port, each with ``BUFx2`` to ``BUFx12``, and
  keeps the pair nearest the aim whose gate clock pin slews at most 50 ps at
  SS (R13-2). It stops on a pin outside its band, on port register skew past
  5% of the period at SS and on a gate clock slew past 60 ps at SS. Its own
  mean of the register clock pins replaces a command of the router's own.
- ``flow/settings.tcl``: the aim (-10 ps at SS, -5 ps at FF) and the band
  (-55 to +10 ps at SS, -35 to +10 ps at FF) against the earliest launching
  register, given in the specification's section "Scan and clock gating".
- ``flow/cts.tcl`` and ``flow/route.tcl`` repair setup to a 15 ps margin in
  the router's timer, and ``flow/eco.tcl`` repairs when setup is under 8 ps,
  where both stages repaired only to zero before (R13-4).
- ``scripts/file_clock_arrival.tcl`` times each pin against its earliest
  launching register, gives its file's worst input setup and hold, and
  fails outside the corner's band.
- Every other pattern that reads a number from a report was searched for
  the same fault (commit f33babc). None stopped a number early, and eleven
  that would have taken a stray ``---`` as a number now take whole numbers.
- ``flow/handoff_constraints.tcl`` writes the hand-off SDCs of each corner in
  a session of their own (section "Hand-off constraints").
- ``handoff/``: the three timing models of the new layout. The abstract is
  unchanged.
- The specification's section "Scan and clock gating", the integration
  notes' clock and view sections, and review rows R13-1 to R13-5.

Runs
----

Each run was made on 23 December 2026. The trial layout of 06:28 (in a
scratch build folder), the layout of 06:43 (in the project's build folder)
and sign-off 12's layout of 07:24 (in its clean clone) have the same
finished DEF, sha256 ``0a1aea374799``, and the records' other figures were
read from one of them.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Time
     - Verdict
   * - Guard with release 1.2's pattern
     - 542b23d, with release 1.2's arc pattern
     - the clock tree step on sign-off 10's placement, scratch folder
     - 06:26
     - stopped: arc read as 4.00 ps against 46.68 ps (record "File clock
       pin arrival")
   * - Band on release 1.2's layout
     - 542b23d
     - ``make file-clock-arrival`` at SS and FF on sign-off 10's layout
     - 06:25
     - FAIL: 28 pins outside at SS, 19 at FF
   * - Trial layout
     - the files of 542b23d
     - ``make layout``, then ``signoff run ... --only timing --out`` a
       scratch folder
     - layout 06:28, sign-off 06:28 to 07:02
     - SIGNOFF PARTIAL, 8 of 8 passed: setup +26.06 ps at SS, hold +9.43 ps
       at FF, port skew 13.8 ps
   * - Comparison without the margin
     - the files of 542b23d, setup margins 0
     - ``make layout`` in a scratch folder
     - 06:33 to 06:40
     - routed: setup +14.39 ps, hold +8.45 ps in the router's timer; the ECO
       stage then stopped on 3 router violations, which its reroute of the
       routing stage's violations left (section "Setup margin")
   * - DRC by rule
     - the trial layout
     - ``make drc-rules``, then ``make drc-compare`` against release 1.2's
       run of 01:40
     - 06:36 to 07:15
     - FAIL: M4.S.4 has 2 markers, none in release 1.2 (record "DRC by
       rule")
   * - Project layout
     - f33babc
     - ``make layout handoff``, ``make handoff-update``, ``make
       file-clock-arrival``, ``make chip-route``, ``make check-flow``,
       ``make check-floorplan``
     - 06:39 to 06:50
     - every check passed; ``make handoff-check`` against the trial's slack
       then missed at FF (section "Hand-off constraints")
   * - Sign-off 11
     - 4d0905a
     - ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone
     - 06:54 to 07:20
     - stopped after 11 checks passed, superseded by the hand-off
       constraints of commit a3924e7
   * - Sign-off 12
     - dadc401
     - ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone
     - 07:21 to 08:19 (layout of 07:24)
     - SIGNOFF OPEN with 28 checks passed, the ``rebuilt`` check among them;
       15 figures written to ``runs/signoff.csv``
       (``runs/signoff-12-checks.txt``)
   * - Hand-off check
     - dadc401, with sign-off 12's slack
     - ``make handoff-check`` on the layout of 06:43
     - 08:25 to 08:31
     - PASS, every view read back (record "Hand-off views")
   * - Release run
     - dadc401, with sign-off 12's ``runs/signoff.csv``
     - ``signoff run signoff/gambrel_jf.toml --release -j 6 --out
       build/signoff/release`` in the clone of sign-off 12, on its layout
     - 08:22 to 08:58
     - SIGNOFF FAIL, 29 passed, the record check among them (17 of 17);
       failed: mutants alone (``runs/signoff-12-checks.txt``)
   * - CI lanes without the mutant check
     - 9809237
     - ``make -k -j 8 test-lane-layout test-lane-side`` with an empty home
       folder in a clean clone
     - 08:58 to 09:04
     - 11 of 11 parts passed in 340 s (``runs/ci-release-1.3.txt``); the
       function lane is left to the landing CI (record "CI time")

``make signoff`` of commit dadc401 ran its own checks before the sign-off
command, and all passed: ``check_flow`` (setup +16.93 ps and hold +9.56 ps in
the router's timer, 0 router violations in the ECO report and on the filled
rows), ``check_floorplan`` (57.4% utilization, 0 of 628 pins away from
release 1.0's, 27,366 flops on 40 chains of at most 701, and 49 spare groups
within 30 um of each other), the channel straps, the Vt mix (SLVT 16.54% of
cells), the decap report, the decap capacitance, the shift of all 40 chains,
the four-state runs, the equivalence of the synthesized netlist with the
RTL, the hand-off views and the chip-level route of all 628 ports.

The mutant check ran again inside sign-off 12 on the same install of the
sign-off command (1.6d) and gave the same verdict for each of its 51
mutants as sign-off 10: 25 of 30 and 19 of 20, survivors 1, 17, 20, 29, 30
and 109.

--record was needed, because the clock tree and the repairs changed.
Against sign-off 10, ``setup_slack_ns`` rose from 4.44 to 26.06 ps (worst
path from ``u_flow_solver.divisor[21]``, inside the flow solver),
``hold_slack_ns`` fell from 9.54 to 9.43 ps (a scan link inside
``u_jet_sorter``), ``power_mw`` rose from 132.35 to 133.28 mW, the cell area
fell 0.3%, and the wire length rose 0.3%. The other figures are unchanged.

Release 1.2 against release 1.3
-------------------------------

Release 1.2's figures are sign-off 10's and those of its record, with the
file clock pins timed again by the new ``make file-clock-arrival`` on its
layout. Release 1.3's are sign-off 12's, ``make file-clock-arrival``,
``make decap-report``, ``make decap-capacitance`` and ``make clock-report``
on its layout. File clock offsets count from the earliest launching register
unless a row says otherwise.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - File clock pins at SS, earliest to latest
     - -24.9 to +40.5 ps (28 of 36 outside the band)
     - -24.5 to +5.7 ps (band -55 to +10)
   * - File clock pins at FF, earliest to latest
     - -17.9 to +23.6 ps (19 outside)
     - -17.6 to +1.0 ps (band -35 to +10)
   * - File clock pins against the register mean, SS / FF
     - -3.1 to +32.8 / -3.3 to +16.5 ps
     - -24.1 to +12.5 / -18.3 to +4.7 ps
   * - Worst setup into a file's inputs, SS
     - +232.1 ps
     - +266.6 ps
   * - Worst hold at a file's inputs, FF
     - +18.2 ps
     - +14.4 ps
   * - Setup at SS, sign-off
     - +4.44 ps
     - +26.06 ps (target at least +10)
   * - Setup at SS, router's timer (flow check)
     - +0.16 ps
     - +16.93 ps (target at least +5)
   * - Hold at FF, sign-off
     - +9.54 ps
     - +9.43 ps (target at least +8)
   * - Port register skew, SS / TT / FF (bar 35.6 ps)
     - 29.1 / 24.7 / 22.4 ps
     - 13.8 / 10.9 / 10.4 ps
   * - Register clock skew at SS
     - 47.0 ps
     - 31.2 ps
   * - Registers' mean clock insertion, SS / TT / FF
     - 266.5 / 203.9 / 168.4 ps
     - 264.1 / 202.0 / 166.9 ps
   * - Clock buffers, clock gates
     - 1,364, 67
     - 1,400 (the 36 file gate buffers: 20 ``BUFx6f``, 8 ``BUFx8``, 6
       ``BUFx12``, 2 ``BUFx4``), 67
   * - Clock network power at TT on the workload
     - 12.76 mW
     - 13.11 mW
   * - Power at TT on the workload (goal at most 150)
     - 132.35 mW
     - 133.28 mW
   * - Cells placed, standard cell area
     - 122,366, 19,487.4 um2
     - 121,481, 19,425.9 um2
   * - SLVT share
     - 14.81%
     - 16.54%
   * - Static drop, VDD / VSS (limit 3%)
     - 1.53% (10.7 mV) / 1.42% (9.96 mV)
     - 1.71% (12.0 mV) / 1.43% (10.0 mV)
   * - Wire length, vias
     - 872,993 um, 1,261,602
     - 875,669 um, 1,269,118
   * - Decap cells, share of the free row area, estimate at TT
     - 87,302, 92.0%, 177.6 pF
     - 91,088, 91.3%, 175.3 pF; 119 of 119 tiles with rows hold decap
   * - DRC markers, kit's deck on 21 fixed windows
     - 25,624 in 12 rules
     - 25,614 in 13 rules: M4.S.4 is new with 2; M1.S.2, M4.S.3 and
       V5.M6.AUX.2 rose, traced (record "DRC by rule")
   * - Sign-off's DRC check, stock markers on its own windows
     - 84,515 in 12 rules
     - 84,667 in 12 rules, none in any other rule
   * - Router violations, flow check
     - 0
     - 0, also on the filled rows

Most of the setup gain came with the new clock tree step. On the routed and
extracted wires before the ECO stage, the router's timer gave release 1.2
+0.47 ps, the comparison layout with the new step and the old repair margins
+14.39 ps, and release 1.3 +17.11 ps (section "Setup margin"). The file
gates no longer load the tree's upper nets, and the registers' skew at SS
fell from 47.0 to 31.2 ps. Release 1.2's worst path, ``u_flow_solver.minus3[1][0]``
to ``u_flow_solver.folded[3][18]``, has +57.4 ps at SS in the hand-off
read-back. Its capture clock still arrives 40 ps before its launch clock,
because the flow solver's two gated branches stand at different depths, but
the repairs made its logic faster, with an SLVT ``SDFHx4`` as its launch
flop. The worst paths now run from ``u_flow_solver.divisor[21]`` into the
divider.
The power rose 0.93 mW, 0.35 of it in
the clock network with the 36 new buffers. The worst VDD drop moved 0.3 um
along the same row, to an inverter 1.3 um from ``clkbuf_file_17`` (a
``BUFx6f`` that switches every cycle), in the region that was release 1.2's
worst.

Setup margin
------------

A comparison layout with the new clock tree step and the old repair margins
(0 ps in the clock tree, global route and ECO stages) reached, on the routed
and extracted wires, setup +14.39 ps and hold +8.45 ps in the router's timer,
with 134,162 components and 24,747 um2 of design area. With the margins of
release 1.3 the same stage gave +17.11 ps and +9.56 ps with 133,663
components and 24,659 um2, and the router's power estimate without activity
was 392 mW in both. So most of the setup came from the clock tree, and the
margin added 2.7 ps of setup in the router's timer at no cost in cells,
area, power or hold; both layouts have fewer components than release 1.2's
134,548 at the same stage, whose setup was +0.47 ps and hold +8.48 ps. The comparison
layout's ECO stage stopped on 3 router violations that the reroute of the
routing stage's violations left; it was not repaired, as it served only the
comparison. No timing exception, constraint, derate or uncertainty changed.

Hand-off constraints
--------------------

With the candidate's single hand-off SDC, written at SS, ``make
handoff-check`` missed at FF on this layout: the read-back timed the ports
against SS's register nearest the mean, whose early arrival lies 1.7 ps
before FF's mean, and read setup 2.20 ps and hold 1.34 ps under sign-off,
which picks that register anew at each corner. Commit a3924e7 writes the
SDCs of each corner in a session of their own, and the check then passed
with every read-back within 0.46 ps of sign-off and hold exact at every
corner. The change touches no layout stage and no committed view, but came
after candidate 4d0905a, so sign-off 11 of that candidate was stopped and
sign-off 12 built the same layout from commit dadc401.

Estimated or unchecked
----------------------

- The register files have typical-only timing and power views. Every path
  that touches them, the power and the drop are estimates.
- The clock tree step checks port register skew and gate clock slew at SS
  only, because with both corners loaded the timer gives a clock behind a
  gate the slow corner's latency at FF. Sign-off's ``clocks`` check judges
  every corner.
- The DRC comparison covers 21 windows, about 5% of the die, and fails on
  M4.S.4 (2 markers, none in release 1.2). It is open.
- The decap capacitance is an estimate from the pre-layout netlist at TT,
  without wires. The decap's leakage is not in the power.
- The DEF carries no dont_touch, so the floorplan check holds the spare
  gates to their masters and wiring.
- The mutant check is open at 25 of 30, as at release 1.1.
- Equivalence holds ``scan_en`` at 0, leaves the scan outputs out, and is
  not a full proof: 125 of 84,803 compare points rest on 20,000 random
  cycles (sign-off 12).
- The 18-lane build was not laid out.
