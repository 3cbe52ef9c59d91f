Integration notes
=================

Gambrel-JF is delivered as one flat hard block for the chip's top level. It
is an L-shaped ASAP7 block with two clocks, a tower bus that enters on the
edges of its notch, the jets on its right edge and the register port, clocks,
resets and scan on its top edge. This page gives what you need to place it,
power it, clock it and time it. The ports and registers are in the interface
document, and the function is in the specification.

The figures come from the layout of release 1.5 that ``make layout`` built
at 23:56 on 23 December 2026 (DEF sha256 7b152940a6e3, record "Release
1.5"), and from the hand-off views that ``make handoff`` wrote from it.
Release 1.5 is laid out anew from RTL that carries ``jet_enable`` and the
register port's reset handling, and keeps release 1.3's outline, pins,
ports, constraints, clock gating, decap and spare cells, so the clock
insertion delays, the scan chains and the timing models given here are its
own. The tables marked as generated are written by ``make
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
Layout              finished DEF, sha256 7b152940a6e3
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
``core_clk``  SS      27311      268.6     280.2      288.6     20.0       259.3, 301.0           256.2 to 284.9
``core_clk``  TT      27311      201.6     210.0      219.3     17.7       194.8, 225.2           189.5 to 213.4
``core_clk``  FF      27311      163.1     170.5      180.8     17.6       158.4, 182.6           152.4 to 173.2
``cfg_clk``   SS      60         55.5      55.8       56.3      0.8        50.9, 60.7             none
``cfg_clk``   TT      60         40.6      40.9       41.5      0.9        37.5, 44.3             none
``cfg_clk``   FF      60         32.5      32.9       33.6      1.1        30.3, 35.5             none
============  ======  =========  ========  =========  ========  =========  =====================  ====================

.. generated-end clocks

Release 1.5's registers see ``core_clk`` later than release 1.3's, and
closer together: the mean insertion delay is 280.2 ps at SS, 210.0 ps at TT
and 170.5 ps at FF, against 264.0, 202.0 and 166.9 ps, and the skew is
20.0 ps at SS against 31.2 ps. Take the new figures, and the hand-off models
of release 1.5 in ``handoff/``, which carry them.

Each SRAM clock pin is placed against the registers that launch into its
port (address, data and enable), not against the mean, because the earliest
of them sets the port's hold. The table gives the offset of the 36 SRAM
clock pins from their earliest launching register on the hand-off SPEF
(``make file-clock-arrival``). No pin arrives more than 10 ps after it at
any corner, so the SRAMs' inputs keep their hold without help from the chip.

======  ======================  ======================  ================
Corner  Earliest pin (ps)       Latest pin (ps)         Band (ps)
======  ======================  ======================  ================
SS      -24.5                   +5.7                    -55 to +10
FF      -17.6                   +1.0                    -35 to +10
======  ======================  ======================  ================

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

With these derates the one-instance top gives every port group within 0.67 ps
of the flat analysis at SS, TT and FF on release 1.5's layout (``make
handoff-check``, run record "Release 1.5"). Without them, on release 1.0's
layout, the jet outputs read up to 22.7 ps and the register outputs up to
12.1 ps better than the netlist, at SS, for setup and for hold alike (run
record "Hand-off views", section "One-instance top"); that run was not
repeated on later releases. The model leaves out the path exceptions inside the
block that end on a register, which touch no port arc.

Each corner has its own SDCs, because each port budget counts from the
register nearest the mean clock arrival at that corner, and that register
differs between corners. Time each corner with its own SDC. The SDCs time the
outputs against that register's clock pin (``-reference_pin``). OpenSTA, which sign-off uses, takes that pin's late
arrival for the setup of an output and its early arrival for the hold. The
flat output slacks of the SDCs are therefore optimistic against a chip-side
clock at the mean with the same derates, by 43.2 ps for setup and 42.7 ps
for hold on the jet outputs at SS, and by 10.2 and 9.7 ps on the register
outputs, on release 1.5's layout. At TT they are 32.0, 31.3, 7.2 and 6.6 ps,
and at FF 24.2, 23.8, 5.5 and 5.1 ps.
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
                 effect. A request raised during the reset is served after
                 it if ``cfg_req`` is still high, and never performed if
                 ``cfg_req`` has fallen. A request acknowledged before the reset and still held
                 high is not performed again. Hold both resets low from
                 power-up. The core takes no access until this reset has
                 acted and been released, so the two resets may then be
                 released in either order. Hold ``cfg_req`` low on at least
                 one ``cfg_clk`` edge of this reset at power-up.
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
0         ``core_clk``  701            ``scan_in[0]``, ``scan_out[0]``
1 to 2    ``core_clk``  700            ``scan_in[n]``, ``scan_out[n]``
3         ``core_clk``  701            ``scan_in[3]``, ``scan_out[3]``
4 to 6    ``core_clk``  700            ``scan_in[n]``, ``scan_out[n]``
7         ``core_clk``  701            ``scan_in[7]``, ``scan_out[7]``
8 to 9    ``core_clk``  700            ``scan_in[n]``, ``scan_out[n]``
10        ``core_clk``  701            ``scan_in[10]``, ``scan_out[10]``
11 to 13  ``core_clk``  700            ``scan_in[n]``, ``scan_out[n]``
14        ``core_clk``  701            ``scan_in[14]``, ``scan_out[14]``
15 to 16  ``core_clk``  700            ``scan_in[n]``, ``scan_out[n]``
17        ``core_clk``  701            ``scan_in[17]``, ``scan_out[17]``
18 to 20  ``core_clk``  700            ``scan_in[n]``, ``scan_out[n]``
21        ``core_clk``  701            ``scan_in[21]``, ``scan_out[21]``
22 to 23  ``core_clk``  700            ``scan_in[n]``, ``scan_out[n]``
24        ``core_clk``  701            ``scan_in[24]``, ``scan_out[24]``
25 to 27  ``core_clk``  700            ``scan_in[n]``, ``scan_out[n]``
28        ``core_clk``  701            ``scan_in[28]``, ``scan_out[28]``
29 to 30  ``core_clk``  700            ``scan_in[n]``, ``scan_out[n]``
31        ``core_clk``  701            ``scan_in[31]``, ``scan_out[31]``
32 to 34  ``core_clk``  700            ``scan_in[n]``, ``scan_out[n]``
35        ``core_clk``  701            ``scan_in[35]``, ``scan_out[35]``
36 to 38  ``core_clk``  700            ``scan_in[n]``, ``scan_out[n]``
39        ``cfg_clk``   60             ``scan_in[39]``, ``scan_out[39]``
========  ============  =============  =================================

.. generated-end chains

To shift, hold ``scan_en`` high and run both clocks at 200 MHz. Hold
``scan_en`` low in functional operation. It is also the test enable of every
clock gate, so every gated flop shifts. The shift mode's SDC times the
chains, with each scan port given 40% of the period outside the block.

Spare cells
-----------

The block holds 49 groups of spare cells for a metal-only change, on a
30 um grid over the standard-cell area. The grid's three points that fall on
SRAMs hold none, and a point over a channel or a tap takes the nearest free
place within 15 um. Each group stands in one row, its cells side by side in
this order:

.. list-table::
   :header-rows: 1

   * - Cell
     - Master
     - Connections
   * - ``nand2_0``, ``nand2_1``
     - ``NAND2xp5_ASAP7_75t_R``
     - inputs on the tie, output open
   * - ``nor2_0``, ``nor2_1``
     - ``NOR2xp33_ASAP7_75t_R``
     - inputs on the tie, output open
   * - ``tie``
     - ``TIELOx1_ASAP7_75t_R``
     - drives the group's net ``spare_gNN_low``
   * - ``inv_0``, ``inv_1``
     - ``INVx1_ASAP7_75t_R``
     - input on the tie, output open
   * - ``buf_0``
     - ``BUFx2_ASAP7_75t_R``
     - input on the tie, output open
   * - ``buf_1``
     - ``BUFx4_ASAP7_75t_R``
     - input on the tie, output open
   * - ``aoi22``
     - ``AOI22xp5_ASAP7_75t_R``
     - inputs on the tie, output open
   * - ``oai22``
     - ``OAI22xp5_ASAP7_75t_R``
     - inputs on the tie, output open
   * - ``xor2``
     - ``XOR2xp5_ASAP7_75t_R``
     - inputs on the tie, output open
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_R``
     - ``D`` on the tie, ``SE`` on ``scan_en``, ``SI`` and ``QN`` on its scan chain, ``CLK`` on the ``core_clk`` tree

An instance is named ``spare_gNN_CELL``, such as ``spare_g07_xor2``. The
gates and tie cells are dont_touch, so no repair resized, moved or removed
them. The spare flops are left free for the clock tree and stand on the 40
chains like every other flop, so the block stays full scan.

Release 1.5 uses no spare cell, so all 49 groups are whole.

To make a metal-only change, take the group nearest the logic that changes.
Disconnect the inputs of the gate that you use from ``spare_gNN_low`` and
connect them and its output to the nets of the change, then reroute only the
nets that you touched. A spare flop's clock stays on the tree and its scan
connections stay in place, so using it changes no clock wire and no chain.
Its ``QN`` already drives the next flop's scan input, which the new load
joins. Every spare cell is RVT, and the tie cells count as cells in the Vt
mix. The groups stand as follows, each at the left end of its row:

.. generated-begin spares, written by make integration-tables

=============  ===============  ==========  ===========  =====
Group          Left end x (um)  Row y (um)  Orientation  Cells
=============  ===============  ==========  ===========  =====
``spare_g00``  73.980           15.120      FS           13
``spare_g01``  102.978          15.120      FS           13
``spare_g02``  120.420          15.390      N            13
``spare_g03``  162.972          15.120      FS           13
``spare_g04``  192.996          15.120      FS           13
``spare_g05``  73.980           45.090      N            13
``spare_g06``  102.978          45.090      N            13
``spare_g07``  133.002          45.090      N            13
``spare_g08``  162.972          45.090      N            13
``spare_g09``  192.996          45.090      N            13
``spare_g10``  222.966          45.090      N            13
``spare_g11``  12.960           75.060      FS           13
``spare_g12``  42.984           75.060      FS           13
``spare_g13``  72.954           75.060      FS           13
``spare_g14``  102.978          75.060      FS           13
``spare_g15``  133.002          75.060      FS           13
``spare_g16``  162.972          75.060      FS           13
``spare_g17``  192.996          75.060      FS           13
``spare_g18``  222.966          75.060      FS           13
``spare_g19``  12.960           114.480     FS           13
``spare_g20``  42.984           105.030     N            13
``spare_g21``  72.954           105.030     N            13
``spare_g22``  102.978          105.030     N            13
``spare_g23``  133.002          105.030     N            13
``spare_g24``  162.972          105.030     N            13
``spare_g25``  192.996          105.030     N            13
``spare_g26``  222.966          105.030     N            13
``spare_g27``  12.960           135.000     FS           13
``spare_g28``  42.984           135.000     FS           13
``spare_g29``  72.954           135.000     FS           13
``spare_g30``  102.978          135.000     FS           13
``spare_g31``  133.002          135.000     FS           13
``spare_g32``  162.972          135.000     FS           13
``spare_g33``  192.996          135.000     FS           13
``spare_g34``  222.966          135.000     FS           13
``spare_g35``  12.960           165.240     FS           13
``spare_g36``  42.984           165.240     FS           13
``spare_g37``  72.954           161.460     FS           13
``spare_g38``  102.978          165.240     FS           13
``spare_g39``  133.002          161.730     N            13
``spare_g40``  162.972          165.240     FS           13
``spare_g41``  192.996          165.240     FS           13
``spare_g42``  222.966          161.460     FS           13
``spare_g43``  12.960           195.210     N            13
``spare_g44``  42.984           195.210     N            13
``spare_g45``  102.978          195.210     N            13
``spare_g46``  120.420          195.210     N            13
``spare_g47``  162.972          195.210     N            13
``spare_g48``  192.996          195.210     N            13
=============  ===============  ==========  ===========  =====

.. generated-end spares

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
Static drop           VDD 1.71% (12.0 mV), VSS 1.43% (10.0 mV) of 0.70 V,
                      at 133.3 mW, TT, the workload (sign-off 12)
Limit                 3% of the supply per rail
====================  ====================================================

The rows hold 91,088 decap cells, 91.3% of the row area that the standard
cells, taps and spares leave free and at least one in every 20 um tile with
rows. Their capacitance between ``VDD`` and ``VSS`` is about 175.3 pF at TT,
an estimate from the kit's pre-layout transistor netlists (``make
decap-capacitance``). The decap cells have no Liberty view, so the block's
power and drop figures leave them out.

The drop was analysed with ideal supplies at the feed points, which
``signoff/power_sources.toml`` lists, and with 1.0 mW added for each SRAM.
Your package and bumps add their own drop to the block's, so budget that at
the top. A bump pattern sparser than the one above raises the block's drop.

Views
-----

``make handoff`` writes the views into ``build/handoff/``, and
``make handoff-check`` reads each of them back as you would load it. The
abstract and the three timing models of the released layout are also
committed in ``handoff/``, each headed by the command that wrote it, and
sign-off checks them against the views rebuilt from the layout that it
judges.

==============================  ============================================
File                            Contents
==============================  ============================================
``gambrel_jf.gds``              layout
``gambrel_jf.lef``              abstract, with obstructions over the L
``gambrel_jf.v``                netlist with scan and spare cells, without
                                fillers, decap and taps
``gambrel_jf_power.v``          netlist with scan and supplies, every
                                instance
``gambrel_jf.spef``             parasitics, one file for every corner
``gambrel_jf_func_SS.sdc``,     functional mode constraints at SS, TT and
``_func_TT.sdc``,               FF
``_func_FF.sdc``
``gambrel_jf_shift_SS.sdc``,    scan shift constraints at SS, TT and FF
``_shift_TT.sdc``,
``_shift_FF.sdc``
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
133.3 mW, sign-off 12) and the static drop. The hand-off SPEF is extracted by the same extractor
and rules as sign-off, from the same DEF.
