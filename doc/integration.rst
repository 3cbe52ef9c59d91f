Integration notes
=================

Gambrel-JF is delivered as one flat hard block for the chip's top level. This
page gives what you need to place it, power it, clock it and time it. The
ports and registers are in the interface document, and the function is in the
specification.

Outline and placement
---------------------

The block is an L. Its bounding box has an aspect ratio of 1.25, and a notch
of 30% of the width and 35% of the height at the lower-left corner is left
for the link receiver macro. The block draws no cell, wire or strap inside
the notch. The die size is set at RTL freeze from the synthesized area at 55%
utilization of the L core, and the README gives the current figure.

Place the block in R0. Its pins assume that the receiver sits in the notch,
the output framer lies to the right and the configuration and test logic lies
above.

Pins
----

==================  ==========================  =========  ================
Ports               Edge                        Layer      Order
==================  ==========================  =========  ================
``tower_et`` lanes  notch top edge, left to     M3         lane 0 first,
0 to 17             right                                  bits in order
``tower_start``     notch inner corner          M3
``tower_valid``     notch inner corner          M4
``tower_et`` lanes  notch right edge, top to    M4         lane 18 first,
18 to 35            bottom                                 bits in order
``jet_*``           right edge                  M4
``cfg_*``, clocks,  top edge                    M3
resets
``scan_*``          top edge                    M3
==================  ==========================  =========  ================

The pins on the notch's edges stand 0.096 um inside the block's outline,
because the router keeps wires off the notch's boundary. The receiver's wires
must reach them across that gap.

Clocks and timing budgets
-------------------------

``core_clk`` runs at 1.403 GHz and ``cfg_clk`` at 100 MHz, asynchronous to
each other. In scan shift both run at 200 MHz. The block's port budgets count
from the mean clock arrival at its port registers.

================  ==============  ====================================
Interface         Budget          Meaning
================  ==============  ====================================
``tower_*``       285 ps          input delay outside the block
``jet_*``         355 ps          output delay outside the block
``cfg_*``         4.5 ns          each way, on ``cfg_clk``
``scan_*``        40% of period   each way
================  ==============  ====================================

Inputs are timed with a ``BUFx4_ASAP7_75t_R`` driver and outputs with a 4 fF
load.

Power
-----

The block's supplies are ``VDD`` and ``VSS``. Its grid runs M1 and M2 rails,
straps on M5, M6 and M7, and the chip's M8 and M9 mesh over the block, on
which the block expects the chip's bumps. The static drop budget of the block
is 3% of the supply per rail with bumps at most 40 um apart per rail, each
pad 16 um wide, and its current fed along each pad's M9 straps. The chip's
own drop from its package to those bumps adds to the block's and must be
budgeted at the top.

Views
-----

``make handoff`` writes the views into ``build/handoff/``: GDS, abstract LEF,
the gate netlist, SPEF, the SDC of each mode and Liberty timing views for the
SS, TT and FF corners. The SRAM macros have only a typical timing view in the
kit, so every figure that rests on them is an estimate.
