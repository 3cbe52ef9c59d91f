Release 1.4
===========

Release 1.4 of Gambrel-JF is the block's first metal-only change. It adds
``jet_enable`` (``CONTROL`` bit 2), which lets the system stop a chip from
sending jets without a reset, and sets the design revision in ``ID`` to 0x02
(``ID`` = 0x474A4602). Release 1.3's RTL, testbench, constraints, flow and
database stay as they are, so ``make`` still rebuilds release 1.3's finished
DEF (sha256 ``0a1aea374799``). The RTL and testbench changes are the patch
``eco/jet_enable.patch``, which make applies to a copy in
``build/eco1/src``, the ECO is a script on release 1.3's finished database,
and ``signoff/gambrel_jf_eco1.toml`` signs it off with the same locked
limits, a ``[frozen]`` table and goals of its own. Its candidate is commit
f175034 of 23 December 2026, which holds the patch, the ECO scripts, the
configuration and ``handoff/eco1/``. The commits after it add checks of the
ECO's wires, the documents and these records, and change no file that the
sign-off runs read.

Status: NOT signed off, with the mutant check's 'tool:' row as the one open
item under each configuration's name, as at releases 1.1 to 1.3. ``make
signoff`` of commit f175034 from a clean clone (sign-off 14) ended SIGNOFF
OPEN for both configurations: release 1.3's with 28 checks passed and the
ECO's with 29, the mutant check open in each on its own row of
``tb/pending``. The release run of the ECO's configuration on the same layout
ended SIGNOFF FAIL with 30 checks passed, the record check among them (17 of
17), and failed on the mutant check alone, since a release takes no pending
row. Release 1.0 (commit b083300) stays the signed-off release.

The change
----------

The patch changes ``cfg_regs.v`` (the register, its reset to 1 with the core
reset, its write, its read as ``CONTROL`` bit 2 and the new ``ID``) and
``sequencer.v`` (``send_allowed`` at 36 lanes and ``send_due`` at 18 lanes
take ``jet_enable`` with the broken flag). The top, ``gambrel_jf.v``, gains
the wire and the two port connections between them. The plan named only the
first two files, and no narrower way exists to bring the bit to the
sequencer.

The testbench part changes two expectations and adds two runs, so the bench
has twelve:

- ``ID`` reads 0x474A4602 where it read 0x474A4601, because the revision
  byte is 0x02 on this layout.
- ``CONTROL`` resets to 0x00000007 where it reset to 0x00000003, because
  ``jet_enable`` resets to 1.
- ``+test=jet_enable`` clears and sets the bit between events, in sparse and
  in back-to-back traffic, and checks that each event sends all three words
  or none, that the counters count as before, the bit after a core reset
  alone (1) and after a configuration reset alone (kept at 0), and an access
  in the first cycle after each reset.
- ``+test=sample_edge`` lands a write one edge before an event's sample
  edge, on it and one edge after, for both values. A write before the sample
  edge applies to the event, and one on it or after does not. The sample
  edge is 375 edges after the start row's at 36 lanes and 682 at 18 lanes.

No check of the locked testbench is removed or weakened.

The ECO
-------

``make eco1-layout`` runs four stages in 33 s on 8 threads and gives the
same DEF on every run (sha256 ``76546b7ce062``, in two working folders and in the clean clone of
sign-off 14).

- ``eco/connect.tcl`` reads release 1.3's finished database, finds each term
  from a named register of the configuration block or the sequencer,
  checking the master of every cell on the way, and wires 11 spare cells of
  groups ``spare_g44`` and ``spare_g39`` as the specification's table maps
  them. Each used gate's inputs leave the tie net. The spare flop keeps its
  name, clock, ``SE`` and place in its chain. The inverter that drove the
  load input of ``send_allowed``'s mux (``rebuffer12999``) keeps its place
  and input and now drives nothing. The stage takes the wires off the 24
  changed nets.
- ``eco/route.tcl`` reads that layout from its DEF in a scratch session,
  turns every other net, clock nets among them, into a special net whose
  shapes are special wires, and routes the 24 nets. The router found no
  violation. Reading the DEF adds the die's notch as an obstruction on M3
  and M4 that the database does not have, and the stage removes those two,
  because with them the router's check read 543 shorts and end-of-line
  faults at the tower pins on the notch's edges.
- ``eco/splice.py`` copies the 24 nets' wiring into the connected DEF, after
  checking that each connects the same pins in both.
- ``eco/finish.tcl`` reads the spliced DEF, checks the wires (0 router
  violations, no antenna fault) and writes the database, DEF, netlist and
  GDS.

The used spare cells, with the wire of each changed net, are in
``build/eco1/spare_report.tsv`` (``make eco1-checks``). The nets hold 400.6
um of wire, 122.3 um of it on the buffered complement of ``jet_enable``
between the groups (M6 for 79 um).

=====================  ===============================================  ========
Group                  Cells used                                       Left
=====================  ===============================================  ========
``spare_g44``          flop, oai22, nor2_0, nor2_1, inv_0, inv_1,       nand2_1,
                       nand2_0, aoi22, xor2, buf_1; its tie net holds   buf_0
                       one read input low
``spare_g39``          nor2_0                                           the rest
=====================  ===============================================  ========

Shapes of the 24 changed nets by layer, from ``make eco1-shape-changes``.
Patches are the short fill rectangles that the router adds at pins and
vias. The same run compares every other net's wiring with release 1.3's
DEF, and none differs, so no neighbour moved and no clock wire changed.

============  ===================  ============
Layer         Removed (1.3 wires)  Added (1.4)
============  ===================  ============
M2            157 (24 patches)     148 (47)
M3            79 (4)               140 (22)
M4            20 (0)               135 (19)
M5            9 (2)                80 (12)
M6            1                    9
M7            0                    3
VIA12 to 23   127, 96              136, 121
VIA34 to 67   25, 10, 2, 0         103, 100, 12, 6
============  ===================  ============

Runs
----

Before any check or view was built on the ECO's layout, a run of
``frozen``, ``equiv`` and ``rtl`` on a scratch copy of it
(``eco1-names-check.txt``) passed all three: the equivalence checks
matched ``spare_g44_flop`` to ``u_cfg_regs.jet_enable`` by themselves, so
the flop keeps its name and ``except`` stays empty (review row R14-5). Its
design description named a scratch copy of the patched RTL that differs
from the patch only in the order of the new ports. The same run gave
``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized``
of 0 and ``nets_rerouted`` of 24, the bound that the specification states.

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` of commit f175034
from a clean clone (sign-off 14, 13:05 to 14:31, ``signoff-14-checks.txt``)
rebuilt release 1.3's layout of 13:08, whose DEF equals sign-off 12's
(``0a1aea374799``), ran its checks, synthesized the patched RTL, built the
ECO's layout of 13:13 (``76546b7ce062``) and ran ``make eco1-checks``,
``make bench-lanes18-eco1`` and the four-state runs of the patched sources
at 36 and 18 lanes, every one passing. Release 1.3's configuration then
ended SIGNOFF OPEN with 28 checks passed, and the ECO's configuration
SIGNOFF OPEN with 29 checks passed, ``frozen`` and its goals among them:

- ``frozen``: ports, pins, pin order, outline, placement, base layers, clock
  tree, M8, M9, V7 and V8 with 0 changes each; ``cells_added``,
  ``cells_removed``, ``cells_moved`` and ``cells_resized`` 0, and
  ``nets_rerouted`` 24, at the bound of 24.
- ``equiv`` and ``rtl`` proved the ECO's netlist against the patched RTL and
  its synthesis, with ``spare_g44_flop`` matched to ``jet_enable``, and
  ``bench`` passed all twelve runs with 140 cycles an event and 390 of
  latency.
- The mutant check is open in each configuration on its own row of
  ``tb/pending`` (review row R14-2), at 25 of 30 with release 1.3's five
  survivors.

The release run, ``signoff run signoff/gambrel_jf_eco1.toml --release -j
6`` on the same layout (14:31 to 15:09), ended SIGNOFF FAIL with 30 checks
passed, ``record`` at 17 of 17 among them, and the mutant check failed at
25 of 30, as every release run since release 1.1.

On the ECO's layout ``make eco1-checks`` passed the flow gate (setup +16.93
ps and hold +9.56 ps in the router's timer, no router violation), the
floorplan check with the 11 used spare cells listed, the straps, the Vt mix
(SLVT 16.54%), the decap report, the scan shift of all 40 chains, the
hand-off views and ``make chip-route`` (628 ports reached). ``make
file-clock-arrival`` gives release 1.3's offsets at both corners, and
``make handoff-check`` with sign-off 14's slack as its reference
(``signoff-14-eco1-slack.txt``) passes: the views read back within 0.79
ps of sign-off and of the flat analysis at every corner.

Release 1.3 against release 1.4
-------------------------------

Figures of sign-off 14 unless the row names another source. Release 1.3's
equal those of sign-off 12.

==============================  ====================  ====================
Figure                          Release 1.3           Release 1.4
==============================  ====================  ====================
Setup at SS, sign-off           +26.06 ps             +26.06 ps
Setup at SS, router's timer     +16.93 ps             +16.93 ps
Hold at FF, sign-off            +9.43 ps              +9.43 ps
Hold, router's timer            +9.56 ps              +9.56 ps
File clock pins at SS           -24.5 to +5.7 ps      -24.5 to +5.7 ps
File clock pins at FF           -17.6 to +1.0 ps      -17.6 to +1.0 ps
Port register skew              13.76 ps              13.77 ps
Clock skew                      31.25 ps              31.27 ps
Power                           133.280 mW            133.281 mW
Drop, VDD and VSS               1.71%, 1.43%          1.71%, 1.43%
Placed cells                    121,481               121,481
Wire length                     875,669 um            875,930 um
Vias                            1,269,118             1,269,336
Router violations               0                     0
Sign-off DRC, stock markers     84,667                84,675
DRC, 21 fixed windows           25,614                25,614
DRC, 22 windows on the change   24,589                24,607
==============================  ====================  ====================

The file clock pins come from ``make file-clock-arrival`` and the router's
figures from the flow gate. The wire grew by 261 um. The 24 changed nets
hold 400.6 um, so their 14 existing nets held about 140 um before. The two
rules that rose on the windows over the change are traced below.

DRC by rule
-----------

On the 21 fixed windows (``release-1.4-drc.txt``) release 1.4 gives the same
count as release 1.3 for every rule, 25,614 markers in all, because none of
the windows holds a changed wire. On the 22 windows of 10 um that the
changed wires touch (``make eco1-drc-windows``) no rule has markers that it
had none of at release 1.3, and two rules rose: M4.S.5 by 8 (152 to 160) and
V5.M6.AUX.2 by 10 (1,669 to 1,679). Their new markers lie at the used spare
cells (``OAI22``, ``NAND2``, ``XOR2``), at cells whose pins the change
rewired (``AO21``, ``AO332``, ``AND2``, ``AO32``) and at ``SDFHx1`` flops,
among them the spare flop and ``read_data[2]``. Both
rules have hundreds of markers on release 1.3's routed wires, and the
router's rules do not hold them. Sign-off's ``drc`` check, which allows no
class beyond a stock block's, passed.

What is estimated or unchecked
------------------------------

- Timing through the SRAMs rests on their typical-only views, as at release
  1.3. The change itself touches no SRAM path.
- The DRC comparison covers 43 windows of 10 um, the 21 fixed ones and the
  22 over the change, about 10% of the die.
- ``rebuffer12999`` is left in place driving nothing; it costs its leakage.
- The abstract of release 1.4 holds the same lines as release 1.3's, in
  another order, because the ECO's database is read from its DEF.
- The patch changes ``gambrel_jf.v`` by one wire and two connections, beyond
  the two files that the plan named.
- The ECO's mutant check kept release 1.3's five survivors and no other,
  and the one mutant that it drew in the patched lines (``jet_enable``
  inverted in the write) is caught by ``+test=extremes``.
- CI's whole run was not measured here. The ECO lane's parts took 749 s in
  a clean clone beside the release run (``ci-release-1.4.txt``), and the
  landing CI gives the total.
- The open-items list ``tb/pending`` gains the ECO's row. The testbench
  itself is release 1.3's, and the patch changes only its copy.
