Gambrel-JF specification
========================

Gambrel-JF finds jets in heavy-ion collisions for a Level-1 calorimeter
trigger. Each event is a map of 72 phi bins by 32 eta rings of 10-bit tower
ET with a 0.5 GeV LSB. The block fits the flow-modulated underlying event,
subtracts it, finds seeds, refits the background with the seeded regions
excluded, subtracts again and reports the 12 highest jets. It is the chip's
only processing core, implemented flat in ASAP7 with a 1.403 GHz core clock.
Four chips take events in turn, so each chip receives at most one event every
140 core cycles.

This document fixes every bit that verification compares. The C model in
``model/`` implements the function section exactly, and the testbench checks
the RTL against it.

Event map
---------

An event arrives as 64 half-ring rows on 64 consecutive core cycles. Row
``2k`` carries ring ``k``, phi bins 0 to 35, and row ``2k+1`` carries ring
``k``, phi bins 36 to 71. Lane ``l`` of ``tower_et`` (bits ``10l+9`` to
``10l``) holds bin ``l`` in even rows and bin ``l+36`` in odd rows.

In the formulas below, ``t(k,p)`` is the raw tower ET of ring ``k`` (0 to 31)
and phi bin ``p`` (0 to 71). Phi is circular, so ``p+1`` and ``p-1`` are taken
modulo 72. Eta is not circular.

Arithmetic rules
----------------

Every sum below is computed exactly in the width given, which is large enough
that no saturation can occur, and is saturated at most once at the end. Where
a result is rounded, the rounding is half up (add half an LSB, then take the
floor). Division truncates toward zero. ``floor(x / 2^n)`` of a signed value is
an arithmetic shift right by ``n``.

================================  ==========  ================================
Quantity                          Width       Format
================================  ==========  ================================
Tower ET ``t``, subtracted ``s``  10          unsigned integer
Column sum ``C(p)``               15          unsigned integer
Ring total ``R(k)``               17          unsigned integer
Ring count ``N(k)``               7           unsigned integer, 0 to 72
Event total ``E``                 22          unsigned integer
Trigonometric entry ``T_j(p)``    12          signed integer, scale 2047
Fourier sum ``Q_j``               35          signed integer
Coefficient ``a_j``               12          signed integer, scale 2048
Modulation ``m(p)``               10          unsigned, 9 fractional bits
Density ``rho(k)``                12          unsigned, 2 fractional bits
Jet ET                            14          unsigned integer, saturating
================================  ==========  ================================

Background fit
--------------

A background is computed from the raw map and an exclusion mask ``M(k,p)``
(1 excludes the tower). The fit uses ``M = 0`` everywhere, and the refit uses
the mask defined in `Exclusion mask`_.

.. code-block:: text

   C(p) = sum over k of t(k,p) * (1 - M(k,p))
   R(k) = sum over p of t(k,p) * (1 - M(k,p))
   N(k) = sum over p of (1 - M(k,p))
   E    = sum over p of C(p)

The trigonometric table holds four entries for every bin, with the bin centre
``theta(p) = 2 * pi * (p + 0.5) / 72``:

.. code-block:: text

   T_c2(p) = round(2047 * cos(2 * theta(p)))
   T_s2(p) = round(2047 * sin(2 * theta(p)))
   T_c3(p) = round(2047 * cos(3 * theta(p)))
   T_s3(p) = round(2047 * sin(3 * theta(p)))

Here ``round`` is to the nearest integer, halves away from zero, evaluated in
double precision. The table is a constant of the design.
``scripts/trig_table.tcl`` writes bins 0 to 17 into ``rtl/trig_table.v``, and
the model computes all 72 bins. The solver folds the other bins onto the first
18 by the symmetries of the two harmonics, which the rounded table keeps
exactly: ``T_c2`` and ``T_s2`` repeat every 36 bins and change sign every 18,
and ``T_c3`` and ``T_s3`` repeat every 24 bins and change sign every 12.

The Fourier sums and the coefficients are, for ``j`` in ``c2, s2, c3, s3``:

.. code-block:: text

   Q_j = sum over p of C(p) * T_j(p)
   a_j = Q_j / E          (truncated toward zero; 0 when E = 0)

Because ``|T_j| <= 2047``, ``|a_j| <= 2047`` always fits 12 signed bits.

The modulation factor of each bin, in units of 1/512, is

.. code-block:: text

   S(p) = a_c2 * T_c2(p) + a_s2 * T_s2(p) + a_c3 * T_c3(p) + a_s3 * T_s3(p)
   m(p) = clamp(512 + floor((S(p) + 2048) / 4096), 0, 1023)

This is ``1 + 2 * sum of (a_j / 2048) * (T_j / 2048)`` rounded half up to 9
fractional bits. When the event's ``flow_enable`` setting is 0, ``m(p) = 512``
for every bin.

The density of each ring, in units of 1/4, is

.. code-block:: text

   rho(k) = floor(4 * R(k) / N(k))        (0 when N(k) = 0)

Its largest value is 4092, so it fits 12 bits.

Subtraction
-----------

With a background ``(rho, m)``, the subtracted tower is

.. code-block:: text

   b(k,p) = floor((rho(k) * m(p) + 1024) / 2048)
   s(k,p) = max(0, t(k,p) - b(k,p))

The product ``rho * m`` is at most 4,186,116 (22 bits) and ``b`` at most 2044.

Seeds
-----

A tower is a seed of a subtracted map ``s`` at threshold ``h`` when
``s(k,p) > h`` and, for each of its eight neighbours ``(k+dk, p+dp)`` with
``k+dk`` inside 0 to 31:

* ``s(k,p) > s(k+dk, p+dp)`` when ``dk = -1``, or when ``dk = 0`` and
  ``dp = -1``;
* ``s(k,p) >= s(k+dk, p+dp)`` otherwise.

Neighbours beyond ring 0 or ring 31 do not exist and impose nothing. The
asymmetric comparison breaks every tie, so two adjacent towers are never both
seeds. On a plateau the tower with the lower ring wins, and within a ring the
tower at the lower phi wins, with bin 71 counting as lower than bin 0.

Exclusion mask
--------------

The exclusion mask is the 5x5 dilation of the pass-2 seeds, clipped at the
eta edges and wrapped in phi:

.. code-block:: text

   M(k,p) = mask_enable and (there is a pass-2 seed at (k', p') with
            |k - k'| <= 2 and circular distance (p, p') <= 2)

The circular distance is ``min(|p - p'|, 72 - |p - p'|)``. When the event's
``mask_enable`` setting is 0, the mask is empty and the refit equals the fit.

Passes
------

For each event:

1. The fit computes ``(rho1, m1)`` from the raw map with ``M = 0``.
2. Pass 2 subtracts ``(rho1, m1)`` to give ``s2``, finds the seeds of ``s2``
   at ``mask_threshold`` and dilates them into ``M``.
3. The refit computes ``(rho2, m2)`` from the raw map with that ``M``.
4. Pass 3 subtracts ``(rho2, m2)`` to give ``s3`` and finds the final seeds of
   ``s3`` at ``jet_threshold``.

Jets
----

The jet at a final seed ``(k,p)`` has

.. code-block:: text

   ET = min(16383, sum over dk in -2..2 with k+dk in 0..31,
                    sum over dp in -2..2 of s3(k+dk, p+dp))

The jets are ordered by ET, highest first. Equal ET is ordered by ring, lower
first, and then by phi, lower first. The first 12 are reported, and entries
beyond the number of seeds are zero. A jet word is 26 bits:

===========  ==========
Bits         Field
===========  ==========
25 to 12     ET
11 to 7      ring (eta)
6 to 0       phi bin
===========  ==========

A reported jet always has ET of at least 1, because its seed exceeds a
threshold of at least 0, so a zero word marks an empty entry.

An event sends its words only if ``jet_enable`` (``CONTROL`` bit 2) is 1 on
its sample edge, where the sequencer takes the send decision together with
the broken flag (``send_allowed``, and ``send_due`` in the 18-lane build).
The interface document gives that edge.

Clocks and resets
-----------------

================  ==============  =========  ===============================
Clock             func            shift      Domain
================  ==============  =========  ===============================
``core_clk``      712.7 ps        5 ns       datapath, registers, SRAMs
``cfg_clk``       10 ns           5 ns       register port bridge
================  ==============  =========  ===============================

The core clock is 35 times the bunch-crossing rate. The configuration clock
is asynchronous to it. Every SRAM runs both ports on the core clock, each
port's clock pin through a clock gate of its own from release 1.1. From
release 1.3 each gate hangs on the tree through a buffer of its own, placed
against the registers that launch into its file, with the aim and band that
the section "Scan and clock gating" gives. The 18-lane build, which is not
signed off, runs some of them on a pass clock, as its own section gives.

Each reset port is sampled by a two-flop synchronizer in its own domain, and
the synchronized reset is used synchronously, because the kit's scan flops
have no asynchronous reset. The outcome of each reset at the ports is given
in the interface document.

Two signals cross from the configuration domain to the core and one crosses
back, each through a two-flop synchronizer. The request crosses to the core,
and the address, direction and write data are held stable while it is high.
The acknowledge crosses back, and the read data are held stable while it is
high. The configuration reset port also enters a two-flop synchronizer of
the core's own. No other signal crosses between the domains.

The bridge's request, address, direction and data hold their power-up values
until the configuration reset acts on the third ``cfg_clk`` edge, and
``cfg_clk`` may not run yet when the core leaves its reset. The core
therefore takes an access only after its copy of ``cfg_rst_n`` has shown the
reset released and it has then seen the request low (``bridge_ready``). A
configuration reset clears that flag and a core reset leaves it, so a request
made during a core reset alone is served after it. The bridge's reset has
acted by the first ``cfg_clk`` edge after the port rises, and the request
stays low for at least two more edges, 20 ns, while the core's copies of the
port and of the request each lag by two or three core cycles. So the low
request that opens the port is the one that the reset left.

The bridge marks a request as answered when it raises ``cfg_ack`` and clears
the mark when it sees ``cfg_req`` low (``request_answered``). Its reset
leaves the mark, so a request that the master holds past its acknowledge
through a configuration reset is not started again, and a request cut by the
reset before its acknowledge is.

Scan and clock gating
---------------------

Every flop is a scan flop. There are 40 chains of at most 750 flops: chains 0
to 38 on ``core_clk`` and chain 39 on ``cfg_clk``. The count follows from the
first full synthesis, which gave 28,264 flops. The 31 core chains of the plan
would have held 910 flops each, so the core domain takes 39 chains. Chains
are stitched by placement, and no chain ends on the first stage of a
synchronizer. The integration notes give the length of every chain of the
signed-off layout.

The kit's scan flop has only an inverted output, so each chain inverts at
every stage. A chain of odd length returns the complement of the bits you
shift in, and a chain of even length returns them unchanged.

Register banks that load on fewer than about half of the cycles are clock
gated with the kit's integrated clock gate behind a wrapper. The gate's test
enable is ``scan_en``, so every gated flop shifts. The pass clock gate of the
18-lane build has the same test enable.

From release 1.1 each of the 36 register file clock pins has a clock gate of
its own (``macro_clock_gate`` in ``sram_2port``), enabled by the registered
write or read enable of its port, with ``scan_en`` as test enable. A file
then sees an edge on a port exactly on the cycles on which that port writes
or reads, and on every cycle while ``scan_en`` is 1. The registers that hold
the enables, the addresses, the write data and the read data stay on the
free-running clock, so the gates change no value that a reader sees. The gate
cell is ICGx8DC, which drives the 25 fF pin within the clock slew limit at
every corner. At 18 lanes the raw store's read gates sit behind the pass
clock gate. The ports, the schedule, the latency and the throughput are those
of release 1.0.

From release 1.3 each file clock gate is driven by a small buffer of its
own, and only that buffer's input hangs on the free-running tree, so the
tree takes one buffer pin where it would have taken the gate's, which loads
a net as much as seven ``BUFx8`` inputs. The buffer stands beside the load of
its hang net that is nearest its gate, so the tree's net gets no long stub.
The clock tree step hangs each gate as follows:

- The hang points are the free-running nets above the registers that launch
  into the file's port (its address, data and enable registers), from their
  leaves up to the root.
- Each candidate net is tried with each buffer from ``BUFx2`` to ``BUFx12``,
  because a whole level of the tree is 40 to 60 ps at SS and the buffer's
  size sets the pin between the levels.
- The file clock pin's offset counts from the earliest register that
  launches into its port, because that register sets the file's input hold.
- The gate keeps the pair whose offsets at SS and FF are nearest the aim,
  among those whose gate clock pin slews at most 50 ps at SS.

======  =======  =================
Corner  Aim      Band
======  =======  =================
SS      -10 ps   -55 ps to +10 ps
FF      -5 ps    -35 ps to +10 ps
======  =======  =================

Each band is wider than one level of the tree at its corner, and no pin may
arrive more than 10 ps after its earliest launching register. The step reads
each gate's arc from the delay calculation and its output wire from the
delay calculation of that net, and stops when the arc differs by more than
1 ps from the gate's arrival difference at SS, when a pin leaves its band,
when a port register sits more than 5% of the period from the register mean
at SS, or when a gate's clock pin slews past 60 ps at SS. ``make
file-clock-arrival`` times each pin on the finished layout at one corner and
fails when a pin leaves that corner's band.

Schedule
--------

Every event follows one fixed schedule, counted in core cycles from the
start row. Cycle 0 is the cycle after the rising edge that samples the start
row. The 36 lanes are shared by pass 2 and pass 3. In every period of 140
cycles they run pass 2 of the newest event, then pass 3 of the event before
it, then stand idle.

==========================================  ============  ==================
Step                                        Cycles        Name
==========================================  ============  ==================
Rows into the fit sums and the raw store    1 to 64
Fit solve                                   68 to 92      ``T1`` = 24
Pass 2 reads on the lanes                   93 to 156
Refit re-reads, 13 rows behind the lanes    106 to 169    ``D`` = 13
Refit solve                                 177 to 201    ``Ts`` = 24
Pass 3 reads on the lanes                   297 to 360
Jet candidates into the sorter              311 to 374
Jet words                                   388 to 390
==========================================  ============  ==================

The flow solver reports its result exactly 24 cycles after it starts, and
pass 2 reads start in the cycle after the fit result. The refit solve ends in
cycle 201, 6 cycles before the next event's fit solve starts in cycle 208
(68 + 140).
The pass 2 of the next event runs in cycles 233 to 296, so pass 3 of this
event starts right after it.

The refit re-reads each raw row from the free read port of the other SRAM
group. The re-read delay ``D`` must be odd, so that the free port alternates
in step with the lanes, and long enough for the exclusion mask of the row to
be final. The mask of a row is final 16 cycles after its lane read: 3 cycles
of SRAM read, 1 of raw register, 1 of subtraction, 2 of seed history and
compare, 8 to collect the rings up to five rows later and judge the odd half,
and 1 of dilation. The re-read itself takes 3 cycles, so ``D`` is at least
13. With ``D`` = 11 the edge cases differ from the model.

The latency ``LATENCY`` is 390 cycles. It counts from the edge that samples
the start row to the edge that launches the third jet word, which the
receiver samples one edge later. It is the same for every event and is below
the limit of 420.

Raw store and line buffer
-------------------------

Eighteen two-port SRAMs of 128 words by 64 bits hold the raw map and the
subtracted rows. Macro ``k`` of each group holds lanes ``6k`` to ``6k+5`` in
60 bits, and the four spare bits are tied off.

=============  ======  ====================  ===============================
Group          Macros  Contents              Address
=============  ======  ====================  ===============================
Raw store A    6       even rows             ``slot * 32 + ring``
Raw store B    6       odd rows              ``slot * 32 + ring``
Line buffer    6       pass-3 subtracted     circular, read 10 rows after
                       rows                  the write
=============  ======  ====================  ===============================

The slot is the accepted-event number modulo 4. At most three events are in
flight, so the slots never collide. Rows alternate between the groups, so
each group's read port is free every other cycle for the refit re-read.

Floorplan
---------

The block is an L. Its bounding box is ``W`` by ``H`` with ``W/H`` = 1.25,
and a notch of ``0.3 W`` by ``0.35 H`` at the lower-left corner holds the link
receiver, so the L covers 0.895 of its bounding box. The core area of the L
is the cell area, with every flop counted at the area of its scan twin, plus
the macro area, over 55% utilization.

==============================  ============================================
Figure                          Value at RTL freeze
==============================  ============================================
Cell area, scan flops counted   18,448 um2 (105,285 cells)
Macro area                      5,056 um2 (18 SRAMs of 8.36 x 33.6 um)
Core L wanted                   42,735 um2
Die                             244.080 x 196.560 um (W/H 1.242)
Bounding-box area               47,976 um2
Notch                           73.440 x 69.120 um
Core L                          42,684 um2, 55.1% utilization
==============================  ============================================

The height is rounded to 2.16 um, which is 8 rows and 45 M4 tracks, and the
width to 0.432 um, which is 8 sites and 12 M3 tracks. Rounding moves the
ratio from 1.25 to 1.242.

These figures are frozen. The floorplan gives the die, the notch and the
core as fixed numbers, so a new netlist or an ECO changes only the
utilization, which the floorplan prints, and never moves the outline or the
bump feed points. Every pin is placed from ``flow/pins.tsv``, the pin boxes
of release 1.0's floorplan: up to release 1.0 the pins off the notch were
ordered by the netlist's connections, and release 1.1's netlist would have
moved 197 of them. The floorplan check fails on any other outline and on
any pin away from its row, and the sign-off limits hold the bounding box to
47,977 um2.

The lane network sits at the centre in two rows of lane groups, g0 g1 g2
over g5 g4 g3, so that every neighbour pair, the seam between g5 and g0
included, abuts. Each group's three SRAMs (raw store A, raw store B and line
buffer) stand on the periphery beside it: g0 to g2 under the top edge, g3 at
the lower right, g4 on the bottom edge of the right leg and g5 on the left
edge above the notch. Every SRAM stands upright (R0 or MY), because all its
pins are on one long edge on M4 and its M4 supply stripes must cross the M5
straps. Raw store A and B of a group face each other across a channel of
8 um, which holds their capture flops and hold buffers, and the line buffer
stands back to back with raw store B. Each SRAM is moved a few sites along
its row until the nearest M5 track lies 6 to 20 nm past its pin column,
because the router could not reach pins at other phases.

The tower bus enters on the notch's inner edges in lane order. Lanes 0 to 17
run along the notch's top edge on M3, from the die's left edge to the inner
corner, and lanes 18 to 35 run down the notch's right edge on M4. Each lane's
ten bits stay together, ``tower_start`` and ``tower_valid`` sit at the corner,
and every pin keeps 0.4 um from the M5 straps. The tower pins stand on the
outline, so that the receiver's wires reach them from the notch. An L-shaped
die makes the database block the notch on every layer, and the router marks
a pin that touches that blockage, so on M3 and M4 the floorplan replaces the
notch's blockage with one that leaves a window 0.1 um deep in front of each
tower pin. The jets leave on the right edge. The register port, the scan ports, the clocks and the resets are on the
top edge.

Power grid
----------

Signals route on M1 to M7. The grid has M1 and M2 rails along the rows, and
straps on M5, M6 and M7 under the chip's M8 and M9 mesh, which covers the
block except the notch. Each SRAM is joined by M5 straps crossing its M4
supply stripes, and M7 straps over it carry its current from M6 straight up
to the mesh.

==========  ========  ===========================
Layer       Width     Pitch of a VDD and VSS pair
==========  ========  ===========================
M5          0.216 um  10.8 um
M5 (SRAM)   0.216 um  2.0 um
M6          0.288 um  5.4 um
M7          0.544 um  10.8 um
M7 (SRAM)   0.544 um  2.09 um
M8, M9      1.6 um    8.0 um
==========  ========  ===========================

Raw store A and B of a group stand 8 um apart, and the rails of the rows
between them reach the grid only through M5 straps in that channel. The core
pattern places a strap of one rail there, and the power grid step adds one of
the other rail near the channel's centre. ``make check-straps`` requires a
strap of each rail in all six channels of the finished layout. In the layout
of sign-off 3 every channel strap stands more than 2 um from the pin edges of
both macros.

Each register file's Liberty view charges 1.345 pJ on each edge of each of its
two clock pins, which is 7.55 mW at 1.403 GHz with both pins running every
cycle. With 0.13 mW of leakage and at most 0.04 mW on its other pins, a
register file drew 7.7 mW at the workload up to release 1.0 (power report of
sign-off 3). From release 1.1 each clock pin is gated by its port's enable,
so a file is charged only for the edges on which it reads or writes. On the
workload the 18 files draw 57.7 mW of Liberty power in all, 3.2 mW each on
average, against 138.5 mW at release 1.0, and the block draws 132.5 mW
against 212.9 mW (sign-off 8 against the release 1.0 rebuild, run record
"Release 1.1"). The 36 gates add 0.4 mW.

The statement of work asks you to assume 1.0 mW per SRAM in the drop
analysis. The sign-off configuration is stricter and adds 1.0 mW to the
Liberty power of every SRAM instance, so of the block's 132.5 mW, 18.0 mW is
this addition and 114.5 mW is the Liberty power of the workload, and the
files draw 75.7 mW with the addition (57% of the block). The register files'
current set the straps over them. In the trials of the run record "Layout 6",
M7 straps every 2.09 um over the files took the VDD drop from 5.82% to an
estimated 3.08%, more than any later change to the core grid. The grid is
that of release 1.0.

The static drop limit is 3% per rail of the 0.7 V supply that the drop
analysis uses, which is 21 mV. Sign-off 12 gave 1.71% (12.0 mV) on VDD and
1.43% (10.0 mV) on VSS at release 1.3, margins of 1.29% and 1.57% of the
supply, and sign-off 10 gave 1.53% and 1.42% at release 1.2. Release 1.1 gave 1.60% and 1.39% (sign-off 8), and release 1.0
2.73% and 2.14% (sign-off 5), with a margin of 0.27% on VDD.

The chip's bumps stand on a 20 um grid centred on the die, with 16 um pads.
Each rail's bumps are 40 um apart in x and in y, and the other rail's bumps
are offset from them by 20 um in both, so half of the grid's sites hold a
bump. Over the block, outside the notch, stand 26 bumps of each rail. Every
pad spans two M9 straps of its rail, and each bump feeds the block at four
points along each of them. ``signoff/power_sources.toml`` lists those 208
points of each rail for the drop analysis.

Current density in the grid is not checked. The kit gives no current-density
rule, and the drop analysis does not judge it.

Decoupling and spare cells
--------------------------

From release 1.2 the rows hold decap cells and spare cells. Decap is laid
down in two steps. The floorplan places a fixed ``DECAPx1`` beside each of
the 6,077 taps, and one more in each 20 x 20 um tile with rows that holds no
tap (10 tiles), so every tile holds decap before placement and the router
sees its M1 shapes. After the last repair, the finish stage fills every gap
of four sites or more with the widest decap that fits (``DECAPx10`` down to
``DECAPx1``) and the rest with filler. The router's DRC check then runs on
the filled rows, each decap that a violation touches is swapped for filler,
and the check runs again. Decap placed before routing would take the sites
that the hold repair and the ECO stage legalize into.

===============================  ==============================================
Figure                           Target
===============================  ==============================================
Decap share of free row area     at least 25% (rows less standard cells, taps
                                 and spares)
Tiles of 20 x 20 um with rows    every one holds decap
Spare cells                      about 0.5% of the placed cells, in groups on a
                                 grid of at most 35 um
===============================  ==============================================

``make decap-report`` checks both decap targets on the finished layout, and
``make decap-capacitance`` gives each decap master's capacitance at TT from
a circuit simulation of the kit's transistor netlist, and the block's total
as an estimate. Decap cells stay out of the logic netlists, as filler does.
On release 1.3's layout (sign-off 12) decap fills 91.3% of the free row area
(91,088 cells, 15,489 um2) and stands in all 119 tiles with rows, about
175.3 pF at TT. The router's check found no violation on the filled rows,
so no decap was swapped. The kit's decap cells have no Liberty view, so
the power and the drop analysis leave them out.

The 49 spare groups stand on a 30 um grid. Each group has two ``NAND2``,
two ``NOR2``, two inverters, two buffers, an ``AOI22``, an ``OAI22``, an
``XOR2`` and a scan flop, all RVT, with a ``TIELO`` cell that ties every
gate input and the flop's data input low. Gate outputs are left open, and
the gates and tie cells are dont_touch. The spare flops are placed before
the chains are stitched, with ``SE`` on ``scan_en``, and take the core clock
from the tree, so they stand on the 40 chains and the block stays full scan.
The floorplan check holds every group to these cells, flavors and
connections and to the grid. The integration notes list the groups and how
a metal-only change uses them.

Release 1.4's metal revision
----------------------------

Release 1.4 added ``jet_enable`` and the revision byte 0x02 as a metal-only
change on release 1.3's layout, on the spare groups ``spare_g44`` and
``spare_g39``. Release 1.5 carries both in its RTL and is laid out anew, so
the spares are unused again. The change's scripts, patch and sign-off
configuration stay in ``eco/`` and run at commit e7f9d3e, where this section
maps each of its terms to a spare cell.

18-lane build
-------------

The built block has ``LANES`` = 36. With ``LANES`` = 18 the design elaborates
with 18 subtraction lanes and takes one event every 280 cycles, the period of
this build. It is not signed off, and you run its testbench with
``make bench-lanes18``.

The rows arrive as in the 36-lane build, 64 half-ring rows on 64 consecutive
cycles. The units run on these clocks:

==========================================  ================================
Unit                                        Clock
==========================================  ================================
Input stage, fit accumulators, flow         ``core_clk``, unchanged
solver, register port, output stage
Raw store write ports                       ``core_clk``
Raw store read ports                        pass clock
Line buffer, both ports                     pass clock
Background registers, seed finder,          pass clock
exclusion mask, refit accumulators,
window unit, sorter, pass steps of the
sequencer
Subtraction lanes, their background         ``core_clk``
staging and the hold of the first half
Register that joins the two halves          pass clock
==========================================  ================================

The pass clock is ``core_clk`` through the kit's clock gate. The gate's
enable comes from a ``core_clk`` flop that toggles on every edge, so the pass
clock has one rising edge in every two core cycles. During a core reset the
gate passes every edge, so the pass clock units see the synchronous reset,
and the toggle flop starts from 0 when the reset ends. In scan shift the
gate's test enable, ``scan_en``, passes every edge too.

Counted in pass clock cycles, the pass clock units keep the schedule, the
pipeline depths, the re-read delay and the width of the 36-lane build. Lane
``l`` subtracts tower lane ``l`` of the row in the first core cycle of each
pass clock cycle and tower lane ``l+18`` in the second. Registers on
``core_clk`` give each lane the background of the half it takes next and
hold the lanes' result for the first half for one core cycle. At the next
pass clock edge a register takes both halves as one subtracted row. Each pass
therefore reads a half-ring row over two core cycles.

No constraint names the pass clock. Because it is ``core_clk`` through a
clock gate, the functional constraints time every path between ``core_clk``
and pass clock registers in one core period, and every path between two pass
clock registers in one core period too, although it has two. No multicycle
path is declared. The build has had no timing beyond the synthesis estimate.

The raw store runs its write ports on ``core_clk`` and its read ports on the
pass clock. The register file's Liberty view has no check between its read
and write clocks, and no address is read in the cycle that it is written,
because an event's passes read its slot only after all its rows are written
and a new event writes another slot.

An event can start on either edge of a pass clock cycle. The sequencer counts
each event's age in core cycles and decodes every pass step over two core
cycles, so that exactly one pass clock edge takes it. The pass steps then
start in the cycle that the table gives or one cycle later. The solves and
the jet words are decoded in single core cycles. The refit solve starts, and
the jet words leave, in the cycle that an event whose pass steps start late
needs, which is one cycle later than an early event needs, so the latency is
the same for every event. The solver's done is held for two cycles, so that
a pass clock edge loads the background registers.

The testbench reports, for each run, how many events it compared that
started an even and an odd number of cycles after the core reset, which are
the two edges of the pass clock. Its spacing run has one odd gap and fails if
either count is zero.

==========================================  ============  ==================
Step                                        Cycles        Name
==========================================  ============  ==================
Rows into the fit sums and the raw store    1 to 64
Fit solve                                   68 to 92      ``T1`` = 24
Pass 2 reads on the lanes                   93 to 220
Refit re-reads, 13 rows behind the lanes    119 to 246    ``D`` = 13 rows
Refit solve                                 262 to 286    ``Ts`` = 24
Pass 3 reads on the lanes                   501 to 628
Jet candidates into the sorter              529 to 656
Jet words                                   683 to 685
==========================================  ============  ==================

The refit solve ends 62 cycles before the next event's fit solve starts in
cycle 348 (68 + 280). The pass 2 of the next event runs in cycles 373 to 500,
so pass 3 of this event starts right after it, and the lanes then stand idle
for 24 cycles. The latency ``LATENCY`` is 685 cycles, below the limit of 720
for this build. The interface document gives the spacing rule, which counts
periods of 280 cycles.

All 18 SRAMs are built, with the contents and addresses of the 36-lane build.
The raw store keeps its width because every row is written in one cycle, and
it keeps four slots because three events are in flight, the third starting
560 cycles after the first and before the first sends its jets. Only the
subtraction lanes are halved, so the build is about 4% smaller than the
36-lane build, as the run record "18-lane build" gives.
