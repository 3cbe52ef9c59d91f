Sign-off 2: the 11:57 layout
============================

Run
---

``signoff run signoff/gambrel_jf.toml -D layout=build/snap/b -j 6`` started
at 12:05 on a kept copy of the 11:57 layout, which was made from the
synthesis of 10:27 by the flow of commit 0cbd95d (RTL unchanged since commit
5ab9c8b). Before it, the equivalence checker proved the finished netlist equal
to the RTL (exit 0 in 82 s), and the flow's own checks passed: ``check_flow``
(0 router violations, setup +9.83 ps, hold +7.97 ps in both modes at SS and
FF), ``check_floorplan -scan`` (utilization 57.1%, 40 chains), the scan shift
simulation of all 40 chains, the SLVT share of 16.2% and the four-state
workload and core reset runs.

Results
-------

=============  =======  ==================================================
Check          Verdict  Finding
=============  =======  ==================================================
lock, design,  PASS
size
structure      PASS     22 unread inputs, listed with their reason
placement,     PASS
grid, macros
bench          PASS     ten runs; 140 cycles per event, latency 390
equiv, rtl     PASS     124 of 84,718 compare points rest on 20,000
                        random cycles
crossings      PASS     reset, two synchronizers, held data
coverage       PASS     lines and branches above 90%
lvs            PASS     GDS metal traced to every pin
electrical     PASS     13 of 13 items
parasitics,    PASS     36 of 36 slack items at SS, TT and FF in both
slack,                  modes
corners
gatesim        PASS     20 of 20 runs on both netlists
power          PASS     214 mW on the workload, an estimate
drc            PASS     100 of 500 windows; markers only in rules that
                        stock blocks also break
routing        PASS     no marker, open or short
mutants        PASS     26 of 30, and 18 of 20 in control logic
clocks, sdc,   PASS     built trees, port skew, limits, every endpoint
constrained,            constrained, every exception matched and reasoned
exceptions
goals          PASS     140 cycles per event, latency 390
ir             FAIL     VDD 5.82%, VSS 3.57%, against 3%
record         ERROR    ``runs/signoff.csv`` had no row yet
=============  =======  ==================================================

The run ended after 74 minutes with::

    SIGNOFF FAIL gambrel_jf (not signed off): 27 passed; failed: ir, record;
    not applicable: frozen, antenna, rebuilt, levels, faults

and these main figures::

    setup_slack_ns=0.015505 hold_slack_ns=0.008201 power_mw=213.52
    die_area_um2=47976 core_area_um2=47760 cell_area_um2=19316
    synth_cells=1.0528e+05 wire_length_um=8.6697e+05

The drop check reported::

    fail drop/VDD: 5.8213 % (at most 3), 40.7 mV at
    u_raw_store.lane_group[2].even_rows.macro (239.458, 179.616)
    fail drop/VSS: 3.5737 % (at most 3), 25 mV at
    u_line_buffer.lane_group[3].delayed_rows.macro (213.97, 16.848)

Diagnosis
---------

The workload draws 214 mW at TT, about three times the plan's 50 to 70 mW,
so the grid and bump pattern sized for the plan carry three times the
current. The worst points are SRAMs in the block's right-hand corners, which
are the farthest from the nearest bump of their rail, since the bumps stand
on a 40 um pitch per rail centred on the die. No fix was tried in this
session. The candidates are a finer bump pattern or wider M8 and M9 straps at
the corners, and less power (more clock gating, and the solver and sorter,
which hold 42% of the cells).

Record
------

The check ``record`` needs a row in ``runs/signoff.csv``, which only a run
with ``--record`` writes. A run of the lock, size, placement, bench and goals
checks with ``--record`` on the same layout wrote it afterwards, so the file
holds only those checks' figures. The slack, power and drop figures of this
run are not in it.
