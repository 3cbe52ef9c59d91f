CI time
=======

``make test`` is what ``.ci/run`` runs on every landing. Its nine parts used
to run one after another, and it took 1942 s and 2178 s in the two landed CI
runs before this change and 32 to 37 minutes in clean clones, against the
aim of 30 minutes. It now runs them in three lanes side by side and took
16 minutes 12 seconds from an empty build folder at 21:39 on 21 December
2026, on the flow of layout 20:59.

Release 1.1 run
---------------

``env HOME=$(mktemp -d) .ci/run`` in a clean clone of commit b3465a9 took
661 s and exited 0, ending at 20:52 on 22 December 2026: all eleven parts
passed, the two register file clock gate parts among them (excerpt in
``runs/ci-release-1.1.txt``). The sign-off part
(lock to mutants) ended SIGNOFF PARTIAL with the mutant check open on the
'tool:' row of ``tb/pending``, which exits 0, and was the longest lane at
661 s. No other run shared the machine.

Release 1.2 run
---------------

``env HOME=$(mktemp -d) .ci/run`` in a clean clone of commit ab288ba took
624 s and exited 0, ending at 23:53 on 22 December 2026: all twelve parts
passed, the new ``decap-report`` among them. The release candidate 63223fc,
with the clock root buffer at its pin, took 576 s in a clean clone and
exited 0, ending at 03:03 on 23 December, with no other run beside it
(excerpt in ``runs/ci-release-1.2.txt``). The layout lane, which now fills the rows with
decap and runs the router's DRC check on them, reached the decap report
after 248 s. The sign-off part ended SIGNOFF PARTIAL with the mutant check
open on its 'tool:' row at 25 of 30, as at release 1.1, and was again the
longest lane at 624 s. A rule-by-rule DRC run of 4 threads shared the
machine for the whole run.

Release 1.3 run
---------------

Release 1.3 runs the mutant check only inside ``make signoff`` and the
release run on the installed sign-off command, so the function lane
(``test-signoff-bench``, lock to mutants) was left to the landing CI. The
other two lanes, ``make -k -j 8 test-lane-layout test-lane-side`` with the
CI's job counts and an empty home folder, in a clean clone of commit
9809237, passed all eleven of their parts in 340 s, ending at 09:04 on 23
December 2026 (excerpt in ``runs/ci-release-1.3.txt``). The layout part,
with the clock tree step's 1,001 trials, passed after 205 s, against 189 s
at release 1.2. The function lane took 576 s at release 1.2 and its checks
are unchanged, so the whole run should stay near 10 minutes, well under the
aim of 30, but that was not measured here.

Release 1.4 run
---------------

Release 1.4 adds the ECO lane, which starts when the side lane ends, and
the ECO with its flow gate at the end of the layout lane. The ECO lane's
four parts ran one after the other with the CI's three sign-off jobs and an
empty home folder, in a clean clone of commit 5561e06, from 14:31 on 23
December 2026, beside release 1.4's release run on six jobs (excerpt in
``runs/ci-release-1.4.txt``). All four passed, in 749 s: the sign-off
command's lock to mutants of the ECO configuration in 674 s, ending OPEN on
the mutant row alone, the 18-lane bench of the patched sources in 70 s and
the two four-state runs in 3 s and 2 s. ``make eco1-layout`` took 33 s and
its flow gate about 25 s in the working folder. With the side lane at 340 s
(release 1.3), the whole run should end after about 1,100 s, under the aim
of 30 minutes. The landing CI gives the measured total; no whole ``make
test`` was run here.

Release 1.5 run
---------------

``env HOME=$(mktemp -d) .ci/run`` in a clean clone of commit b235bf3 took
672 s and exited 0, ending at 02:41 on 24 December 2026, with no other run
on the machine: all sixteen parts passed (excerpt in
``runs/ci-release-1.5.txt``). The metal revision's lane is gone, and the
four register port bench parts run in the side lane before the early run,
which they delay to 481 s. The sign-off part (lock to mutants) ended
SIGNOFF PARTIAL with the mutant check open on its 'tool:' row at 25 of 30
and was the longest lane at 672 s. The layout part passed after 235 s.

Where the time went
-------------------

The clean-clone run of 18:10 took 37 minutes 15 seconds. Its log gives the
times of the long parts, and the rest is what remains of the total.

==============================================  =========  =========================================
Part                                            Time (s)   Read from
==============================================  =========  =========================================
Sign-off command, lock to mutants               774        ``PASS mutants ... 774 s``
Sign-off command, early run                     678        ``PASS sdc ... 678 s``
Synthesis                                       132        ``synthesis: done in 132 s``
Layout, 18-lane bench, layout checks, proof     about 650  the remainder
==============================================  =========  =========================================

The two sign-off runs took 65% of the time, and neither needs the finished
layout. The function checks read only the sources, and the early run reads
only the placed DEF. Its six timing sessions are single-threaded and run as
many at once as its job count allows, and then two audits follow.

Schedule
--------

``make test`` now starts one inner make with ``-k -j 8 --output-sync=line``
on three lanes. Because a single make builds every stage, no stage's
``inputs.sha`` is ever written by two processes at once. ``.WAIT`` keeps the
order inside a lane.

==========  ==============================================================  ===================
Lane        Parts, in order                                                 Threads
==========  ==============================================================  ===================
Function    ``signoff-bench`` at ``-j 3``                                   3
Layout      ``layout`` (synthesis, then floorplan to finish), then          4, then 8 in
            ``check-flow``, ``equivalence``, and ``check-floorplan``        placement, clock
            beside ``check-vt``                                             tree, routing and
                                                                            ECO, then 4
Side        ``model`` beside ``bench-lanes18``, then ``early`` at ``-j 4``  5, then 4
            once placement is done
==========  ==============================================================  ===================

The sum is 12 while synthesis runs beside the 18-lane bench build, 15 while
the clock tree, routing and ECO run beside the early run (about 7 minutes in
run 4), and at most 12 otherwise. The layout keeps its own thread counts
(``set_thread_count 8`` in the placement, clock tree, routing and ECO
scripts, 4 elsewhere), so the layout it computes is unchanged. The
equivalence proof needs only the synthesized netlist, but it waits for the
layout to stay within that lane's threads, and it is off the longest lane.

The early run needs 4 jobs. In trial 2, at 3 jobs, it ran its two audits one
after the other, which added about 6 minutes. At 4 they run together.

While the lanes run, each part prints ``test: PART passed after N s`` as it
passes, and the stage rules print their own progress. Output is grouped by
recipe line, so a sign-off run shows its lines only when it ends. Its
progress can be followed in ``build/signoff/bench.log`` and
``build/signoff/early.log``. At the end a summary lists every part with its
time, closes with ``N passed, N failed``, and names each part that failed
or could not run. ``make test`` then exits 1.

Runs
----

Every run below started from an empty build folder with an empty ``HOME``
and was timed around ``.ci/run`` with ``/usr/bin/time``. Other work ran on
the machine throughout (layouts, a whole sign-off run in trial 3, drop
analyses). The load columns are the one-minute load average from
``uptime`` before and after, and its mean and maximum sampled every 20 s.
Trials 1 to 3 ran on the flow of the 15:43 layout, run 4 on that of layout
20:59.

=============  =====  =============================  ============  ===========  =========  ==========
Run            Start  Schedule                       Load before,  Load mean,   make test  .ci/run
                                                     after         maximum      (s)
=============  =====  =============================  ============  ===========  =========  ==========
CI landing     n/a    one part after another         n/a           n/a          n/a        1942 s
CI landing     n/a    one part after another         n/a           n/a          n/a        2178 s
Clean clone    18:10  one part after another         n/a           n/a          n/a        37 min 15 s
Trial 1        20:22  lanes, ``-j 4`` and ``-j 4``   4.1, 10.5     20.1, 32.8   1130       18 min 50 s
Trial 2        20:48  lanes, ``-j 3`` and ``-j 3``   11.6, 8.9     14.4, 23.4   1375       22 min 54 s
Trial 3        21:12  lanes, ``-j 3`` and ``-j 4``   9.0, 8.3      17.1, 27.0   1322       22 min 3 s
Run 4          21:39  lanes, ``-j 3`` and ``-j 4``   8.5, 9.3      14.0, 20.6   972        16 min 12 s
=============  =====  =============================  ============  ===========  =========  ==========

The two job counts are those of the function checks and of the early run.
Trial 1 held 16 threads while the layout ran. In run 4 the parts passed at
these times::

    test: model passed after 2 s
    test: bench-lanes18 passed after 105 s
    test: layout passed after 647 s
    test: check-flow passed after 701 s
    test: equivalence passed after 762 s
    test: check-floorplan passed after 766 s
    test: check-vt passed after 781 s
    test: signoff-bench passed after 963 s
    test: early passed after 972 s
    9 passed, 0 failed

The early run started 198 s into the run and took 774 s. The function
checks and the early run now end within seconds of each other, so either
one sets the total.

The layout does not change when it runs beside the other lanes. In trials
1 and 3 the synthesized netlist, the placed, routed and finished DEF and the
final netlist were equal line for line to those of the 15:43 layout once
the header lines were left out, and the GDS was equal byte for byte but for
its date stamps. Run 4 gave the same match with layout 20:59, and the flow
check read the same figures::

    check_flow: PASS router_drc: 0 violations (0 in build/route/route_drc.rpt, 0 in build/eco/eco_drc.rpt)
    check_flow: PASS setup: worst slack 1.79 ps, total negative slack 0.0 ps (func and shift, slow and fast)
    check_flow: PASS hold: worst slack 6.95 ps, total negative slack 0.0 ps (func and shift, slow and fast)

A copy of the project with a wrong expected value in the model's own check
and only the model and the 18-lane bench in its lanes showed the failure
path. The model failed, the bench still ran and passed, and the test ended
with ``1 passed, 1 failed`` and ``test: FAIL in model``, exit 1.

Weaknesses
----------

- The lanes hold 15 threads for about 7 minutes, one over the aim of 14.
  With the early run at 3 jobs the sum stays at 14 or below, but the total
  grows by about 6 minutes (trial 2).
- No run was made on an idle machine. Every run had other work beside it,
  with a mean load of 14 to 20, so the times above are not a bound.
- Under the heavier load of trial 3 the total was 22 minutes, 8 minutes
  inside the aim.
- The audits running one after the other at 3 jobs was seen in trial 2, and
  the sign-off command's help does not describe it.
- The sign-off runs' lines reach the make output only when each run ends.
