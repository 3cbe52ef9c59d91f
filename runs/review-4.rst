Review 4 checks
===============

A reader who had only the statement of work, the specification and the
interface reviewed the changes R3-1 and R3-2 and the pass clock of the
18-lane build. The design review gives its findings as the rows from R4-1 on.
This record holds the runs made on 21 December 2026 to judge them. None
changed the RTL.

Both pass clock edges at 18 lanes
---------------------------------

The 18-lane bench started events on both edges of the pass clock, but only
because the spacing run has one odd gap, and nothing checked it. The bench
now counts the events that it compares by the parity of their start after
the core reset, which at 18 lanes is the pass clock edge, reports the counts
of every run and fails the spacing run if one of them is zero (commit
74ea8b3). ``make bench-lanes18 SIM_THREADS=2`` then passed all ten runs, with
280 cycles per event and a latency of 685.

==============  ===========  ==========
Run             Even starts  Odd starts
==============  ===========  ==========
``workload``    40           0
``seam``        10           0
``edges``       6            6
``extremes``    19           0
``settings``    24           12
``spacing``     7            1
``broken``      5            0
``core_reset``  1            2
``cfg_reset``   4            4
``registers``   5            0
==============  ===========  ==========

``make bench-lanes18-one-edge`` runs the spacing run with its odd gap made
even, and it failed as it must::

    ERROR cycle 4691 (3343.217 ns): events compared on one pass clock edge
    only (8 after an even, 0 after an odd number of cycles)

``make bench SIM_THREADS=2`` passed all ten runs of the 36-lane bench, which
prints no new line.

Channel straps
--------------

``scripts/channel_straps.py`` read the layout of sign-off 3 (the kept copy of
the 15:43 layout, the same DEF by its hash) and found one M5 strap of each
rail in every channel between raw store A and B. In each channel one strap
lies on the core pattern and the other near the channel's centre, where the
power grid step added it.

==========  =====================  ===========  ===========
Group       Channel (um)           VDD (um)     VSS (um)
==========  =====================  ===========  ===========
g0          67.058 to 75.330       73.116       71.196
g1          143.576 to 151.794     148.716      147.708
g2          227.276 to 235.278     231.276      229.716
g3          227.276 to 235.278     231.276      229.716
g4          143.576 to 151.794     148.716      147.708
g5          8.684 to 16.686        12.684       13.716
==========  =====================  ===========  ===========

On a copy of that layout without the VSS strap at 13.716 um it failed::

    channel straps: FAIL, 1 of 12 rails have no M5 strap in their raw store channel

``make check-straps`` runs the script on the finished layout of the build
folder. It was not run through make here, because this clone has no layout.

SRAM power and supply
---------------------

The instance power table of sign-off 3 gives each register file 7.68 to
7.71 mW: 7.55 to 7.56 mW of internal power, 0.129 mW of leakage and 1 to
21 uW of switching. The 18 files come to 138.5 mW and the block's instances
to 195.1 mW. The sign-off power figure, 213.1 mW, and the SRAM figure,
156.5 mW, each hold the 18.0 mW that the configuration adds, 1.0 mW a file.
The drop analysis of the same run draws 8.70 mW for a file and sets the
supply to 0.7 V.

Not checked
-----------

The 18-lane build still has no timing, scan or layout run, so the pass
clock's paths and the clocks of its SRAM ports are checked by the bench
alone. No current density was judged, because the kit gives no rule for it.
