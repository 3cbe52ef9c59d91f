18-lane build
=============

This record covers the first runs of the design with ``LANES`` = 18 and the
checks that the 36-lane build came through that change unaltered. The runs
were made between 14:31 and 15:04 on 21 December 2026, on the RTL of commit
fc87ce1 and the bench of commit 1f6e958. The specification's section
"18-lane build" describes the design.

Change
------

Before this change only the top used ``LANES``, so 18 elaborated half of the
lane network and nothing else. With 18 lanes the pass units now run on a pass
clock that the clock gate takes from every other core edge, and 18
subtraction lanes take the two halves of each row in turn. The sequencer
decodes each pass step over two core cycles and sends the jets at a fixed age.
At 36 lanes the pass clock is ``core_clk`` itself and every loop bound and
width comes out as before.

Bench at 18 lanes
-----------------

``make bench-lanes18`` at 14:41 passed all ten runs in 1.54 s of run time.

.. code-block:: text

   +test=workload         pass    0.22 s
   +test=spacing          pass    0.09 s
   bench total 1.54 s, 0 of 10 runs failed
   FIGURE cycles_per_event 280
   FIGURE latency_cycles 685

Every run compared every jet of its complete events with the model, 146
events in all. In the spacing run seven events start on odd cycles and one,
after a gap of 841 cycles, on an even cycle, so both edges of the pass clock
take events. ``make bench-lanes18-bad-input`` showed the 18-lane bench
failing on a corrupted expected jet word and on rows rotated by one.

``make four-state-lanes18`` at 15:01 passed the workload and core reset
runs in the four-state simulator, with 280 cycles per event and a latency of
685, so no unknown value from the pass clock gate or its reset reached a
compared output.

A probe on a scratch copy of the RTL sent the jets one cycle earlier, with the
expected latency set to 684. The seven odd-cycle events of the spacing run
then failed and the even-cycle event passed, which shows that the bench tells
the two edges apart and that the extra cycle before the send is needed.

Synthesis
---------

``make synth`` rebuilt the 36-lane netlist at 14:31, and the same build of
the RTL before this change ran at 14:33. The two netlists are equal byte for
byte. ``make synth-lanes18`` ran at 14:34. Both builds were repeated at 15:02
and 15:04 on the RTL of commit fc87ce1, whose comments had changed since, and
gave the same netlists byte for byte.

===============================  ========  ========  ==========  ========
Build                            Cells     Flops     Area (um2)  Estimate
===============================  ========  ========  ==========  ========
36 lanes, RTL before the change  105,303   27,317    21,409.8    +1 ps
36 lanes, commit fc87ce1         105,303   27,317    21,409.8    +1 ps
18 lanes, commit fc87ce1         101,273   26,808    20,792.9    +1 ps
===============================  ========  ========  ==========  ========

The 18-lane build saves 4,030 cells (3.8%). The 18 lanes take 1,314 flops in
place of 2,628, and the staging of the two halves adds 799 flops at the top.
The seed finder, the exclusion mask, the window unit, the sorter, the
accumulators and the background copies keep their 36-lane width, and all 18
SRAMs stay. The 18-lane build's latest path by the estimate runs from
``u_refit_accumulator.kept_row[220]`` to an odd column sum of the refit.

Sign-off checks at 36 lanes
---------------------------

``make bench`` at 14:42 passed all ten runs in 1.54 s of run time, with 140
cycles per event and a latency of 390. The sign-off command then ran
``signoff run signoff/gambrel_jf.toml --only lock,design,bench,coverage,mutants
-j 3 --out build/signoff/lanes36`` on the RTL of commit fc87ce1 and the bench
of commit 1f6e958 and gave SIGNOFF PARTIAL with all five checks passed.

========  ========================  ==================================
Check     Before this change        After
========  ========================  ==================================
bench     ten runs, 140 and 390     ten runs, 140 and 390, 1.24 s
coverage  above 90%                 lines 897 of 898 (99.9%), branches
                                    393 of 394 (99.7%)
mutants   26 of 30, 18 of 20        26 of 30 with 1 more proved equal,
                                    19 of 20 in control logic
========  ========================  ==================================

The only uncovered line and branch is a case item of the trigonometric
table. The draw moved with the edited expressions. It put mutants on the
changed lines of the sequencer, the raw store and the SRAM wrapper, among
them the spacing check with its period, and every one was caught. The five
survivors all stand in section "Survivors" of the record "Mutants": the
sorter's load select, the fit accumulator's odd-row clock gate, a density bit
of lane 22 and the reset value of the refit's ``pair_valid``, and in the
control draw the reset value of the sorter's ``batch_valid``.

An earlier start of the same run stopped at the design check, because the
bench then handed ``LANES`` to the design even at its default. The bench now
keeps that override out, and only the 18-lane build's copy of it carries one.

Not checked
-----------

The 18-lane build had no gate simulation, equivalence check, scan shift,
layout or timing past the synthesis estimate, and the estimate may not treat
the pass clock gate as a layout would. The mutant check and the coverage
figures see only the 36-lane build, so code that only 18 lanes elaborates is
checked by the 18-lane bench alone.
