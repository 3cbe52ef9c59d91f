Sign-off 1: the 10:43 layout
============================

Run
---

``signoff run signoff/gambrel_jf.toml -D layout=build/snap/a -j 4`` started
at 10:58 on a kept copy of the 10:43 layout (synthesis of 10:27, commit
5ab9c8b for the RTL). It was stopped after 66 minutes, once the fault below
was found and the mended layout was ready, so ``drc``, ``rtl``, ``gatesim``,
``clocks``, ``sdc``, ``constrained``, ``exceptions``, ``mutants``, ``goals``
and ``record`` did not report.

Results
-------

=============  =======  ==================================================
Check          Verdict  Finding
=============  =======  ==================================================
lock, size,    PASS
design
placement      PASS
lvs, grid,     PASS     every pin and supply traced in the GDS
macros
coverage       PASS     lines and branches above 90%
bench          PASS     ten runs on the RTL
parasitics,    PASS     36 of 36 slack items, setup and hold in both
slack,                  modes at SS, TT and FF
corners
routing        PASS     no marker, open or short
structure      FAIL     22 unread inputs ``cfg_wdata[10]`` to ``[31]``
crossings      FAIL     an entry for the resets in shift mode matched
                        nothing
equiv          FAIL     186 of 27,317 registers' next states differ from
                        the synthesized netlist
power, ir      ERROR    the workload failed on the final netlist
electrical     FAIL     22 ports meet logic with no buffer
=============  =======  ==================================================

The equivalence check named, among others::

    fail registers: 186 of 27317 registers' next states differ from the
    synthesised netlist: lane[32].u_sub_lane.raw_tower[3],
    u_background_regs.even_refit_density[165], ...

and the workload on the final netlist stopped at its first event::

    ERROR cycle 467 (332.831 ns): event workload #0 started at cycle 77:
    jet word 0 differs from the expected jets

Diagnosis and fixes
-------------------

In the final netlist the D input of ``lane[32].u_sub_lane.raw_tower[3]`` read
the write data register of an SRAM in place of its read data register. The
clock tree stage's chain reorder had moved the cell that fed each chain's
``scan_out`` onto the chain's new last flop, and in 10 chains that cell also
fed functional logic. Layout 5 records the fix, which reconnects only scan
inputs, and the proof of the mended netlists.

The 22 write data bits above bit 9 have no register field to land in, so they
are listed under ``[[allow]]`` with that reason. The resets' entry for shift
mode was removed, because the crossing search does not look at a mode that
only shifts chains. Placement now buffers every port that switches
(``buffer_ports``), which the electrical check asks for.

The power and drop analysis could not run, because they take their activity
from the workload on the final netlist. They are judged in sign-off 2.
