Sign-off 3: the 15:43 layout
============================

Run
---

``signoff run signoff/gambrel_jf.toml -D layout=build/snap/grid1 -j 6
--record`` started at 16:19 on a kept copy of the 15:43 layout. That layout
was made by the flow of commit 18b962c (the power grid of the record
"Layout 6") from a netlist byte-identical to the one of sign-off 2, on the
RTL of commit b552d90, which adds the 18-lane build and leaves the 36-lane
logic unchanged. The signoff/pending list was empty and removed.

Before it, the flow's own checks passed on the same layout: ``check_flow``
(setup +10.18 ps, hold +7.05 ps, no router violations),
``check_floorplan -scan`` (27,317 flops on 40 chains, utilization 56.9%), the
SLVT share of 16.7%, the scan shift simulation of all 40 chains and the
equivalence check of the finished netlist against the RTL (exit 0).

The run ended after 72 minutes with::

    SIGNOFF PASS gambrel_jf: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

and these main figures, which it wrote to ``runs/signoff.csv``::

    bench_cycles_per_event=140 bench_latency_cycles=390 synth_cells=1.0528e+05
    die_area_um2=47976 core_area_um2=47760 cell_area_um2=19240
    wire_length_um=8.7588e+05 power_mw=213.13 period_ns=0.7127
    setup_slack_ns=0.016678 hold_slack_ns=0.00745 timed_endpoints=1.1232e+05
    exceptions=26 excepted_endpoints=360 max_delays_ns=17.138

Results
-------

=============  ============================================================
Check          Finding
=============  ============================================================
slack          36 of 36 items; setup +16.7 ps at SS (``u_flow_solver``
               weight to product), hold +7.5 ps at FF on a scan path
ir             VDD 2.72% (19.0 mV), VSS 2.16% (15.1 mV), against 3%
power          213.1 mW on the workload at TT, 156.5 mW of it in the SRAMs
clocks         port skew at most 14.2 ps against 35.6 ps, clock slew at most
               26.8 ps against 60 ps
mutants        26 of 30 (one more proved equal), 19 of 20 in control logic
coverage       lines 897 of 898, branches 393 of 394
equiv, rtl     every output, register, clock, reset and SRAM input equal
gatesim        20 of 20 runs on both netlists
routing, drc,  no router marker, open or short; the deck on 100 of 500
lvs            windows found markers only in the 13 rules that stock blocks
               also break
goals          140 cycles per event, latency 390
record         not compared, since this run wrote the file
=============  ============================================================

Not judged
----------

``record`` is not applicable in a run that writes ``runs/signoff.csv``. The
next whole run without ``--record`` compares its figures with this file.
``frozen``, ``rebuilt``, ``levels`` and ``faults`` have nothing listed, and
the kit has no antenna rules. The DRC deck ran on 100 of the die's 500
windows, as the command draws them. Every figure that rests on the SRAMs'
typical-only timing and power views is an estimate, and the drop margin of
0.28% rests on their Liberty power.

Rebuild from a clean clone
--------------------------

``make signoff SIGNOFF_JOBS=4`` ran in a fresh clone of commit b09483a from
17:45, with an empty build folder: synthesis, the whole flow, the flow's own
checks, the hand-off views and then the whole sign-off run. It ended at 19:35
with::

    SIGNOFF PASS gambrel_jf: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

Its figures equal those above, and its ``record`` check passed 17 of 17
items against ``runs/signoff.csv``, so the signed-off layout rebuilds from
the committed files.
