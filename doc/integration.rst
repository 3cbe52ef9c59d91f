Integration notes
=================

Gambrel-JF is delivered as one flat hard block for the chip's top level. It
is an L-shaped ASAP7 block with two clocks, a tower bus that enters on the
edges of its notch, the jets on its right edge and the register port, clocks,
resets and scan on its top edge. This page gives what you need to place it,
power it, clock it and time it. The ports and registers are in the interface
document, and the function is in the specification.

The figures come from the layout of release 1.1, the layout of 18:32 that
``make signoff`` built in a clean clone for sign-off 8 (record "Release
1.1"), and from the hand-off views that ``make handoff`` wrote from it.
Release 1.1 keeps release 1.0's outline, pins, ports and constraints, and
gates each SRAM clock pin inside the block, which changes the power, the
drop and the clock insertion delay given here. The tables marked as generated are written by ``make
integration-tables`` (``scripts/integration_tables.py``) from the finished
DEF, the scan chain file and the clock reports.

Outline and placement
---------------------

The block is an L. Its bounding box has an aspect ratio of 1.242, and a
notch at the lower-left corner is left for the link receiver macro. The
outline is fixed. The block draws no cell, wire or strap inside the notch,
and the abstract's obstructions cover the L alone, so your own cells and
wires can use the notch.

.. generated-begin outline, written by make integration-tables

==================  =================================
Figure              Value
==================  =================================
Bounding box        244.080 x 196.560 um
Notch, lower left   73.440 x 69.120 um
Notch inner corner  (73.440, 69.120) um
Area of the L       42,900.2 um2
Layout              finished DEF, sha256 432d09f82b01
==================  =================================

.. generated-end outline

Place the block in R0. Its pins assume that the receiver sits in the notch,
the output framer lies to the right and the configuration and test logic lies
above. Coordinates in this page are in um from the lower-left corner of the
bounding box.

Tower bus
---------

The receiver drives the tower bus across the notch's two inner edges in lane
order. Lanes 0 to 17 run along the notch's top edge on M3 and lanes 18 to 35
run down its right edge on M4. The ten bits of a lane stay together, and
lane ``l`` is ``tower_et[10l+9:10l]``. ``tower_start`` and ``tower_valid``
sit at the inner corner, as the pin table below gives.

.. generated-begin tower, written by make integration-tables

===========  =====  ========  ===============================  ===============================  ================  =================================  ========================
Edge         Layer  Lanes     First pin                        Last pin                         Least pitch (um)  Wider steps, um (count)            Order
===========  =====  ========  ===============================  ===============================  ================  =================================  ========================
notch top    M3     0 to 17   ``tower_et[0]`` at x = 1.161     ``tower_et[179]`` at x = 71.937  0.324             0.360 (27), 1.224 (10), 1.260 (3)  bit index rising with x
notch right  M4     18 to 35  ``tower_et[180]`` at y = 67.548  ``tower_et[359]`` at y = 1.164   0.336             0.384 (130)                        bit index falling with y
===========  =====  ========  ===============================  ===============================  ================  =================================  ========================

.. generated-end tower

The lanes stand as follows. Positions are the pin centres along the edge.

.. generated-begin lanes, written by make integration-tables

====  =====================  ===========  =====  =============  =============
Lane  Pins                   Edge         Layer  Bit 0 at (um)  Bit 9 at (um)
====  =====================  ===========  =====  =============  =============
0     ``tower_et[9:0]``      notch top    M3     x = 1.161      x = 5.049
1     ``tower_et[19:10]``    notch top    M3     x = 5.373      x = 9.225
2     ``tower_et[29:20]``    notch top    M3     x = 9.549      x = 12.537
3     ``tower_et[39:30]``    notch top    M3     x = 12.861     x = 16.749
4     ``tower_et[49:40]``    notch top    M3     x = 17.073     x = 20.925
5     ``tower_et[59:50]``    notch top    M3     x = 21.249     x = 25.137
6     ``tower_et[69:60]``    notch top    M3     x = 25.461     x = 28.449
7     ``tower_et[79:70]``    notch top    M3     x = 28.773     x = 32.625
8     ``tower_et[89:80]``    notch top    M3     x = 32.949     x = 36.837
9     ``tower_et[99:90]``    notch top    M3     x = 37.161     x = 40.113
10    ``tower_et[109:100]``  notch top    M3     x = 41.373     x = 44.325
11    ``tower_et[119:110]``  notch top    M3     x = 44.649     x = 48.537
12    ``tower_et[129:120]``  notch top    M3     x = 48.861     x = 52.713
13    ``tower_et[139:130]``  notch top    M3     x = 53.073     x = 56.025
14    ``tower_et[149:140]``  notch top    M3     x = 56.349     x = 60.237
15    ``tower_et[159:150]``  notch top    M3     x = 60.561     x = 64.413
16    ``tower_et[169:160]``  notch top    M3     x = 64.773     x = 68.625
17    ``tower_et[179:170]``  notch top    M3     x = 68.949     x = 71.937
18    ``tower_et[189:180]``  notch right  M4     y = 67.548     y = 64.236
19    ``tower_et[199:190]``  notch right  M4     y = 63.852     y = 60.540
20    ``tower_et[209:200]``  notch right  M4     y = 60.156     y = 56.796
21    ``tower_et[219:210]``  notch right  M4     y = 56.460     y = 53.100
22    ``tower_et[229:220]``  notch right  M4     y = 52.716     y = 49.404
23    ``tower_et[239:230]``  notch right  M4     y = 49.020     y = 45.708
24    ``tower_et[249:240]``  notch right  M4     y = 45.324     y = 41.964
25    ``tower_et[259:250]``  notch right  M4     y = 41.628     y = 38.268
26    ``tower_et[269:260]``  notch right  M4     y = 37.884     y = 34.572
27    ``tower_et[279:270]``  notch right  M4     y = 34.188     y = 30.828
28    ``tower_et[289:280]``  notch right  M4     y = 30.492     y = 27.132
29    ``tower_et[299:290]``  notch right  M4     y = 26.796     y = 23.436
30    ``tower_et[309:300]``  notch right  M4     y = 23.052     y = 19.740
31    ``tower_et[319:310]``  notch right  M4     y = 19.356     y = 15.996
32    ``tower_et[329:320]``  notch right  M4     y = 15.660     y = 12.300
33    ``tower_et[339:330]``  notch right  M4     y = 11.916     y = 8.604
34    ``tower_et[349:340]``  notch right  M4     y = 8.220      y = 4.908
35    ``tower_et[359:350]``  notch right  M4     y = 4.524      y = 1.164
====  =====================  ===========  =====  =============  =============

.. generated-end lanes

The pins on the notch's edges stand on the outline, on M3 along the top edge
and on M4 along the right edge, so your router reaches each of them from
the notch. ``make chip-route`` routed every port of the abstract from outside
the block with no marker (record "Layout 7"). Keep the block on your track
grid, because its pins lie on tracks of the block's own grid.

Pins
----

Every other signal pin is on the top or the right edge of the bounding box.

.. generated-begin pins, written by make integration-tables

==================================================================  =====  ===========  =====  ======================
Pins                                                                Count  Edge         Layer  Span (um)
==================================================================  =====  ===========  =====  ======================
``tower_valid``                                                     1      notch right  M4     y = 67.932
``tower_start``                                                     1      notch top    M3     x = 72.261
``jet_start``, ``jet_valid``                                        2      right        M4     y = 142.860 to 143.148
``jet_data[103:0]``                                                 104    right        M4     y = 62.892 to 142.380
``core_clk``                                                        1      top          M3     x = 118.305
``cfg_clk``                                                         1      top          M3     x = 46.809
``core_rst_n``                                                      1      top          M3     x = 109.305
``cfg_rst_n``                                                       1      top          M3     x = 45.945
``cfg_addr[7:0]``, ``cfg_req``, ``cfg_wdata[31:0]``, ``cfg_write``  42     top          M3     x = 1.305 to 50.697
``cfg_ack``, ``cfg_rdata[31:0]``                                    33     top          M3     x = 39.393 to 49.257
``scan_en``                                                         1      top          M3     x = 110.169
``scan_in[39:0]``                                                   40     top          M3     x = 1.017 to 201.753
``scan_out[39:0]``                                                  40     top          M3     x = 115.425 to 171.513
==================================================================  =====  ===========  =====  ======================

.. generated-end pins

Clocks
------

``core_clk`` runs at 1.403 GHz (712.7 ps) and ``cfg_clk`` at 100 MHz,
asynchronous to each other. In scan shift both run at 200 MHz (5 ns). Every
SRAM runs both ports on ``core_clk``. From release 1.1 each SRAM clock pin is
driven by a clock gate of its own, open on the cycles on which that port
reads or writes and on every cycle while ``scan_en`` is high.

The table gives the insertion delay from each clock pin to the block's
registers at each corner, on the extracted wires of the hand-off SPEF. A
register's delay is the middle of its early and late arrival, so the 5%
derates cancel. Skew is the spread between the earliest and the latest
register. Clock gates pass the clock on and are not counted. The SRAMs'
clock pins are listed apart, because the port budgets do not count from them.

.. generated-begin clocks, written by make integration-tables

============  ======  =========  ========  =========  ========  =========  =====================  ====================
Clock         Corner  Registers  Min (ps)  Mean (ps)  Max (ps)  Skew (ps)  Early, late mean (ps)  SRAM clock pins (ps)
============  ======  =========  ========  =========  ========  =========  =====================  ====================
``core_clk``  SS      27258      278.8     291.3      322.2     43.4       269.8, 312.8           258.8 to 325.4
``core_clk``  TT      27258      206.7     216.4      242.2     35.5       200.8, 231.9           190.8 to 238.4
``core_clk``  FF      27258      164.3     174.1      198.3     33.9       161.9, 186.3           152.1 to 188.9
``cfg_clk``   SS      59         54.0      54.4       54.7      0.6        49.7, 59.1             none
``cfg_clk``   TT      59         39.6      40.0       40.2      0.6        36.7, 43.3             none
``cfg_clk``   FF      59         31.9      32.2       32.4      0.6        29.7, 34.7             none
============  ======  =========  ========  =========  ========  =========  =====================  ====================

.. generated-end clocks

Release 1.1's registers see ``core_clk`` later than release 1.0's: the
mean insertion delay is 291.3 ps at SS, 216.4 ps at TT and 174.1 ps at FF,
against 267.5, 200.1 and 162.7 ps. Take the new figures, and the hand-off
models of release 1.1, which carry them.

Balance your clock tree to the mean, so that the chip's registers that talk
to the block see each clock as late as the block's own registers do. The port
budgets below count from that mean. ``make clock-report`` writes these
figures into ``build/handoff/clock_SS.tsv``, ``clock_TT.tsv`` and
``clock_FF.tsv`` (``scripts/clock_report.tcl``, one corner per session).

Port budgets and timing models
------------------------------

Each interface has a budget outside the block, counted from the mean clock
arrival at the block's registers. The block closes timing with these budgets
at every corner.

====================  ===============  =====================================
Interface             Budget outside   Arcs of the block's Liberty
====================  ===============  =====================================
``tower_*``           285 ps in        ``setup_rising`` and ``hold_rising``
                                       to ``core_clk``
``jet_*``             355 ps out       ``rising_edge`` from ``core_clk``
``cfg_*``             4.5 ns each way  ``setup_rising`` and ``hold_rising``
                                       to ``cfg_clk``, ``rising_edge`` from
                                       ``cfg_clk``
``scan_*``            40% of the       as for the clock of the chain
                      period each way
``core_rst_n``,       one period of    ``setup_rising`` only, the hold is cut
``cfg_rst_n``         its clock
``core_clk``,                          ``min_clock_tree_path``,
``cfg_clk``                            ``max_clock_tree_path``,
                                       ``minimum_period``,
                                       ``min_pulse_width``
====================  ===============  =====================================

Inputs are timed with a ``BUFx4_ASAP7_75t_R`` driver and outputs with a 4 fF
load. ``cfg_wdata[31:10]`` are read by nothing, because no register field is
wider than 10 bits.

The Liberty arcs are referred to the block's clock pin, so they hold the
insertion delay. A setup arc of a tower input is about -20 ps at SS, for
example, because the capturing register sees the clock about 260 ps after the
pin. To use a budget, time the block with propagated clocks, and give the
chip's side of each interface a clock whose latency is the block's mean
insertion delay at that corner, with the early mean as its minimum and the
late mean as its maximum (see the clock table). Then set the budget against
that clock. ``tests/handoff/top.sdc`` sets the same budgets for a top with one
instance of the block. With ideal clocks, the timer takes the model's clock
tree delay off every capture edge at the block, and every port slack moves by
about 230 ps at SS.

Each corner's model is written in a session of its own, without a driving
cell on the ports, so apply your own drivers. The models carry the block's
delays as they are, without derates, and the chip derates them as it derates
any cell:

- Give the block's instance the chip's delay derates, ``set_timing_derate
  -cell_delay`` and ``-net_delay`` with 0.95 early and 1.05 late, as
  ``tests/handoff/top.sdc`` does for the whole top. The ``rising_edge`` arcs
  of the outputs then read as the flat analysis of the block reads its
  paths.
- Do not derate the timing checks (``-cell_check``) of the block. The setup
  and hold arcs of the inputs already hold the block's 5% derates and the 10%
  derate on the SRAMs.

With these derates the one-instance top gives every port group within 0.8 ps
of the flat analysis at SS, TT and FF (run record "Hand-off views", section
"Read-back on the layout of release 1.1"). Without them, on release 1.0's
layout, the jet outputs read up to 22.7 ps and the register outputs up to
12.1 ps better than the netlist, at SS, for setup and for hold alike (same
record, section "One-instance top"); that run was not repeated on release
1.1. The model leaves out the path exceptions inside the
block that end on a register, which touch no port arc.

The SDCs time the outputs against one register's clock pin
(``-reference_pin``). OpenSTA, which sign-off uses, takes that pin's late
arrival for the setup of an output and its early arrival for the hold. The
flat output slacks of the SDCs are therefore optimistic against a chip-side
clock at the mean with the same derates, by 44.3 ps for setup and 43.9 ps
for hold on the jet outputs at SS, and by 9.8 and 9.2 ps on the register
outputs. The run record "Hand-off views", section "Read-back on the layout
of release 1.1", gives these figures for every corner.
Judge the outputs on the models with your own clock.

Resets
------

Each reset is asynchronous at its port, sampled by a two-flop synchronizer in
its own domain and used synchronously, because the kit's scan flops have no
asynchronous reset. Hold each reset low for at least three cycles of its own
clock. It takes effect from the third rising edge of that clock after the
port falls.

===============  ==========================================================
Reset alone      Outcome
===============  ==========================================================
``core_rst_n``   Every event in flight is discarded and sends no jet, and a
                 set of jet words that is leaving is cut, so discard a set
                 of fewer than three words. ``jet_valid`` is held low, the
                 registers return to their reset values, the counters clear
                 and the last accepted start is forgotten. Rows during the
                 reset are ignored. A start sampled on the third rising edge
                 of ``core_clk`` after ``core_rst_n`` rises, or later, is
                 accepted. A request that arrives during the reset is
                 acknowledged after it, and an acknowledge that was already
                 high stays high with its read data until ``cfg_req`` falls.
``cfg_rst_n``    Only the register port's bridge is reset. ``cfg_ack`` goes
                 low and the core's registers keep their values. The bridge
                 starts no new request until it sees the core's acknowledge
                 low. A write cut by the reset may or may not have taken
                 effect.
===============  ==========================================================

Do not begin a core reset within three cycles before a set of jet words, or
the set may be cut.

Scan
----

Every flop is a scan flop. The chains are stitched by placement, and
``build/place/scan_chains.txt`` gives each chain's clock, ports, length and
inversion. The kit's scan flop has only an inverted output, so a chain
inverts at every stage, and the file's last column gives whether the chain
as a whole inverts. Chains 0 to 38 shift on ``core_clk`` and chain 39 on
``cfg_clk``.

.. generated-begin chains, written by make integration-tables

========  ============  =============  =================================
Chains    Clock         Flops in each  Ports
========  ============  =============  =================================
0 to 11   ``core_clk``  699            ``scan_in[n]``, ``scan_out[n]``
12        ``core_clk``  698            ``scan_in[12]``, ``scan_out[12]``
13 to 24  ``core_clk``  699            ``scan_in[n]``, ``scan_out[n]``
25        ``core_clk``  698            ``scan_in[25]``, ``scan_out[25]``
26 to 37  ``core_clk``  699            ``scan_in[n]``, ``scan_out[n]``
38        ``core_clk``  698            ``scan_in[38]``, ``scan_out[38]``
39        ``cfg_clk``   59             ``scan_in[39]``, ``scan_out[39]``
========  ============  =============  =================================

.. generated-end chains

To shift, hold ``scan_en`` high and run both clocks at 200 MHz. Hold
``scan_en`` low in functional operation. It is also the test enable of every
clock gate, so every gated flop shifts. The shift mode's SDC times the
chains, with each scan port given 40% of the period outside the block.

Power
-----

The block's supplies are ``VDD`` and ``VSS``. Signals route on M1 to M7. The
grid has M1 and M2 rails along the rows and straps on M5, M6 and M7, and the
block draws the M8 and M9 mesh over the whole L. The supply pins are the M9
straps, on which the chip's bumps land.

====================  ====================================================
Item                  Value
====================  ====================================================
M8 and M9 mesh        1.6 um straps, a VDD and VSS pair every 8.0 um
Bumps                 each rail every 40 um in x and y, the other rail
                      offset by 20 um both ways, on a 20 um grid centred
                      on the die
Pads                  16 um, two M9 straps of the pad's rail under each
Bumps over the block  26 per rail, none over the notch
Feed points           4 um apart along every M9 strap of the rail under
                      a pad, 208 per rail
Static drop           VDD 1.60% (11.2 mV), VSS 1.39% (9.75 mV) of 0.70 V,
                      at 132.5 mW, TT, the workload (sign-off 8)
Limit                 3% of the supply per rail
====================  ====================================================

The drop was analysed with ideal supplies at the feed points, which
``signoff/power_sources.toml`` lists, and with 1.0 mW added for each SRAM.
Your package and bumps add their own drop to the block's, so budget that at
the top. A bump pattern sparser than the one above raises the block's drop.

Views
-----

``make handoff`` writes the views into ``build/handoff/``, and
``make handoff-check`` reads each of them back as you would load it.

==============================  ============================================
File                            Contents
==============================  ============================================
``gambrel_jf.gds``              layout
``gambrel_jf.lef``              abstract, with obstructions over the L
``gambrel_jf.v``                netlist with scan, without fillers and taps
``gambrel_jf_power.v``          netlist with scan and supplies, every
                                instance
``gambrel_jf.spef``             parasitics, one file for every corner
``gambrel_jf_func.sdc``         functional mode constraints
``gambrel_jf_shift.sdc``        scan shift constraints
``gambrel_jf_SS.lib``,          timing models at SS (0.63 V, 100 C), TT and
``_TT.lib``, ``_FF.lib``        FF
==============================  ============================================

In OpenSTA, a clock gate whose enable or test enable is held at 1 passes no
rising edge. With the kit's sequential Liberty as shipped, the shift mode
(``scan_en`` held at 1) therefore leaves 22,498 gated registers untimed.
Time with a copy of those libraries without the ``when`` condition on each
clock gate's ``CLK`` to ``GCLK`` arc, as sign-off and ``make handoff-check``
do.

The SDCs stand alone and source no file. Their port delays refer to one
register's clock pin (``-reference_pin``), the register nearest the mean
arrival at SS, so they load with the netlist only. With the models, set
the budgets against a chip-side clock at the mean, as the section "Port
budgets and timing models" describes.

The SRAMs have only a typical timing and power view in the kit. Every figure
that rests on them is an estimate: the setup and hold slack of paths through
them, the clock arrival at their pins, the block's power (75.7 of the
132.5 mW) and the static drop. The hand-off SPEF is extracted by the same extractor
and rules as sign-off, from the same DEF.
