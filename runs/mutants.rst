Mutants
=======

Runs
----

The sign-off command's mutant check drew 30 mutants over all modules and 20
more in control logic, from the RTL of commit 5ab9c8b. The first run (out
folder ``build/signoff/function``) used the bench of commit 4b20fd9. The
second (``build/verify/mutants``) used the same draw with the seam and
extremes cases of commit 38cedc9.

Result
------

=========================  ==========  ==========
Figure                     First run   Second run
=========================  ==========  ==========
All modules, caught        24 of 30    26 of 30
Control logic, caught      18 of 20    18 of 20
Verdict                    FAIL        PASS
=========================  ==========  ==========

Caught by the new cases
-----------------------

``jet_window.v`` line 143, the top bit of a seam column sum held for the odd
half, stuck at 0. No case had a five-ring column sum of 4096 or more at a seam
bin next to a final seed. Two seam events now stack towers near 900 over five
rings on bins 0, 1, 34 and 35 beside seeds, so the held sums reach 4,400 to
4,525, and the mutant loses 4096 of jet ET.

``jet_sorter.v`` line 236, one key bit of one lane in the first compare layer
stuck at 1. No case put two jets into the two lanes that one first-stage
compare takes. Two extremes events now place six such pairs in each half
ring, with complementary ET bits, and the mutant reports ET 698 for 682.

Survivors
---------

Each survivor below was applied to a scratch copy of the RTL and run through
all ten bench runs, which passed.

``jet_sorter.v`` line 363, ``next_empty[2]`` stuck at 0 in the load select.
The select counts only at the two final loads, 4 and 7 cycles after the
finish. Candidates are taken for a fixed 73 cycles and the three running
lists are written in turn every cycle, so list 2 is never empty at a final
load and the mutant cannot change a jet.

``clock_gate.v`` line 10, the clock of the fit accumulator's odd-row bank
inverted. The bank then loads on the falling edge. Every input it reads comes
from rising-edge registers and holds for the whole cycle, and the sums are
read from cycle 68 and not restarted for at least 140 cycles, so the values
are the same.

``sub_lane.v`` line 20 in lane 22, bit 0 of the density multiple for a
modulation digit of 1 stuck at 0. The digit is digit 0, so ``m`` is odd. With
an odd density the sum ``rho * m + 1024`` is odd and never a multiple of
2048, so removing 1 from it never changes the rounded background. An
exhaustive check over all odd densities and every ``m`` with a low digit of 1
found no difference. The check's own proof did not finish in its time.

``refit_accumulator.v`` line 125, the reset value of ``pair_valid`` stuck at
1. In the netlist the mutant holds ``pair_valid`` high on every cycle. Outside
the refit rows the row index is 0, so only the event total and the even total
take extra loads, and row 0 of the next refit rewrites both before anything
reads them.

The two control survivors, the reset values of the sorter's ``batch_valid``
and of the sequencer's ``sort_finish``, change state only while the core is in
reset. The sorter's own clear and reset wipe that state before the next pass
uses it.

Weakness
--------

The check passes at the bar, 26 of 30, so a different draw with one more
unobservable mutant would fail it.

Release 1.1
-----------

On the RTL of release 1.1, which adds a clock gate to each register file
clock pin, the same check drew 25 of 30 caught over all modules and 19 of 20
in control logic (``signoff run --only lock,design,bench,mutants -j 3``, 22
December, commit 66f764d; the CI run of that commit and sign-off 8 gave the
same). The draw follows each expression's text. The new module
``macro_clock_gate`` in ``rtl/clock_gate.v`` brought a mutant of its own into
the draw as number 17, the later numbers moved up by one, so that release
1.0's survivors 19, 28 and 29 are now 20, 29 and 30, and one mutant that
release 1.0's bench caught is no longer drawn. The new mutant survives:

``clock_gate.v`` line 31, the test pin of a line buffer's read gate stuck at
1. The gate then passes every edge to the file's read clock pin. The file
reads only when its registered read enable is 1, and the wrapper's read data
register takes the file's output, which the file holds between enabled
reads, so no output of the block changes. The check's rules set aside a
survivor that shows only when a clock gate's test pin rises while
``[[inserted]]`` holds that input at 0, as it holds ``scan_en``, but its
set-aside analysis asserted its miter in the first frame and kept the
mutant. No bench of the design's top can see a file clock pin.

``make regfile-gate`` stands in for this mutant. It runs two wrappers on the
same random traffic, one with the gates' test pin at 0 and one at 1, over
20,000 cycles with each port busy on about one cycle in three. The read data
must agree on every cycle, a working gate must pass an edge on exactly the
enabled cycles, and the open gates must pass edges on idle cycles. It
passes, and ``make regfile-gate-fault``, which swaps in a file model that
reads on every edge, shows the bench failing on 13,244 mismatching cycles.

The other four survivors and the control survivor are release 1.0's, as
above. The check stays open in ``tb/pending`` with a reason that starts with
'tool:'. ``make signoff`` then ends SIGNOFF OPEN, and the release run, which
allows nothing open, fails on it. The locked bench lacks any view of the
file clock pins, so no better test of the design's top can catch the
mutant.

The 'tool:' row was tried again on 22 December from 20:26 to 20:33, on
commit b3465a9, after the machine's sign-off command had been installed anew
at the same version 1.6d (``signoff run signoff/gambrel_jf.toml --only
lock,design,bench,coverage,mutants -j 8``, excerpt in
``runs/mutants-retry.txt``). It drew the same 30 and 20 mutants with the same
verdicts: 25 of 30 and 19 of 20, survivors 1, 17, 20, 29 and 30 and control
survivor 109. The set-aside analysis of survivor 17 again reduced its miter
to a network without registers and found it asserted in frame 0, as it did
for release 1.0's survivor 20, the inverted clock pin of a clock gate. The
row stays open.

It was tried a third time on 22 December from 21:12 to 21:18, on commit
5a83101 and the same install (``--out build/signoff/mut-retry2``, second
excerpt in ``runs/mutants-retry.txt``). Every mutant's verdict in
``mutants.csv`` equals the first retry's, only the bench run that caught a
mutant differing, and the set-aside analysis of survivor 17 again asserted its
miter in frame 0. The row stays open.

Release 1.2 changes no RTL, so the check draws the same mutants. It ran again
on the same install in CI on commit ab288ba (22 December, ended 23:53) and
inside sign-offs 9 and 10 (ended 00:50 and 02:16 on 23 December), with the
same 25 of 30 and 19 of 20. Every verdict of sign-off 9's ``mutants.csv`` equals the run of 21:12,
and the analysis of survivor 17 again asserted its miter in frame 0
(``runs/mutants-retry.txt``). The row stays open.

Release 1.5 changes the RTL, so the check draws a new set of mutants.
Sign-off 15 (commit e44fccc) caught 24 of 30 and 19 of 20. Survivors 1, 21,
29 and 30 are release 1.0's survivors above (the sorter's ``next_empty[2]``,
the fit accumulator's odd-row clock inverted, the density multiple in lane
22 and ``pair_valid``'s reset value), and survivor 18 holds a line buffer
file clock gate's test pin at 1, the case of the 'tool:' row. Survivor 15
held the core's copy of ``cfg_rst_n`` released and control survivor 103 held
``bridge_ready`` set. No bench run raised a request while the configuration
reset was low, so neither showed. The ``cfg_reset`` run now ends with such
requests (record "Release 1.5"), and the release run of commit 62688e5
caught both with it: 25 of 30 and 20 of 20, the same five survivors of the
same two kinds as at releases 1.1 to 1.4. The row stays open.

A fault outside the draw
------------------------

``jet_sorter.v`` line 328 with ``x > 2`` in place of ``x >= 2``, so that
place 2 of the sorted batch never takes the compare of place 0
(``low_two_before``). When both jets of the pair from candidate lanes 16 and
17 beat every key of lanes 0 to 15, place 2 then takes the pair's lower jet a
second time in place of the best of lanes 0 to 15. A port shows it only when
such a half ring (its two best jets on bins 32 to 35 of the half, one in each
lane) also has the repeated or the lost jet among the 12 reported. No case of
commit 653da14 brought the fault to a port: with those cases, a bench built on
a scratch copy of the RTL with only this line changed passed all 12 runs at 36
and at 18 lanes. The other parts of ``make test`` were not run on that copy.
It is a change of the source's text, not one of the mutant check's stuck-at
faults, and none of the check's survivors on release 1.5 lies on this line.

Commit 689535b adds events 19 and 20 to the ``extremes`` case (model README,
Cases). On 24 December, from 19:40 to 20:05, the same scratch copy, whose
other lines equal the RTL of commit 689535b, ran the ``extremes`` run with the
new cases, which ended BENCH FAIL with 2 errors at each lane count, on events
19 and 20. At 36 lanes the first jet word of event 19 reads ET 900, 800, 700 and 700 where 900, 800, 700 and 650 are expected, the jet of
ET 700 at ring 3, bin 35 coming twice; event 20 shows the same at bin 71. The
unchanged RTL passed the same run with 21 events compared at both lane
counts, and ``make bench`` and ``make bench-lanes18`` passed all 12 runs.
