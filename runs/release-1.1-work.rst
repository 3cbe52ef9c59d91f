Release 1.1 work: clock gates on the register files' ports
==========================================================

This record gives the runs before sign-off 7 and keeps its figures as they
were read then. The record "Release 1.1" gives sign-off 7, sign-off 8, the
release run and the comparison with release 1.0; the layouts below had the
pins that release 1.1's netlist gave the pin placer, not release 1.0's.

What changed
------------

- ``rtl/sram_2port.v``: each file clock pin is driven by its own
  ``macro_clock_gate`` (ICGx8DC), enabled by the port's registered enable,
  with ``scan_en`` as test enable. The enable, address, write-data and
  read-data registers stay on the free-running clocks.
- ``flow/cts.tcl``: the clock tree step takes the gates' clock pins off the
  tree, hangs each gate on the net above the leaf buffer nearest its file
  pin, and moves it up while its file pin arrives after the register mean at
  SS or FF.
- ``scripts/clock_report.tcl`` writes ``clock_files_SS/TT/FF.tsv``: every file
  clock pin's driver, arrival, offset from the register mean and slew.
- The project's sign-off configuration has a goal of at most 150 mW on
  ``power_mw``.

Runs
----

All runs were on 22 December, each from an empty build folder.

Release 1.0 baseline, commit b083300 rebuilt (``make clock-report``), then
``signoff run --only power`` on that layout:

- ``power_mw`` 212.93 (the same as sign-off 5). From the power report: the
  18 files' Liberty power 138.52 mW, to which the configuration adds 18.0 mW;
  clock tree buffers 12.80 mW.
- File clock pins against the register mean (clock report, one corner a
  session): SS -49.0 to +1.2 ps, slew 50.5 to 67.6 ps; TT -32.6 to -1.9 ps,
  slew 35.7 to 46.3 ps; FF -25.1 to -4.1 ps, slew 28.2 to 35.4 ps.

Layout A, the RTL gates with the first clock tree step (11:46):

- The flow closed setup and hold (ECO stage: no negative setup or hold slack).
- The clock tree step timed the file pins at FF with both corners loaded,
  where the timer gives a clock behind a gate the slow corner's latency up
  to the gate. The FF arrivals read up to 70 ps late, so gates climbed up to
  four levels, some onto the trunk. The trunk's extra load made the
  registers' mean insertion 329.3 ps at SS against 267.5 ps at release 1.0.
- Clock report: file pins at SS -174.7 to -16.8 ps, slew 40.6 to 52.1 ps; at
  TT -125.7 to -20.7 ps, slew 25.8 to 37.0 ps; at FF -99.8 to -5.7 ps, slew
  18.3 to 29.9 ps.
- ``signoff run --only power,ir,clocks,electrical``: power and ir pass.
  Power report: 114.86 mW of Liberty power, of which the files are 57.69 mW
  and clock tree buffers 12.63 mW, so ``power_mw`` is about 132.9 mW with the
  configuration's 18.0 mW. Static drop VDD 1.88% and VSS 1.57% against 3%
  (release 1.0: 2.73% and 2.14%). electrical FAILS: three gate clock pins on
  trunk nets have 456 to 478 ps of slew against 320 ps, at every corner in
  both modes. clocks passes, 16 of 16 items.

Layout B (14:38), with the clock tree step fixed (commit 5db7a60):

- The step now takes a file pin's arrival as its gate's clock pin arrival
  plus the gate's clock arc at that corner. Gates climbed 11 times in two
  rounds. At the clock tree step the file pins arrive 75.0 to 5.4 ps before
  the register mean at SS and 43.8 to 6.2 ps before it at FF, and the mean
  insertion is 295.4 ps at SS (release 1.0 at the same step: 302.1 ps).
- The flow closed setup and hold (ECO stage: no negative setup or hold slack).
- Not yet run on layout B: the clock report, power, drop, and every sign-off
  check.

Open
----

- ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone and the release
  run, on layout B or its successor.
- The clock report's comparison table at SS, TT and FF for layout B, and the
  power and drop figures of layout B.
- ``make handoff``, ``make handoff-check``, ``make chip-route`` and the
  integration notes' clock, supply and power tables on the new layout.
- The 18-lane build with the gated wrapper: not run.
- ``make test`` (CI) on these commits: not run in this session.
- runs/signoff.csv still holds sign-off 5's figures, so the record check will
  fail on the power and drop figures until a ``--record`` run.
