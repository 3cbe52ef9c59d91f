Release 1.1
===========

Release 1.1 of Gambrel-JF gates each register file clock pin by its port's
registered enable, so that a file's Liberty power is charged only on the
cycles on which it reads or writes, and holds the block to at most 150 mW on
the workload. Its candidate is commit ec1dcbc of 22 December 2026, which
holds the RTL, the flow and constraints of the layout of 18:32 and the
sign-off configuration with the 150 mW goal. The records, the documents'
figures and the hand-off reference came after it, in commits that change no
file of the RTL, the flow, the constraints, the sign-off configuration or
``tools/``.

Status: NOT signed off. ``make signoff`` of commit ec1dcbc from a clean clone
ended SIGNOFF OPEN: 27 checks passed and the mutant check is open, at 25 of
30 caught against a bar of 26, on the pending row of ``tb/pending``. The
release run, which allows nothing open, ended SIGNOFF FAIL with 28 checks
passed and the mutant check failed (``runs/release-1.1-checks.txt``). Release 1.0 (commit
b083300) stays the signed-off release.

What changed
------------

- ``rtl/sram_2port.v``: each file clock pin is driven by its own
  ``macro_clock_gate`` (ICGx8DC), enabled by the port's registered enable,
  with ``scan_en`` as test enable. The enable, address, write-data and
  read-data registers stay on the free-running clocks (review rows R11-1 and
  R11-2). The 18-lane build takes the same wrapper, its raw store's read
  gates behind the pass clock gate.
- ``flow/cts.tcl``: the clock tree step takes the gates' clock pins off the
  tree, hangs each gate on the net above the leaf buffer nearest its file
  pin, and moves it up while its file pin, timed as the gate's clock pin
  arrival plus its clock arc, arrives after the register mean at SS or FF
  (R11-3).
- ``flow/floorplan.tcl`` and ``flow/pins.tsv``: every pin is placed where
  release 1.0 has it. The pin placer orders pins by the netlist's
  connections, and the first release 1.1 layouts, sign-off 7's among them,
  had 197 register, clock, scan and jet pins up to 9 um away from release
  1.0's. ``scripts/pin_table.py`` wrote the table from release 1.0's
  floorplan, and ``check_floorplan`` now compares every pin with it.
- ``scripts/clock_report.tcl`` writes each file clock pin's arrival and slew
  and each file's worst input setup and hold at SS, TT and FF.
- ``tests/regfile_gate`` with ``make regfile-gate`` and ``make
  regfile-gate-fault``, which stand in for the mutant check on its new
  survivor (record "Mutants", section "Release 1.1").
- The sign-off configuration has a goal of at most 150 mW on ``power_mw``.
- The specification, the interface, the integration notes and review rows
  R11-1 to R11-4 say what changed.

Runs
----

Each run was made in a clean clone with ``build/`` linked to an empty folder
of its own, on 22 December 2026.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Time
     - Verdict
   * - Sign-off 7
     - 651eea2
     - ``make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record``
     - 17:32 to 18:24
     - SIGNOFF OPEN, 27 passed, mutants open. Superseded: its layout had
       197 pins away from release 1.0's, which ``check_floorplan`` did not
       yet compare.
   * - Sign-off 8
     - ec1dcbc
     - ``make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record``
     - 18:30 to 19:25 (layout of 18:32, sign-off command 18:38 to 19:25)
     - SIGNOFF OPEN, 27 passed, mutants open; 15 figures written to
       ``runs/signoff.csv`` (``runs/signoff-8-checks.txt``)
   * - Release run
     - fee4ac8
     - ``signoff run signoff/gambrel_jf.toml --release -j 6 --out
       build/signoff/release``, in the clone of sign-off 8 after ``git
       pull``, on the layout that sign-off 8 built
     - 19:33 to 20:13
     - SIGNOFF FAIL, 28 passed, the record check among them (17 of 17
       items); failed: mutants, whose pending row a release does not take
   * - Mutant check again
     - b3465a9
     - ``signoff run signoff/gambrel_jf.toml --only
       lock,design,bench,coverage,mutants -j 8 --out build/signoff/mut-retry``,
       after the sign-off command was installed anew at version 1.6d
     - 20:26 to 20:33
     - SIGNOFF PARTIAL, 4 passed, mutants open at the same 25 of 30 and 19
       of 20 with the same survivors (``runs/mutants-retry.txt``)
   * - Mutant check a third time
     - 5a83101
     - the same command with ``--out build/signoff/mut-retry2``, on the same
       install
     - 21:12 to 21:18
     - SIGNOFF PARTIAL, 4 passed, mutants open at 25 of 30 and 19 of 20,
       each verdict as before (``runs/mutants-retry.txt``)

Commit fee4ac8 differs from ec1dcbc in ``runs/signoff.csv``, the sign-off 8
records and the hand-off check's reference file only. The layout of 18:32
has the finished DEF sha256 ``432d09f82b01``. A layout built beside it in
another clone at 18:18 from the same flow files had the same DEF, and the
picture ``runs/layout.png`` and the integration tables were drawn from that
one.

``make signoff`` ran its own checks before the sign-off command:
``check_flow`` (setup +9.7 ps, hold +9.07 ps in the router's timer),
``check_floorplan`` with 0 of 628 pins away from release 1.0's, the channel
straps, the Vt mix (SLVT 15.82% of cells against at most 25%), the shift of
all 40 chains, the four-state runs, the equivalence of the synthesized
netlist with the RTL, the hand-off views and the chip-level route of all
628 ports. All passed.

--record was needed: the power, drop and slack figures moved with the gates,
and ``runs/signoff.csv`` held release 1.0's. Against release 1.0's record,
``power_mw`` fell 38%, ``setup_slack_ns`` rose from 12.43 to 17.92 ps, and
``hold_slack_ns`` fell from 8.97 to 8.70 ps; the cell area rose 0.7% and
the wire length 1.2%, with the 36 gates and a rebuilt clock tree; the
synthesized cells fell from 105,285 to 105,240 and the timed endpoints rose
from 112,320 to 112,392, 72 more at the 36 new gates.
The other figures are unchanged.

Release 1.0 against release 1.1
-------------------------------

Release 1.0's figures are those of sign-off 5 and of the release 1.0 rebuild
of commit b083300 in the record "Release 1.1 work" (power shares and the
file clock pins). Release 1.1's come from sign-off 8, from
``scripts/power_shares.py`` on its power report, and from ``make
clock-report`` on its layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Power at TT on the workload
     - 212.93 mW
     - 132.54 mW (goal at most 150)
   * - Register files' power (Liberty, and with 1.0 mW each added)
     - 138.5 mW; 156.5 mW, 73.5%
     - 57.7 mW; 75.7 mW, 57.1%
   * - Clock network
     - clock tree buffers 12.80 mW, 6.0%
     - 12.99 mW, 9.8%: clock tree buffers 12.48, file gates 0.38, other
       gates 0.13
   * - Static drop, VDD (limit 3%)
     - 2.73% (19.1 mV), margin 0.27%
     - 1.60% (11.2 mV), margin 1.40%
   * - Static drop, VSS (limit 3%)
     - 2.14% (15.0 mV), margin 0.86%
     - 1.39% (9.75 mV), margin 1.61%
   * - Setup at SS, func
     - +12.43 ps
     - +17.92 ps
   * - Hold at FF
     - +8.97 ps
     - +8.70 ps
   * - Registers' mean clock insertion, SS / TT / FF
     - 267.5 / 200.1 / 162.7 ps
     - 291.3 / 216.4 / 174.1 ps
   * - File clock pins against the register mean, SS
     - -49.0 to +1.2 ps, slew 50.5 to 67.6 ps
     - -32.5 to +34.5 ps, slew 39.8 to 49.5 ps
   * - Same, TT
     - -32.6 to -1.9 ps, slew 35.7 to 46.3 ps
     - -25.6 to +22.3 ps, slew 25.4 to 34.2 ps
   * - Same, FF
     - -25.1 to -4.1 ps, slew 28.2 to 35.4 ps
     - -22.0 to +15.0 ps, slew 18.0 to 26.8 ps
   * - Worst slack at the files' inputs, FF
     - not reported
     - hold +15.2 ps, setup +466.0 ps (SS: hold +94.7, setup +251.5)
   * - Cells, synthesized / placed
     - 105,285 / 119,729
     - 105,240 / 120,734
   * - Standard cell area
     - 19,233.2 um2
     - 19,366.0 um2
   * - Wire length
     - 865,399 um
     - 875,677 um
   * - SLVT share
     - 15.30%
     - 15.82%
   * - Mutants, all / control
     - 26 of 30 (86.7%) / 19 of 20
     - 25 of 30 (83.3%, open) / 19 of 20
   * - Coverage, lines / branches
     - 897 of 898 / 393 of 394
     - 897 of 898 / 393 of 394
   * - Throughput, latency
     - 140 cycles, 390 cycles
     - 140 cycles, 390 cycles

The file power falls by 80.8 mW, the clock tree buffers draw 0.3 mW less,
the 36 file gates add 0.4 mW, and the rest of the block is within 0.4 mW of
release 1.0. The file pins now arrive up to 34.5 ps after the register mean
at SS, where release 1.0 fed them up to 49 ps early. The clock tree step put
every file pin before the mean at SS and FF on placement's estimated wires;
on the routed and extracted wires they move later. Which nets move them was
not analysed. The worst hold at a file input is
+15.2 ps at FF, and sign-off's ``slack`` check passes at every corner. The
register tree's mean insertion grew by 23.8 ps at SS, which the integration
notes give.

The release run ended::

    SIGNOFF FAIL gambrel_jf (not signed off): 28 passed; failed: mutants;
    not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal sign-off 8's, and its record check compared them with
``runs/signoff.csv`` of commit fee4ac8.

Hold and setup at the files' inputs come from
``build/handoff/clock_file_inputs_{SS,TT,FF}.tsv``: 1,368 timed pins, 76 on
each file; 1,224 pins held by tie cells (the write mask and the four unused
data bits) carry no path.

Estimated or unchecked
----------------------

- The register files have typical-only timing and power views. Every path
  that touches them, the power and the drop are estimates. The gates'
  effect on the files' power assumes that the Liberty's clock pin energy is
  what a file draws per edge, and that a file draws nothing on a gated
  cycle but its leakage.
- Power leaves glitches out, and one set of RC rules serves the slow and the
  fast corner.
- The mutant check is open at 25 of 30. Its new survivor holds a file clock
  gate's test pin at 1 and changes only the file's clock pin on idle cycles;
  ``make regfile-gate`` stands in for it (record "Mutants"). Tried again at
  20:26 with the same result.
- The DRC deck ran on the windows that the sign-off command draws; asap7 has
  no LVS deck, and the files are black boxes taken as their LEF pins.
- Equivalence holds ``scan_en`` at 0, leaves the scan outputs out, and is
  not a full proof: 116 of 84,754 compare points rest on 20,000 random
  cycles (sign-off 8).
- The 18-lane build passes its ten bench runs and its four-state runs with
  the gated wrapper (``make bench-lanes18 four-state-lanes18``, 22
  December); it is outside sign-off and was not laid out.
- The release 1.0 figures of power share and file clock pins come from the
  rebuild of commit b083300 in the record "Release 1.1 work"; release 1.0
  was not rebuilt again in this session.
