First full synthesis
====================

This record covers the first syntheses of the whole RTL at 36 lanes. The
figures come from the run at 10:25 on 21 December 2026, on the RTL that
commit 5ab9c8b holds (40 scan chains, unchanged during the run), unless a
section names another run. Its
logs are ``build/synth/synthesis.log``, ``build/synth/units/synthesis.log``
and the equivalence folder ``build/equivalence/synth``.

Run
---

``make synth`` builds the flat netlist ``build/synth/gambrel_jf.v`` from
``rtl/*.v`` with ``constraints/func.sdc``, at the SS corner (0.63 V, 100 C),
on four pinned cores. It reads the LVT and SLVT libraries, and RVT only for the
port driver and the clock gate cell. Flops are DFFHQN only, since each has a
scan twin, and registers keep their names and polarity. The build ran at high
effort and took 119 s. ``make synth_units`` repeats the build with every unit
border kept, which names each cell by its unit. It took 96 s and serves only
the counts by unit below. In a trial at 08:53 on one copy of the RTL, the
build with borders missed the clock estimate by 66 ps on paths between units,
where the flat build met it by 3 ps. At high effort both builds now come out
with the same cells.

The RTL changed between runs. The whole RTL first built at 08:34, when the
script still kept unit borders in the delivered netlist.

=====  ===============================  =======  ======  ==========  =====  ========
Run    RTL and build                    Cells    Flops   Area (um2)  SLVT   Estimate
=====  ===============================  =======  ======  ==========  =====  ========
08:34  first full RTL, borders kept     133,199  29,656    24,607.8  11.6%  +16 ps
09:19  commit 8c4cb87 with edits, flat  111,761  28,264    22,013.6   5.5%  +8 ps
09:56  commit 518f2b4, flat             110,648  27,317    21,798.8   5.5%  +7 ps
10:12  as 09:56, high effort            105,350  27,317    21,414.2   5.2%  +2 ps
10:25  commit 5ab9c8b, high effort      105,303  27,317    21,409.8   5.3%  +1 ps
=====  ===============================  =======  ======  ==========  =====  ========

High effort took four times as long as the default and gave 4.8% fewer cells
and 1.8% less area on the same RTL (09:56 against 10:12). OpenSTA's worst
setup slack rose from 14.7 ps to 19.2 ps.

Size by unit
------------

Cells and area come from the build with unit borders, flops from the delivered
netlist. The top level holds the cells that the build placed between units.

=======================  =======  ======  ==========
Unit                       Cells   Flops  Area (um2)
=======================  =======  ======  ==========
u_flow_solver             23,018   3,158     3,157.3
u_jet_sorter              20,262   4,020     2,984.2
u_sub_lane (36 lanes)     12,043   2,628     1,931.0
u_jet_window              10,301   2,597     1,655.3
u_refit_accumulator        8,084   2,488     1,369.9
u_seed_finder              7,236   2,278     1,157.5
u_background_regs          6,394   3,857     1,411.1
u_fit_accumulator          6,338   1,819     1,063.1
u_raw_store (12 SRAMs)     2,634   1,668     3,831.6
u_line_buffer (6 SRAMs)    1,288     816     1,909.9
u_input_stage              1,136     738       234.5
u_exclusion_mask             970     409       159.0
u_cfg_regs                   821     241       125.5
u_jet_output                 815     316       137.7
u_sequencer                  669     223       107.7
u_cfg_bridge                 132      57        24.1
reset synchronizers            6       4         1.2
top level                  3,156       0       148.9
Total                    105,303  27,317    21,409.8
=======================  =======  ======  ==========

The delivered flat netlist has these totals.

==================================  ============
Figure                              Value
==================================  ============
Cells, macros included              105,303
Flops (DFFHQNx1, x2, x3)            27,317
Clock gates (ICGx1)                 31
Cell area                           16,456 um2
Macro area (18 x 275.2 um2)         4,953 um2
Total area                          21,409.8 um2
SLVT share of standard cells        5.3%
==================================  ============

The netlist is 4% under the 110,000 synthesized cells that the sign-off machine
holds in one ASAP7 level, before any hold buffer or scan cell. The solver and
the sorter together hold 41% of the cells.

The SLVT share is well under the 25% limit. In a trial at 08:28, without the
sorter and with the default leakage weight, 26% of the cells came out SLVT, so
the synthesis script now prices SLVT cells by their leakage.

Timing
------

Synthesis estimates the clock met with 1 ps to spare, with its own wire
estimate and ideal clocks. OpenSTA on the same netlist with the functional
constraints, ideal clocks and no wires gives the worst paths below at SS. Every
unit meets setup, and the total negative slack is zero.

===================  ============================================  ========================================  ==========
Unit                 Start                                         End                                       Slack (ps)
===================  ============================================  ========================================  ==========
u_flow_solver        ``u_flow_solver.weight[3][6]``                ``u_flow_solver.product_middle[3][22]``   25.3
u_jet_sorter         ``u_jet_sorter.held[3][12][7]``               ``u_jet_sorter.held[4][4][3]``            54.6
u_fit_accumulator    ``u_input_stage.row[166]``                    ``u_fit_accumulator.group_sum[2][11]``    59.6
u_jet_window         ``u_jet_window.judge_odd_column[28]``         ``u_jet_window.shared_sum[13][13]``       60.2
u_sub_lane           ``u_background_regs.modulation_copy[23][1]``  ``lane[23].u_sub_lane.low_pair[15]``      62.4
u_refit_accumulator  ``u_refit_accumulator.kept_row[146]``         ``u_refit_accumulator.group_sum[2][11]``  63.4
===================  ============================================  ========================================  ==========

The solver path runs from a weight register that drives 15 and then 14 loads
into a chain of full adders. The sorter path runs through eleven levels of OA
gates into a select net of 55 loads, buffered to 43 more in the ``held`` list.
Both will lose much of their margin to wires after placement. The worst hold
slack is -14.5 ps at the tower input registers, which layout repairs.
Crossing and reset bounds have over 600 ps to spare.

Earlier runs on single units, with the first RTL and each unit as top, found
the same long paths: the divider remainders and Fourier pair sums in the
solver, the one-cycle accumulate in both accumulators, and the judge fan-out
in the window unit. Each then met the clock by 0 to 10 ps of the estimate. The
solver alone came to 34,469 cells.

Equivalence
-----------

``make equivalence`` proved the netlist equal to the RTL, exit 0, in 58 s.
The proof holds scan_en at 0, takes the scan outputs off both sides, lists both
clocks with the control rule off, and lets an x of the reference take any
value. That last setting is needed because ``jet_sorter.v`` and
``flow_solver.v`` read past the end of an array, where the RTL gives x. With x
held free the check ended without an answer. The same job on a copy of the
09:07 netlist with one NAND2 changed to AND2 ended NOT-EQUIVALENT, exit 1,
after about 7 minutes.

The same target then ran on layout netlists built from this synthesis, with
the scan chains stitched and the scan outputs taken off.

=========================  =======  ==========  ======================
Netlist                    Made at  Time        Result
=========================  =======  ==========  ======================
``build/cts/5_cts.v``      10:29    67 s        EQUIVALENT, exit 0
``build/route/6_route.v``  10:35    4 minutes   NOT-EQUIVALENT, exit 1
``build/route/6_route.v``  10:39    4 minutes   NOT-EQUIVALENT, exit 1
``build/cts/5_cts.v``      10:45    18 minutes  no answer, exit 2
=========================  =======  ==========  ======================

Both routed netlists differ first at ``wen_in`` and ``waddr_in[5]`` of the
macro ``u_raw_store.lane_group[4].odd_rows.macro``. The checker names
``u_raw_store.lane_group[4].odd_rows.write_enable_q``, the inverter
``_139115_`` before ``wen_in``, the gate ``_169669_`` and the data pin of
``u_cfg_bridge.state[1]`` as suspects, with a 14-cycle witness. The scan
enable reaches that flop through an even number of inverters, and its data
pin as well, so the cause was not found. The clock tree netlist of 10:45,
from a later layout run, ended without an answer, which counts as a failure.
All four came from the same synthesized netlist, so the difference arises in
the layout steps, which changed between 10:29 and 10:35.

Vt mix after layout
-------------------

``scripts/vt_mix.tcl`` counts the standard cells of the layout netlists,
leaving out 5,765 tap cells.

=====================  ========  =====  =====  =====
Netlist                Cells     LVT    SLVT   RVT
=====================  ========  =====  =====  =====
Synthesis, 10:25       105,285   94.7%   5.3%   0.0%
Clock tree, 10:29      124,480   29.1%  15.4%  55.5%
Routed, 10:39          118,961   31.5%  15.7%  52.9%
=====================  ========  =====  =====  =====

Layout swaps 19,483 of the 27,317 flops to RVT scan flops and adds 3,377 HB1
hold buffers by routing. The SLVT share is within the 25% limit, with about
9 points left for later repair.

Constraints
-----------

``signoff run signoff/gambrel_jf.toml --early build/synth/gambrel_jf.v`` passed
lock, sdc, constrained and exceptions on this netlist, in 5 minutes. In
OpenSTA, ``check_setup -verbose`` is clean in the functional mode. In shift mode
it lists the registers behind clock gates as unconstrained, because OpenSTA
passes no edge through an ICG whose test enable is held at 1. The sign-off
command times those registers, but a layout flow that times shift mode in
OpenSTA does not.

Not done or unmet
-----------------

- The routed netlist is not equal to the RTL, and the cause is open.
- Layout took this netlist from 105,285 to 118,961 standard cells, and the
  08:34 netlist from 133,199 to 158,846.
- Hold was not judged, and setup was judged without wires or a clock tree.
