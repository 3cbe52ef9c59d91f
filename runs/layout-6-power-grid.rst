Layout 6: a power grid for the register files' current
======================================================

Cause
-----

Sign-off 2 failed the static drop limit of 3% with VDD at 5.82% and VSS at
3.57%. The flow of commit d687c27 rebuilt the same layout at 14:12 (the
netlist and ``check_flow`` figures were identical to the 11:57 run), and a
power and drop run of the sign-off command on it
(``--only power,ir``) gave the same figures and its power table.

============================  ==========
Part of the workload's power  mW
============================  ==========
Register files (18)           156.5
Flops                         32.5
Clock buffers                 13.2
Other logic                   11.3
Total at TT                   213.5
============================  ==========

The register files' Liberty charges 1.3 pJ on each edge of each of their two
clock pins, about 7.7 mW a file at 1.403 GHz, and the drop analysis adds the
specification's 1.0 mW on top. The logic alone draws 57 mW, within the plan's
50 to 70 mW. The drop map peaked at the files, 17 to 40 mV, and stayed under
10 mV over the logic. Each file draws about 12 mA into a block of 8.4 x
33.6 um. The SRAM grid took it up on M5 to the core's M6, and M6 carried it
sideways for up to 10 um to the nearest M7 strap, which repeated every
21.6 um.

Trials
------

Before the flow was changed, the grid was rebuilt on the routed 14:12
database in trial runs of OpenROAD's drop analysis, with the sign-off run's
power for each instance and its feed points. The trial on the unchanged grid
gave the sign-off figures exactly. The trial script was scratch work and is
not in the repository, so these figures are estimates that only chose the
change. The deciding figures are the sign-off command's below.

=================================================  ========  ========
Grid                                               VDD (%)   VSS (%)
=================================================  ========  ========
As built                                           5.82      3.57
M7 over each file every 4.18 um                    3.40      2.77
M7 over each file every 2.09 um                    3.08      2.61
Same, core M5 every 5.4 um                         3.11      2.48
Same, core M6 0.576 um wide                        2.88      2.39
Same, M5 0.216 um wide                             2.77      2.36
Same, M5 0.216 um and core M7 every 10.8 um        2.73      2.25
=================================================  ========  ========

Two other trials were not taken. A bump on every site of the 20 um grid,
VDD and VSS alternating, gave 4.80% and 3.04% on the old grid. That would
change the chip's bump plan, which is not the block's to choose. Scaling the
files' Liberty power to 46%, which is about what clock gates on their idle
ports would leave, gave 2.55% and 1.61% on the chosen grid and 3.39% and
2.49% on the old one. That needs an RTL change and a new clock tree for the
files, and the grid change alone passes.

Fix
---

``flow/power_grid.tcl`` now gives the SRAM grid M7 straps of 0.544 um every
2.09 um over each file, joined down to M6 and up to M8. The core's M5 straps
are 0.216 um wide (``flow/settings.tcl``) and its M7 repeats every 10.8 um.
The floorplan keeps the notch's pins 0.34 um from the wider straps' edges.
M8, M9 and the bumps are unchanged, so the feed points in
``signoff/power_sources.toml`` are the same.

Result
------

The flow of commit 18b962c rebuilt the layout at 15:43 from the same netlist
(byte-identical synthesis).

=========================  ==============  ==============
Figure                     14:12 layout    15:43 layout
=========================  ==============  ==============
VDD drop                   5.82%, 40.7 mV  2.72%, 19.0 mV
VSS drop                   3.57%, 25.0 mV  2.16%, 15.1 mV
Workload power             213.5 mW        213.1 mW
Setup, ``check_flow``      +9.83 ps        +10.18 ps
Hold, ``check_flow``       +7.97 ps        +7.05 ps
Router violations          0               0
Routed cells               118,686         119,612
Utilization                57.1%           56.9%
=========================  ==============  ==============

The drop check of the 15:43 layout reported::

    drop/VDD 2.721 % (at most 3), 19 mV at
    u_raw_store_lane_group_2_even_rows_macro_clock_buffer (233.766, 194.4)
    drop/VSS 2.1573 % (at most 3), 15.1 mV at clkbuf_leaf_200_core_clk
    (17.766, 77.49)

The worst VDD point has moved from the file in the top-right corner to the
channel beside it, the part of the block farthest from a VDD bump. The
margin is 0.28% of the supply. Clock gates on the files' idle ports would
widen it and would take about 75 mW off the block, and are the first change
to make if the drop grows.

Checks on the 15:43 layout
--------------------------

``check_flow``, ``check_floorplan -scan``, the SLVT share (16.7%), the scan
shift simulation of all 40 chains and the equivalence check of the finished
netlist against the RTL (exit 0) passed. ``check_floorplan`` first failed its
chain trace on chain 14 while the scan shift simulation passed. Its search
for the next flop stopped after 32 nets, fewer than one flop's functional
fan-out, and now visits up to 1024 (commit 41cbcc8).
