Release 1.2
===========

Release 1.2 of Gambrel-JF adds decap cells and spare cells to the layout of
release 1.1 and commits the hand-off abstract and timing models under
``handoff/``. The RTL, the schedule, the constraints, the outline, the pins,
the macro placement, the clock tree step's method and the 40 chains are
release 1.1's. Its candidate is commit 63223fc of 23 December 2026, which
holds the flow, the sign-off configuration and the hand-off views of the
layout of 01:36. The records and the documents' figures came after it, in
commits that change no file of the RTL, the flow, the constraints, the
sign-off configuration, ``handoff/`` or ``tools/``.

Status: NOT signed off, with the mutant check's 'tool:' row as the one open
item, as at release 1.1. ``make signoff`` of commit 63223fc from a clean
clone (sign-off 10) ended SIGNOFF OPEN with 28 checks passed, the
``rebuilt`` check of the committed views among them, and the mutant check
is open at 25 of
30 against a bar of 26 on its row in ``tb/pending``. The release run on the
same layout ended SIGNOFF FAIL with 29 checks passed, the record check
among them, and the mutant check failed, since a release takes no pending
row. Release 1.0 (commit b083300) stays the
signed-off release.

What changed
------------

- ``flow/floorplan.tcl``: a fixed ``DECAPx1`` stands beside each of the
  6,077 taps, and one more in each 20 x 20 um tile with rows that holds no
  tap (10 tiles), so every tile holds decap before placement and the router
  sees its M1 shapes (review row R12-3).
- ``flow/spares.tcl``, sourced by placement after the scan swap: 49 spare
  groups on a 30 um grid, each of two ``NAND2xp5``, two ``NOR2xp33``, two
  ``INVx1``, a ``BUFx2``, a ``BUFx4``, an ``AOI22xp5``, an ``OAI22xp5``, an
  ``XOR2xp5`` and an ``SDFHx1``, all RVT, with a ``TIELOx1`` on their inputs.
  The gates and ties are dont_touch and placed fixed. The spare flops have
  ``SE`` on ``scan_en`` and the core clock, and the stitching step puts
  them on the 40 chains (R12-1). Three grid points over SRAMs hold no group.
- ``flow/finish.tcl``: decap fills the gaps after the last repair, widest
  first, and filler the rest. The router's DRC check runs on the filled
  rows, every decap that a violation touches is swapped for filler, and the
  check runs again into ``build/finish/finish_drc.rpt``, which is written
  before the database and which the flow check reads (R12-2). Decap stays
  out of the logic netlist.
- ``flow/cts.tcl``: a clock root buffer more than 5 um from its port is
  moved to the port once the tree is built (section "Clock root and the
  timing models").
- ``flow/eco.tcl``: each clock buffer above a leaf whose registers arrive
  more than 30 ps after the mean at SS takes the next size (section "Port
  register skew").
- ``handoff/``: the abstract and the SS, TT and FF timing models, headed by
  the command that wrote them, and ``make handoff-update``, which copies them
  from ``build/handoff/``. The sign-off configuration lists them under
  ``[[rebuilt]]``.
- New checks and records: ``make decap-report`` (also in CI), ``make
  decap-capacitance``, ``make drc-rules`` with ``make drc-compare``, ``make
  file-clock-arrival``, and the floorplan check's spare groups. The picture
  draws decap in mint and the spare groups as black squares.
- The specification's section "Decoupling and spare cells", the
  integration notes' section "Spare cells", and review rows R12-1 to R12-4.

Runs
----

Each run was made on 22 December 2026, or on 23 December where the row says
so. The layouts of 01:21 (in the project's own build folder) and of 01:36
(in the clean clone of sign-off 10) have the same finished DEF, sha256
``8efa8e1c390d``, and the records' other figures were read from the first.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Time
     - Verdict
   * - First layout with decap and spares
     - work before 149403f
     - ``make finish``, then ``signoff run ... --only`` every layout, logic
       and timing check, ``--out build/signoff/try1``
     - layout 22:35, sign-off 22:36 to 23:10
     - SIGNOFF FAIL on ``clocks``: 3 of 544 port registers 38.2 ps from
       the mean at SS against 35.6 ps; every other check run passed,
       ``routing`` and ``drc`` with the decap in
   * - Layout with the clock ECO
     - 041ef1d
     - ``make finish``, then ``--only clocks,slack,electrical,routing,``
       ``rebuilt,equiv,parasitics,corners,placement``, ``--out
       build/signoff/try2``
     - layout 23:15, sign-off 23:17 to 23:41
     - SIGNOFF PARTIAL, 9 of 9 passed, port skew 29.3 ps
   * - CI
     - ab288ba
     - ``env HOME=$(mktemp -d) .ci/run`` in a clean clone
     - 23:43 to 23:53
     - exit 0, 12 of 12 parts in 624 s
   * - Sign-off 9
     - ab288ba
     - ``make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` in a clean
       clone
     - 23:56 to 00:50 (layout of 23:59, DEF sha256 ``0287f5fec9aa``)
     - SIGNOFF OPEN, 28 passed, mutants open (``runs/signoff-9-checks.txt``).
       Superseded: ``make handoff-check`` failed on its layout.
   * - Release run of sign-off 9
     - ab288ba, with sign-off 9's ``runs/signoff.csv``
     - ``signoff run signoff/gambrel_jf.toml --release -j 6 --out
       build/signoff/release`` in the clone of sign-off 9
     - 00:51 to 01:29, 23 December
     - SIGNOFF FAIL, 29 passed, the record check among them (17 of 17);
       failed: mutants alone
   * - Hand-off check on sign-off 9's layout
     - e64e58b
     - ``make handoff-check`` on the layout of 23:15, same DEF
     - 00:52 to 01:13, 23 December
     - FAIL: the layout and timing read-backs passed, the models missed by
       2.4 ps at SS, TT and FF (section "Clock root and the timing models")
   * - DRC by rule, sign-off 9's layout
     - ab288ba
     - ``DRC_THREADS=4 make drc-rules``, then ``make drc-compare`` against
       release 1.1 rebuilt from commit 1bebf47
     - 23:50 to 00:24
     - PASS, no rule with markers that release 1.1 lacks
   * - DRC by rule, release 1.2
     - 63223fc
     - ``DRC_THREADS=4 scripts/drc_rules.sh``, then ``make drc-compare``
     - 01:40 to 02:07, 23 December
     - PASS, no rule with markers that release 1.1 lacks; 5 rules rose, traced (record "DRC by rule")
   * - Sign-off 10
     - 63223fc
     - ``make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` in a clean
       clone
     - 01:33 to 02:16, 23 December (layout of 01:36)
     - SIGNOFF OPEN with 28 checks passed, the ``rebuilt`` check of the committed views among them; 15 figures written to ``runs/signoff.csv``
       (``runs/signoff-10-checks.txt``)
   * - Release run
     - 63223fc, with sign-off 10's ``runs/signoff.csv``
     - ``signoff run signoff/gambrel_jf.toml --release -j 6 --out
       build/signoff/release`` in the clone of sign-off 10, on its layout
     - 02:16 to 02:50, 23 December
     - SIGNOFF FAIL, 29 passed, the record check among them (17 of 17);
       failed: mutants alone (``runs/signoff-10-checks.txt``)
   * - CI of the candidate
     - 63223fc
     - ``env HOME=$(mktemp -d) .ci/run`` in a clean clone
     - 02:54 to 03:03, 23 December
     - exit 0, 12 of 12 parts in 576 s (``runs/ci-release-1.2.txt``)

``make signoff`` of commit 63223fc ran its own checks before the sign-off
command, and all passed: ``check_flow`` (setup +0.16 ps and hold +8.55 ps in
the router's timer, 0 router violations in the ECO report and in the finish
stage's report on the filled rows), ``check_floorplan`` (57.5% utilization,
0 of 628 pins away from release 1.0's, 27,366 flops on 40 chains of at most
701, and 49 spare groups within 30 um of each other), the channel straps,
the Vt mix (SLVT 14.81% of cells, the spares and ties counted), the decap
report, the decap capacitance, the shift of all 40 chains, the four-state
runs, the equivalence of the synthesized netlist with the RTL, the hand-off
views and the chip-level route of all 628 ports. ``make handoff-check``
passed afterwards on the layout of 01:21 against sign-off 10's slack
(``runs/signoff-10-slack.txt``): every port group of the one-instance top
lies within 0.72 ps of the flat analysis at SS, TT and FF (record "Hand-off
views").

The mutant check ran again inside CI, sign-off 9 and sign-off 10 on the same
install of the sign-off command (1.6d), as the row's 'tool:' reason asks,
with the same verdicts: 25 of 30 and 19 of 20, survivors 1, 17, 20, 29, 30
and 109.

--record was needed at sign-off 9 and again at sign-off 10, because the
placement and the clock tree were built anew around the fixed decap and the
spare cells, and again with the root buffer moved. Against sign-off 8,
``setup_slack_ns`` fell from 17.92 to 4.44 ps (worst path
``u_flow_solver.minus3[1][0]`` to ``u_flow_solver.folded[3][18]``, inside the
flow solver), ``hold_slack_ns`` rose from 8.70 to 9.54 ps (a scan link from
``u_jet_window`` into ``u_seed_finder``), and ``power_mw`` fell from 132.54
to 132.35 mW; the cell area rose 0.6% with the 637 spare and tie cells and
the new repairs, the wire length fell 0.3%, and the timed endpoints rose
from 112,392 to 112,490 with the 49 spare flops. The other figures are
unchanged. Sign-off 9's layout had setup +10.32 ps and hold +8.50 ps.

Release 1.1 against release 1.2
-------------------------------

Release 1.1's figures are sign-off 8's and those of its record. Release
1.2's are sign-off 10's, ``scripts/power_shares.py`` on its power report,
``make decap-report``, ``make decap-capacitance`` and ``make clock-report``
on the layout of 01:21.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Decap cells
     - none
     - 87,302: 27,378 ``DECAPx10``, 12,534 ``x6``, 10,730 ``x4``, 17,577
       ``x2``, 19,083 ``x1`` (6,087 of them fixed at the floorplan)
   * - Decap area and share of the free row area
     - 0, 0%
     - 15,555.2 um2 of 16,907.7 um2, 92.0% (target at least 25%); 119 of 119
       tiles with rows hold decap
   * - Decap capacitance at TT, estimate
     - none
     - 177.6 pF (0.40 fF for ``DECAPx1_R`` to 4.06 fF for ``DECAPx10_SL``)
   * - Spare cells
     - none
     - 588 in 49 groups (0.48% of the placed cells), with 49 tie cells
   * - Cells, synthesized / placed
     - 105,240 / 120,734
     - 105,240 / 122,366
   * - Standard cell area, utilization of the L
     - 19,366.0 um2, 57.2%
     - 19,487.4 um2, 57.5%
   * - SLVT share
     - 15.82%
     - 14.81%
   * - Setup at SS, func
     - +17.92 ps
     - +4.44 ps
   * - Hold at FF
     - +8.70 ps
     - +9.54 ps
   * - Power at TT on the workload
     - 132.54 mW
     - 132.35 mW (goal at most 150); the files 75.69 mW with 1.0 mW each
       added, the clock network 12.76 mW
   * - Static drop, VDD (limit 3%)
     - 1.60% (11.2 mV)
     - 1.53% (10.7 mV)
   * - Static drop, VSS (limit 3%)
     - 1.39% (9.75 mV)
     - 1.42% (9.96 mV)
   * - Wire length, vias
     - 875,677 um, not read
     - 872,993 um, 1,261,602
   * - Registers' mean clock insertion, SS / TT / FF
     - 291.3 / 216.4 / 174.1 ps
     - 266.5 / 203.9 / 168.4 ps
   * - Port register skew at SS (limit 35.6 ps)
     - within the limit, not read
     - 29.1 ps
   * - File clock pins against the register mean, SS
     - -32.5 to +34.5 ps
     - -3.1 to +32.8 ps
   * - Worst hold at the files' inputs, FF
     - +15.2 ps
     - +18.2 ps
   * - DRC markers, kit's deck on 21 fixed windows
     - 25,694 in 13 rules
     - 25,624 in 12 of the same rules; rises traced (record "DRC by rule")
   * - Sign-off's DRC check, stock markers on its own windows
     - 83,224
     - 84,515 in 12 rules, none in any other rule
   * - Router violations, flow check
     - 0
     - 0, also on the filled rows

The decap leaks 1.24 uA at TT in the circuit simulation, under 1 uW, and is
not in sign-off's power, because the kit gives the decap cells no Liberty
view. The drop analysis therefore does not see the decap either. It is a
static analysis, which decap would not change.

Decap and spare cells
---------------------

The finish stage's first DRC check found no violation with the decap in, on
every layout of release 1.2, so no decap was swapped, and sign-off's
``routing`` check passed on the filled layouts. Gaps of one to three sites
hold the 64,925 filler cells. ``make decap-report`` gives each unit's region
between 89.3% (fit accumulators) and 95.3% (lane group 2) decap, and fails on
release 1.1's layout (0%, and 119 of 119 tiles without decap).

The capacitance comes from an AC analysis of each master's subcircuit in the
kit's pre-layout transistor netlist with its TT models, at 0.7 V and 25 C
(record "Decap capacitance"). The kit's extracted netlists give 34.5 to
48.5% more, so the block's 177.6 pF is the lower of the two estimates, and
neither counts the wires.

The floorplan check holds every group to its kinds, flavors, tie and open
outputs and to a nearest neighbour within 35 um, and fails on a group with
an SL cell. Every spare flop stands on a chain, and ``make scan-shift``
shifts all 40 chains. The integration notes list the groups and how a
metal-only change uses them.

Port register skew
------------------

The first layout with decap and spares failed sign-off's ``clocks`` check::

    fail port_skew/func/SS/core_clk: 0.038212 ns (at most 0.035635),
    u_raw_store.lane_group[1].odd_rows.read_address_q[0]$_DFF_P_/CLK at 0.3065,
    mean 0.2682; 3 of 544 port registers over

The tree was built on placement's estimate. On the routed wires two buffers
above the leaves, ``clkbuf_6_4__f_core_clk`` and ``clkbuf_6_5__f_core_clk``
(``BUFx12``, 16 and 17 leaf buffers each), ran about 51 ps, and the 33
leaves below them (``clknet_leaf_303`` to ``clknet_leaf_335``) arrived 34.4
to 40.5 ps after the register mean of 265.9 ps at SS. A trial in the
router's timer put the worst of them at +28.8 ps with ``BUFx16f`` and
+33.8 ps with ``BUFx24``, whose larger input slows the level above. The ECO
stage now gives every buffer above a leaf later than 30 ps the next size,
and reroutes its nets. On the layout of 23:15 the port registers' worst skew
was 29.3 ps at SS. On the final layout, built with the root buffer at its
pin, no leaf was more than 30 ps after the mean of 264.4 ps at SS, so the
ECO stage resized nothing, and sign-off 10 gives 29.1 ps at SS, 24.7 ps at TT and 22.4 ps at FF.

Clock root and the timing models
--------------------------------

On sign-off 9's layout ``make handoff-check`` passed its layout and timing
read-backs, but the one-instance top on each corner's model read the jet
outputs' setup 2.35 to 2.48 ps under the flat analysis, against its 2 ps
tolerance, and the tower inputs' hold 2.12 ps under at FF::

    handoff_check: jet_outputs       setup flat   +138.38 ps, top   +135.99 ps,  -2.39 ps apart
    handoff_check: MISS jet_outputs setup at the top is -2.39 ps from the flat analysis, over 2.0 ps

Every port group of ``core_clk`` was off in the same sense, as if the model's
clock arrived about 2 ps early. The tree builder had left the root buffer
``clkbuf_0_core_clk`` 58 um below the ``core_clk`` pin, where release 1.1's
stood at the pin. Flat, the port's driver saw that wire's resistance as
well as its 11 fF (26.3 ps to the root's input, slew 55.6 ps). The model
keeps only the capacitance at its clock pin (22.2 ps, slew 48.6 ps), and its
clock-to-output arcs, written from an ideal edge, start behind the wire. The
clock tree step now moves a root buffer that stands more than 5 um from its
port to the port, and the placement is legalized after it. With the root at
the pin every port group of the top lies within 0.72 ps of the flat analysis
at SS, TT and FF (record "Hand-off views"). The move shifts every register's
clock alike, so the skew and the port budgets, which count from the mean,
keep their form; the worst setup at SS moved from +10.32 to +4.44 ps.

File clock pin arrival
----------------------

Release 1.1's record left open why the file clock pins arrive up to 34.5 ps
after the register mean at SS on the routed wires. The record "File clock
pin arrival" traces it. The latest pins are the ``wclk`` and ``rclk`` of
``u_raw_store.lane_group[3].odd_rows.macro`` and both pins of
``u_line_buffer.lane_group[3].delayed_rows.macro``, whose gates hang on
``clknet_5_35__f_core_clk`` (a ``BUFx8`` with 19 loads). The routing did not
make them late: they were late by 37 to 40 ps already on the clock tree
step's own estimate. The clock tree step reads each gate's clock arc with
``CLK \^ -> GCLK \^.*?Delay = ([-0-9.]+)``, and in Tcl the leading
non-greedy quantifier makes the whole expression non-greedy, so the number
stops after one character: 53.50 ps reads as 5 ps. With every arc read about
48 ps short, only 6 of the 36 gates climbed the tree, and the other 30
stayed on nets that feed leaf buffers, where the gate's arc of about 52 ps
stands in for a leaf buffer's.

The fix is a greedy match in ``flow/cts.tcl``, which would move most gates
up a level and change the clock tree. Release 1.2 keeps release 1.1's way of
hanging the gates, so the fix is left to a later release and listed as
open. On release 1.2's layout the latest pins are those of
``u_raw_store.lane_group[2].odd_rows.macro``, +32.8 ps at SS, whose gates
hang on ``clkbuf_6_17__f_core_clk``; the worst hold at a file input is
+18.2 ps at FF, and sign-off's ``slack`` check passes at every corner.

Estimated or unchecked
----------------------

- The register files have typical-only timing and power views. Every path
  that touches them, the power and the drop are estimates.
- The decap capacitance is an estimate from the pre-layout netlist at TT,
  without wires. The decap's leakage is not in the power.
- The rule-by-rule DRC comparison covers 21 windows of 10 um, about 5% of
  the die, because the kit's deck did not finish on the whole die in the
  time available; sign-off's check covered its own 100 windows. Markers of
  rules on M4 and above are traced to the cells below them, which names no
  cause.
- The DEF carries no dont_touch, so the floorplan check holds the spare
  gates to their masters and wiring. That the gates are dont_touch in the
  database is read only from the flow's own script.
- The mutant check is open at 25 of 30, as at release 1.1. ``make
  regfile-gate`` stands in for its survivor 17 (record "Mutants").
- Equivalence holds ``scan_en`` at 0, leaves the scan outputs out, and is
  not a full proof: 119 of 84,803 compare points rest on 20,000 random cycles (sign-off 10).
- The clock tree step misreads the gates' clock arcs (section "File clock
  pin arrival"), and is kept as released.
- The router's own timer gives setup +0.16 ps at SS on the final layout,
  against +4.44 ps in sign-off's, so the flow check passes with almost no
  margin of its own.
- The 18-lane build was not laid out.
