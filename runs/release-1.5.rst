Release 1.5
===========

Release 1.5 of Gambrel-JF is a new layout from RTL that carries
``jet_enable`` (``CONTROL`` bit 2) in its base layers, sets the design
revision in ``ID`` to 0x03 (``ID`` = 0x474A4603) and mends two faults of
the register port. Its candidate is commit 62688e5 of 24 December 2026. The
layout was built and signed off from commit e44fccc. The commits from
70ef3c7 to 62688e5 add one part to the testbench's ``cfg_reset`` run, with
its documents and sign-off 15's records, and change no file that the layout
reads. The commits after 62688e5 hold the documents and these records.

Status: NOT signed off. ``make signoff SIGNOFF_FLAGS=--record`` of commit
e44fccc from a clean clone (sign-off 15) ended SIGNOFF OPEN with 28 checks
passed, open on the mutant check's 'tool:' row alone. The release run on
that layout, of commit 62688e5, ended SIGNOFF FAIL with 29 checks passed,
the record check among them (17 of 17), and failed on the mutant check
alone at 25 of 30, since a release takes no pending row
(``runs/release-1.5-checks.txt``).
Release 1.0 (commit b083300) stays the signed-off release.

The change
----------

``rtl/cfg_regs.v``, ``rtl/sequencer.v`` and ``rtl/gambrel_jf.v`` take
``jet_enable`` with the same lines as release 1.4's patch. The two mends:

- The bridge marks a request as answered when it raises ``cfg_ack`` and
  clears the mark when it sees ``cfg_req`` low (``request_answered``). Its
  reset leaves the mark, and no access starts while it is set. Before, a
  request that the master held past its acknowledge through a configuration
  reset was started again once the core's acknowledge fell, and its
  acknowledge answered the master's next request.
- The core samples ``cfg_rst_n`` through a two-flop synchronizer of its own
  and takes an access only once that copy shows the reset released and the
  request has then been seen low (``bridge_ready``). Before, the core took
  the bridge's request as soon as the core left reset, while the bridge's
  request, address and data still held their power-up values.

The frozen testbench stays as it is. ``tb/gambrel_jf_tb.patch``, applied by
``make bench-src`` to a copy, carries release 1.4's testbench changes with
the new ``ID``, so the bench has twelve runs, and ends the run
``cfg_reset`` with requests raised during a configuration reset.
``tb/cfg_port_tb.sv`` is a testbench of its own for the register port, with the runs ``held_request`` and ``power_up``, in the
simulator at both lane counts and in the four-state simulator
(``make bench-cfg-port`` and its three variants).

The metal revision's scripts, patch and configuration stay in ``eco/`` and
run at commit e7f9d3e. They left the Makefile, CI and ``make signoff``, and
``handoff/eco1/`` and the ECO's pending row went. The limits now plan 85,000
cells, so the sign-off ``size`` check bounds the netlist at 127,500 cells.

The register port before and after
-----------------------------------

The register port bench ran on release 1.4's sources (``rtl/`` of e7f9d3e
with ``eco/jet_enable.patch``) through scratch make variables, and failed
every run. Apart from the ``ID`` reads, which expect 0x474A4603, the
held-request run gave 7 wrong read values, 8 acknowledges with ``cfg_req``
low and 28 second acknowledges of one request, the same at 36 and 18 lanes,
in two and in four states. Holds of 1 to 5 cycles pass and the fault shows
from 6 on::

    ERROR 9644.300 ns, cfg cycle 965: hold 6, read of MASK_THRESHOLD after a held read of CONTROL:
      read of MASK_THRESHOLD raised at cfg cycle 963 returned 00000007 at cycle 965, expected 00000054
    ERROR 9904.300 ns, cfg cycle 991: hold 6, write of JET_THRESHOLD after a held read of CONTROL:
      read of JET_THRESHOLD raised at cfg cycle 986 returned 00000014 at cycle 991, expected 00000066

The two-state power-up run gave 48 wrong reset values, in every schedule
that releases the core first::

    ERROR 180.200 ns, cfg cycle 18: power-up 1, schedule 0: read of CONTROL raised at cfg cycle 13
      returned 00000000 at cycle 18, expected 00000007

In four states, a power-up with every register unknown shows only the wrong
``ID``: the simulator takes an unknown condition as false, so the core's
unknown acknowledge holds the access off. With the held request's data
given as unknown and its address known, the reads return unknown bits::

    ERROR 958.163 ns, cfg cycle 95: power-up 2, schedule 1: read of CONTROL raised at cfg cycle 90
      returned 0000000X at cycle 95, expected 00000007

On release 1.5 all four targets pass: 2 of 2 runs at each lane count in two
states and 10 of 10 in four states, in sign-off 15's ``make signoff``.

Layout
------

``make layout`` of commit 3e0c770 stopped in the ECO stage at 23:49 on 23
December with 6 router violations, all end-of-line spacing on M5::

    violation type: Lef58SpacingEndOfLine
        srcs: net:_027720_ net:_027721_
        bbox = (75.3120, 164.6270) - (75.3360, 164.6610) on Layer M5

The two nets leave ``rdata_out[13]`` and ``rdata_out[14]`` of
``u_raw_store.lane_group[0].odd_rows.macro``, and the other pair the same
pins of ``lane_group[1].even_rows``, both in the top row of files. The pins
are M4 stubs 144 nm apart on the file's edge, and one M5 track reaches both.
The M6 VSS stripe at y = 164.97 um leaves pin 14 only the M6 track just
below it, so its M6 via pad ends 34 nm from pin 13's on that track. The
routing stage's 10 rounds and the ECO stage's reroute of the four nets gave
the same 6. Three trials on the routed database, each about 90 s:

=================================================  ==========
Trial                                              Violations
=================================================  ==========
ECO stage as committed, then a further route call  6
Wires also taken off 283 nets within 1 um          6
M6 blocked 100 nm around each M5 violation         0
The block alone, the four nets rerouted            0
=================================================  ==========

``flow/eco.tcl`` now blocks M6 around each M5 violation of the routing
stage while it reroutes their nets, and removes the blocks before it writes
the design. The layout of 23:56 then passed every flow check with 0 router
violations, setup +20.98 ps and hold +9.8 ps in the router's timer. The
layout of sign-off 15, built at 00:21 in a clean clone, has the same DEF
(sha256 7b152940a6e3).

Sign-off 15
-----------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` in a clean clone of
commit e44fccc ran from 00:17 to 01:08 on 24 December. Every own check
passed: the flow gate, floorplan, straps, Vt mix, decap report and
capacitance, the scan shift of all 40 chains, the four-state runs, the
equivalence proof, the hand-off views, the chip-level route, the 18-lane
bench and the register port benches. The command ended::

    OPEN  mutants      1 of 2 items passed, 2412 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
    SIGNOFF OPEN gambrel_jf (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record

``runs/signoff-15-checks.txt`` holds every check line.

======================================  ===================  ===================
Figure                                  Release 1.3          Release 1.5
                                        (sign-off 12)        (sign-off 15)
======================================  ===================  ===================
Synthesized cells, buffers and ties     105,240 (all)        104,692 of 105,094
aside, against the size check's bound   no bound read        127,500
Placed cells                            121,481              120,484
Setup at SS, sign-off                   +26.06 ps            +28.45 ps
Hold at FF, sign-off                    +9.43 ps             +9.69 ps
Port register skew, worst               13.8 ps              9.5 ps
Clock skew at SS                        31.2 ps              19.9 ps
Power at TT, workload                   133.28 mW            132.76 mW
Static drop VDD, VSS                    1.71%, 1.43%         1.56%, 1.47%
Wire length                             875,669 um           866,144 um
Sign-off DRC, stock markers             84,667               85,542
File clock pins, SS                     -24.5 to +5.7 ps     -29.1 to +4.7 ps
File clock pins, FF                     -17.6 to +1.0 ps     -21.2 to -0.1 ps
======================================  ===================  ===================

Mutants
-------

The new RTL draws a new set of mutants. Sign-off 15 caught 24 of 30 over all
modules (one more proved equivalent) and 19 of 20 in control logic. Four of
the six survivors are release 1.0's, argued in the record "Mutants": the
sorter's ``next_empty[2]`` (1), the fit accumulator's odd-row clock inverted
(21), the density multiple in lane 22 (29) and ``pair_valid``'s reset value
(30). Survivor 18 holds a line buffer file clock gate's test pin at 1, the
case of the 'tool:' row. Survivor 15 held the core's copy of ``cfg_rst_n``
released, and control survivor 103 held ``bridge_ready`` set. No bench run
drove a request while the configuration reset was low, and both faults show
only then.

The last part of the run ``cfg_reset`` (task ``test_cfg_reset_request``)
raises a write 0, 1 and 2 cycles after ``cfg_rst_n`` falls, and either drops it before the reset ends or holds it
through. A dropped write must never be performed, and a held one must be
served once after the reset. It passes on release 1.5 and fails on scratch
copies of both mutants and on release 1.4's sources, where the core took
the dropped write::

    ERROR cycle 468 (333.217 ns): write dropped during a configuration reset was performed:
      MASK_THRESHOLD reads 00000300, expected 0ab

So release 1.4 also let the port take a transfer while the configuration
reset was low, before the bridge's reset acted (design review R15-9). The interface now states the outcome. The release run caught both mutants
with the ``cfg_reset`` run: 25 of 30 over all modules and 20 of 20 in
control logic, with the same five survivors of the same two kinds as at
releases 1.1 to 1.4 (record "Mutants").

Hand-off views
--------------

``make handoff-update`` wrote the Liberty models of the layout of 23:56; the
abstract is unchanged. ``make handoff-check`` on that layout, against
sign-off 15's slack (``runs/signoff-15-slack.txt``), passed at 01:20 with
every view read back and every figure within 1.06 ps of sign-off. The
one-instance top gave every port group within 0.67 ps of the flat analysis.
Against a chip-side clock at the mean, the flat jet output slacks are
optimistic by 43.2 ps for setup and 42.7 ps for hold at SS (not judged, as
before). ``make file-clock-arrival`` put the 36 file clock pins at -29.1 to
+4.7 ps of their earliest launching register at SS and -21.2 to -0.1 ps at
FF, inside their bands, and ``make chip-route`` reached every port.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 22 30 18 30

   * - Run
     - Command
     - Time
     - Result
   * - First layout
     - ``make layout``, commit 3e0c770
     - 23:44 to 23:49
     - ECO stage stopped on 6 router violations
   * - ECO stage trials
     - scratch copies of ``flow/eco.tcl`` on the routed database
     - 23:50 to 23:55
     - table in section "Layout"
   * - Layout
     - ``make layout`` with the M6 blocks, then the own checks
     - 23:55 to 00:00
     - every check passed, 0 router violations
   * - Partial sign-off
     - ``--only lock,design,size,crossings,structure,constrained,exceptions``
     - 00:04 to 00:31
     - design failed on the bench copy, which that folder lacked; the
       other six passed, ``size`` at 104,690 of 127,500
   * - Register port bench
     - ``make bench-cfg-port`` and its variants, and the same on release
       1.4's sources
     - 23:45 to 00:01
     - pass on release 1.5, fail on release 1.4
   * - Sign-off 15
     - ``make signoff SIGNOFF_FLAGS=--record``, clean clone of e44fccc
     - 00:17 to 01:08
     - SIGNOFF OPEN, 28 passed, mutants open at 24 of 30
   * - Bench on mutants
     - ``make bench`` of the new part on scratch copies, first as a run of
       its own, then at the end of ``cfg_reset``
     - 01:16 and 01:40
     - fails on both mutants and on release 1.4
   * - Release run, first tries
     - ``signoff run signoff/gambrel_jf.toml --release`` on sign-off 15's
       layout
     - 01:14 to 01:38
     - stopped at 01:19 to take the new bench; the next start was refused
       on the stopped run's folder; on commit 612a9a8 the design check
       failed, ``bench/runs: 13 runs (at most 12)``, and the run was
       stopped at 01:38
   * - Release run
     - ``signoff run signoff/gambrel_jf.toml --release`` on sign-off 15's
       layout, commit 62688e5
     - 01:44 to 02:24
     - SIGNOFF FAIL, 29 passed, record 17 of 17; failed: mutants alone,
       25 of 30
   * - Hand-off read-back
     - ``make handoff-check`` with ``runs/signoff-15-slack.txt``, layout of
       23:56
     - 01:14 to 01:20
     - PASS, every view within 1.06 ps of sign-off
   * - CI
     - ``env HOME=$(mktemp -d) .ci/run``, clean clone of b235bf3
     - 02:30 to 02:41
     - 16 of 16 parts passed in 672 s (``runs/ci-release-1.5.txt``)

Not run
-------

The rule-by-rule DRC comparison on 21 fixed windows (``make drc-rules``) was
not run on release 1.5. No run places a core reset inside an access that the
core has taken, and no simulation models a synchronizer that resolves late.
