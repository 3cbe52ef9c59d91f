DRC by rule
===========

Sign-off's DRC check runs the flow's KLayout deck on 100 of the die's 500
windows of 10 um and draws the windows anew for each layout, so two layouts
are counted on different parts of the die. Release 1.2 adds the kit's decap
cells, whose diffusion and gate shapes plain filler lacks, and spare cells.
To compare the two releases rule by rule, you run the same deck on one fixed
set of windows on both layouts and count its markers for each rule. No rule
may have markers on release 1.2 that it has none of on release 1.1, and a
rise in any rule must be traced to the cells that hold the new markers.

This record gives release 1.1 and two layouts of release 1.2 on the same 21 windows: that of sign-off 9 and the released one of sign-off 10.

Method
------

``scripts/drc_rules.sh`` makes a run-time copy of the flow's deck
(``platforms/asap7/drc/asap7.lydrc`` of the flow) in its output folder and
changes only this in the copy:

- The deck runs on 2 to 4 threads (``DRC_THREADS``, 4 unless set) in place
  of 8. It stays in deep (hierarchical) mode, where its ``tiles`` line has
  no effect. Flat in tiles of 40 um, a 20 um square of the die took 7
  minutes, most of it in the 1 mm sizings of GATE.AUX.2 and ACTIVE.AUX.3.
- Each rule's markers are flattened before they are written. Deep mode files
  a marker inside a cell once for all of the cell's placements, so its
  counts would not follow the number of cells and its markers could not be
  placed on the die.
- The copy has LF line ends in place of the kit's CRLF.

The deck reads every layer on datatype 0 only. In this GDS the pin shapes
are on datatype 251 and the labels on datatype 2 (not on datatype 16), so
the deck does not see them. Every M4 and M9 pin shape is covered by wire on
datatype 0. Of the 341 M3 pin shapes, 22 at the top edge reach 37 nm past
their wire to the die's edge, and those tips are not checked.

The deck is too slow for the whole die. On 4 threads it took 4 minutes for
the first 11 of its 258 rules there, and on 80 windows of 10 um it spent
over 5 minutes in ACTIVE.LUP.1 alone on 2 threads. The script therefore cuts 21 fixed
windows of 10 um out of the layout and runs the deck on them. Window (i, j)
is the square from (10i, 10j) um to (10i + 10, 10j + 10) um, and it is taken
when i is 2 more than a multiple of 5, j is 1 more than a multiple of 4, and
the square lies inside the die and outside the notch:

.. list-table::
   :header-rows: 1

   * - Lower-left corners of the windows (um)
   * - (20, 90), (20, 130), (20, 170), (70, 90), (70, 130), (70, 170)
   * - (120, 10), (120, 50), (120, 90), (120, 130), (120, 170)
   * - (170, 10), (170, 50), (170, 90), (170, 130), (170, 170)
   * - (220, 10), (220, 50), (220, 90), (220, 130), (220, 170)

The die and notch are fixed figures, so these are the same places on every
layout of the block. Each window is cut with a 1 um margin, so that shapes
cut at its edge lie outside it, and a marker counts only when its centre
lies inside a window. Markers in the margins are left out.

The deck names a few rules wrongly, and the script files them under the
name that their description begins with. M1.S.2 is named by two spaces, and
the AUX rules of V0 to V9 and the LIG spacing rules S.6 to S.11 carry their
name twice, glued to the description. The LIG.S.2 rule writes its markers
under LISD.S.2, and they are counted there, as the deck files them. The
table has 258 rules.

Running it
----------

Run the deck on a GDS, with the results in a folder of your choice::

    scripts/drc_rules.sh build/finish/gambrel_jf.gds build/drc_rules

The folder then holds the run-time deck, ``windows.tsv``, the cut
``windows.gds``, the KLayout log and report (``drc.lyrdb``) and
``rules.tsv``, the markers of each rule. The script fails on a missing GDS,
a KLayout error or a report that it cannot read.

Compare two runs, for example release 1.1 against release 1.2::

    scripts/drc_compare.py --before R11 --after R12 \
        --before-def R11.def --after-def R12.def \
        --lef asap7sc7p5t_28_R_1x_220121a.lef --lef asap7sc7p5t_28_L_1x_220121a.lef \
        --lef asap7sc7p5t_28_SL_1x_220121a.lef --lef fakeregfile_128x64.lef

The LEFs are the flow's, in ``platforms/asap7/lef``. The comparison prints
each rule's markers before and after, and fails when a rule has markers
after and none before. For each rule whose count rises, it lists the cell
masters whose placed outlines hold the centres of the markers, with their
markers before and after, so that the rise can be traced to the cells that
cause it. It also fails when the two runs checked different windows or
rules.

Release 1.1
-----------

The run of 23:16 to 23:32 on 22 December 2026 checked release 1.1's layout
of 22:31, rebuilt by ``make layout`` in a clean clone of commit 1bebf47 (no
decap cell in its DEF), with the results in a folder of their own
(``R11`` below)::

    DRC_THREADS=2 /usr/bin/time -v scripts/drc_rules.sh \
        R11-CLONE/build/finish/gambrel_jf.gds R11

It took 16 min 10 s of wall time at 132% CPU and at most 2.33 GB of memory,
with a second run of 2 threads beside it, so the two kept to 4 threads. Of
its 59,954 markers, 34,260 lay in the windows' margins and were left out.
The other 25,694 lie in 13 rules:

.. list-table::
   :header-rows: 1

   * - Rule
     - Release 1.1
     - Sign-off 9's layout
     - Release 1.2
   * - LIG.LISD.S.7
     - 32
     - 48
     - 48
   * - LIG.S.4-5
     - 1,347
     - 1,264
     - 1,271
   * - M1.S.2
     - 1,443
     - 1,372
     - 1,358
   * - M4.S.3
     - 5
     - 3
     - 2
   * - M4.S.4
     - 1
     - 3
     - 0
   * - M4.S.5
     - 377
     - 404
     - 410
   * - M4.W.3
     - 898
     - 898
     - 898
   * - M5.S.5
     - 54
     - 92
     - 74
   * - V0.S.1
     - 13
     - 19
     - 19
   * - V2.M3.AUX.2
     - 2,656
     - 2,656
     - 2,656
   * - V5.M6.AUX.2
     - 2,224
     - 2,347
     - 2,244
   * - V6.M7.AUX.2
     - 3,400
     - 3,400
     - 3,400
   * - V7.M8.AUX.2
     - 13,244
     - 13,244
     - 13,244
   * - Total
     - 25,694
     - 25,750
     - 25,624

The other 245 rules have no marker on release 1.1, and each stays at none
on release 1.2. ``rules.tsv`` of each run lists all 258.

The comparison was seen to fail on a copy of release 1.1's GDS with one M7
bar added 20 nm beside a strap in the window at (20, 90), where M7.S.1 asks
for 32 nm. Its run of 23:17 to 23:33 gave M7.S.1 2 markers against none,
and ``scripts/drc_compare.py`` listed the rule as NEW, traced both markers
to the outline of a ``fakeregfile_128x64`` under the strap and ended with
status 1. Compared with itself, the run of release 1.1 passes.

Sign-off 9's layout
-------------------

``DRC_THREADS=4 make drc-rules`` checked release 1.2's layout of 23:15 from
23:50 to 00:24 (34 min 9 s, at most 4.4 GB), on a DEF equal to that of
sign-off 9's layout of 23:59 (sha256 ``0287f5fec9aa``). Of its 65,916
markers, 40,166 lay in the margins. The other 25,750 lie in the same 13
rules as release 1.1's, in the table above. ``make drc-compare
DRC_BEFORE=R11 DRC_BEFORE_DEF=R11-CLONE/build/finish/gambrel_jf.def``
ended::

    drc_compare: PASS, no rule has markers that it had none of before; 6 rules rose
    (LIG.LISD.S.7, M4.S.4, M4.S.5, M5.S.5, V0.S.1, V5.M6.AUX.2), traced above

No rule has markers that it has none of in release 1.1, and the total rose
by 56 (0.2%). The rises, and the cells that hold the new markers:

.. list-table::
   :header-rows: 1

   * - Rule
     - Change
     - Cells that hold the rise
   * - LIG.LISD.S.7
     - 32 to 48
     - the spare groups' tie cells: ``TIELOx1_ASAP7_75t_R`` 0 to 12, and
       ``TIELOx1_ASAP7_75t_L`` 32 to 36. Every tie cell of the kit holds
       these markers, and release 1.1's 32 are the logic's own tie cells.
   * - V0.S.1
     - 13 to 19
     - ``TIELOx1_ASAP7_75t_R`` 0 to 3 (spare ties), ``TIELOx1_ASAP7_75t_L``
       8 to 9, and clock gates ``ICGx2`` to ``ICGx5`` in SLVT, 0 to 7 in the
       windows
   * - M4.S.4, M4.S.5, M5.S.5
     - 1 to 3, 377 to 404, 54 to 92
     - routed wires over the cells below them. The largest counts lie over
       scan flops (``SDFHx1``) and over decap, which now fills 91% of the
       free rows, so a wire's marker lands on a decap outline where it landed
       on filler before. Decap has no M4 or M5 shape.
   * - V5.M6.AUX.2
     - 2,224 to 2,347
     - vias between M5 and M6 above the cells, 123 more after routing
       changed. At least 616 of the 2,347 sit over decap outlines, for the
       same reason.
   * - M1.S.2, M4.S.3, LIG.S.4-5
     - 1,443 to 1,372, 5 to 3, 1,347 to 1,264
     - fell

The markers of the front-end rules that rose (LIG.LISD.S.7 and V0.S.1)
lie in the spare ties and the clock gates, not in decap. The decap cells'
own diffusion and gate shapes add markers to no rule. Sign-off 9's DRC
check, on its own 100 windows, set aside 85,127 markers in the 12 rules that
stock blocks break too and found none in any other rule.

The released layout
-------------------

``DRC_THREADS=4 scripts/drc_rules.sh build/finish/gambrel_jf.gds
build/drc_rules`` checked release 1.2's layout of 01:21 from 01:40 to 02:07
on 23 December, on a DEF equal to that of sign-off 10's layout of 01:36
(sha256 ``8efa8e1c390d``), which has the clock root buffer at its pin. Of its
65,993 markers, 40,369 lay in the margins, and the other 25,624 lie in 12
rules, the 13 of release 1.1 less M4.S.4, which falls to none. ``make
drc-compare`` ended::

    drc_compare: PASS, no rule has markers that it had none of before; 5 rules rose
    (LIG.LISD.S.7, M4.S.5, M5.S.5, V0.S.1, V5.M6.AUX.2), traced above

The total fell by 70 markers. LIG.LISD.S.7 (32 to 48) and V0.S.1 (13 to 19)
rose by the same spare tie cells and clock gates as on sign-off 9's layout.
M4.S.5 (377 to 410), M5.S.5 (54 to 74) and V5.M6.AUX.2 (2,224 to 2,244) rose
with the new routing, their largest new counts over top-level wiring, decap
and scan flops, while M1.S.2, M4.S.3, M4.S.4 and LIG.S.4-5 fell. Sign-off
10's DRC check, on its own 100 windows, set aside 84,515 markers in the 12
rules that stock blocks break too and found none in any other rule.

Release 1.3
-----------

``make drc-rules`` (4 threads) checked release 1.3's layout on the same 21
windows from 06:36 to 07:15 on 23 December, in a scratch build folder whose
finished DEF equals that of the project's build folder and of sign-off 12's
clean clone (sha256 ``0a1aea374799``). Of its 65,654 markers, 40,040 lay in
the margins, and the other 25,614 lie in 13 rules, release 1.2's 12 and
M4.S.4. ``make drc-compare DRC_BEFORE=R12 DRC_BEFORE_DEF=R12-DEF``, with
release 1.2's run of 01:40 and sign-off 10's DEF, ended::

    drc_compare: M4.S.4 has 2 markers after and none before
    drc_compare: FAIL, 1 rules have markers that they had none of before: M4.S.4

The total fell by 10 markers. Four rules rose and three fell:

==============  ===========  ===========  ======================================
Rule            Release 1.2  Release 1.3  Cells under the new markers
==============  ===========  ===========  ======================================
M1.S.2          1,358        1,376        ``SDFHx2`` and ``SDFHx3`` scan flops
M4.S.3          2            4            ``OA222x2_R``, ``DECAPx2_R``
M4.S.4          0            2            ``OA222x2_R``, ``DECAPx2_R``
V5.M6.AUX.2     2,244        2,261        top-level wiring, decap, ``FAx1``
LIG.S.4-5       1,271        1,246        (fell)
M4.S.5          410          387          (fell)
M5.S.5          74           73           (fell)
==============  ===========  ===========  ======================================

The two M4.S.4 markers, at (229.82, 52.10) and (229.61, 97.46) um, are the
same kind as every M4.S.3 marker of both releases. Each lies between the tip
of a power grid landing pad on M4 (0.216 x 0.024 um under an M5 strap, with
its V3 and V4 cuts) and the tip of a signal wire on the adjacent M4 track,
25 nm apart against the deck's 40 nm. M4.S.3 and M4.S.4 code the one rule
of tip-to-tip spacing on adjacent tracks, M4.S.3 for two polygons and M4.S.4
for one: after the deck widens every M4 shape by 48 nm across its track,
the pad and the wire merge into one polygon when they overlap along the
track. The router's rules do not hold this spacing, so its DRC check is
clean and where such tips meet follows the routing. Release 1.1 had one
M4.S.4 marker. This rule's new markers are a miss of release 1.3's
comparison and stay open. M1.S.2 rose at scan flops that the repairs sized
up (``SDFHx3`` from 4 to 39 markers in the windows), and V5.M6.AUX.2 at the
wires over cells, as in release 1.2.

Rules that stock blocks break
-----------------------------

Sign-off's DRC check sets aside the markers of the rules that stock blocks
break too: 13 rules with 84,305 markers at release 1.0 (sign-off 5) and
83,224 at sign-off 8, and 12 rules with 85,127 markers at sign-off 9 and 84,515 at sign-off 10,
on the windows that each run drew. The records of those runs give the number of
rules but not their names. The 21 windows here find markers in 13 rules,
which suggests that these are the same rules, but the records cannot
confirm it, so the table does not mark them, and every rise above is
traced.

What is open
------------

- The 21 windows cover 2,100 um2, about 5% of the die's 42,900 um2, against
  the quarter that sign-off's 100 windows cover. A fault in a part of the
  die between the windows is not seen. The same windows on both layouts
  make the counts comparable, not complete.
- ACTIVE.LUP.1 looks 30 um around each device for a tap. In a window with a
  1 um margin it sees only the taps nearby, so its count, none here, says
  little about latch-up.
- The whole die was not checked, because the deck did not finish in time
  there (see Method). ``DRC_AREA=die`` runs it when time allows.
- The deck does not read the pin datatype, so 22 M3 pin tips at the top
  edge go unchecked.
- The tracing matches a marker's centre to the cell outlines below it. For
  rules of M4 and above this names the cells under a wire, not a cause.
