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
