File clock pin arrival
======================

Release 1.1 drives each register file clock pin (``rclk`` and ``wclk`` of the
18 ``fakeregfile_128x64`` macros) from its own ICGx8DC clock gate, with no
buffer between gate and pin. The clock tree step hangs each gate on the net
that feeds a leaf buffer and lets it climb while its file pin arrives after
the register mean at SS or FF. The figures below are from release 1.1 rebuilt
in a clean clone of commit 1bebf47 on 22 December 2026 (clock tree database
22:29, finished layout 22:30, hand-off SPEF 22:32), one corner a session::

    $(PNR_TCL) scripts/file_clock_arrival.tcl SS build/cts/5_cts.odb placement constraints/func.sdc OUTPUT
    $(PNR_TCL) scripts/file_clock_arrival.tcl SS build/route/6_route.odb build/route/6_route.spef constraints/func.sdc OUTPUT
    $(PNR_TCL) scripts/file_clock_arrival.tcl SS build/eco/7_eco.odb build/eco/7_eco.spef constraints/func.sdc OUTPUT
    $(PNR_TCL) scripts/file_clock_arrival.tcl SS build/finish/gambrel_jf.odb build/handoff/gambrel_jf.spef build/handoff/gambrel_jf_func.sdc OUTPUT

The keyword ``placement`` times the clock nets on placement's Steiner trees
with M5's wire values, as the clock tree step does. Arrivals are midway
between early and late at the pin, and the register mean is taken over the
27,258 register clock pins of ``core_clk``.

The file pins are late at SS before routing. On the clock tree database the
pins arrive 33.7 ps before to 39.9 ps after the register mean of 324.3 ps,
and on the finished layout with the hand-off SPEF 32.5 ps before to 34.5 ps
after the mean of 291.3 ps, which is the release record's range. The routed
database and the ECO database give 33.0 ps before to 34.3 ps after. From the
clock tree step to the finished layout the mean falls by 33.0 ps and the pins
fall by 29.6 to 45.0 ps, so routing moves the offsets by -12.0 to +3.4 ps and
makes the worst pin 5.4 ps less late. The routed gate-to-pin nets are
shorter than their half perimeter on placement or within 0.2 um of it (1.5 to
19.1 um, mostly M5 and M6), the slew at the pins falls from 41.4 to 61.6 ps to 39.8 to 49.5 ps, and
the gates' rising clock arc changes by at most 4.5 ps. The arc has no
condition on ``ENA`` or ``SE`` in the Liberty, and it is 52.0 ps at SS for the
worst gate both with ``scan_en`` free, as the clock tree step times it, and
held at 0.

The cause is the clock tree step's reading of the gate's clock arc. Its
``gate_arc_delay`` matches ``CLK \^ -> GCLK \^.*?Delay = ([-0-9.]+)`` against
``report_dcalc``. In Tcl the first quantifier sets the greediness of the whole
expression, so the non-greedy ``.*?`` makes the number's group stop after one
character. A delay of 53.50 ps is read as 5 ps, and 22.41 ps at FF as 2 ps. The
clock tree step was run again on the same placement with each gate's
figures printed after the climb, and it gave exactly the record's -82.6 to
-14.4 ps at SS and -45.3 to -5.8 ps at FF, with arcs of 4 or 5 ps at SS and 1
or 2 ps at FF. In that same session the timer put the worst file pin at
364.3 ps, 39.9 ps after the mean, and 20.6 ps after it at FF. Only 6 gates
climbed, and 30 stayed on a level-5 net that feeds leaf buffers, where a
gate's arc of about 52 ps stands in for a leaf buffer. For the worst gate the
register mean is 22.5 ps after the arrival at its clock pin (268.8 ps, routed),
and the gate's arc and wire add 57.0 ps. The gate-to-pin wire, which the step
leaves out, is 2.9 to 16.8 ps on the estimate and 1.7 to 8.3 ps on the routed
layout. The worst pins are:

.. list-table::
   :header-rows: 1

   * - File clock pin
     - Gate's clock net (driver)
     - Clock tree step, read by the step / timed
     - Routed and extracted
     - Gate arc, wire
     - Gate-to-pin net, routed
   * - ``u_raw_store.lane_group[3].odd_rows.macro/wclk``
     - ``clknet_5_35__f_core_clk`` (BUFx8, fanout 19, 71.9 um)
     - -14.7 / +39.9 ps
     - +34.5 ps
     - 51.8, 5.2 ps
     - 8.0 um (M5 1.5, M6 4.6, M7 1.9)
   * - ``u_raw_store.lane_group[3].odd_rows.macro/rclk``
     - ``clknet_5_35__f_core_clk``
     - -14.5 / +39.5 ps
     - +34.1 ps
     - 52.1, 4.4 ps
     - 5.8 um (M5 2.7, M6 2.8)
   * - ``u_line_buffer.lane_group[3].delayed_rows.macro/wclk``
     - ``clknet_5_35__f_core_clk``
     - -16.9 / +37.5 ps
     - +33.2 ps
     - 51.6, 5.2 ps
     - 8.2 um (M5 3.4, M6 4.7)
   * - ``u_line_buffer.lane_group[3].delayed_rows.macro/rclk``
     - ``clknet_5_35__f_core_clk``
     - -16.9 / +37.0 ps
     - +33.0 ps
     - 52.0, 4.6 ps
     - 6.5 um (M5 2.7, M6 3.6)
   * - ``u_raw_store.lane_group[5].even_rows.macro/rclk``
     - ``clknet_5_24__f_core_clk`` (BUFx12, fanout 20, 87.9 um)
     - -22.9 / +28.8 ps
     - +30.6 ps
     - 51.8, 3.2 ps
     - 3.6 um (M4 0.3, M5 3.3)

Offsets are from the register mean at SS. The figures that the step read
come from its own session, and the timed ones from a session of one corner on
its database. The two earliest pins (``u_raw_store.lane_group[3].even_rows``)
hang on ``clknet_leaf_13_core_clk``, which feeds level-5 buffers, and arrive
32.5 ps before the mean. You can reproduce a line of the table with the
commands above. The fix belongs in ``flow/cts.tcl``: the arc must be read with
a pattern whose first quantifier is greedy, or as the difference of the
arrivals at ``GCLK`` and ``CLK``, and the gate-to-pin wire must be counted. No
layout with such a fix has been built, so its offsets are not known.

Release 1.3
-----------

Release 1.3 reads each gate's arc from ``report_dcalc`` with a pattern that
takes the whole number, adds the gate-to-pin wire from the delay calculation
of the gate's output net, and hangs each gate through a buffer of its own on
the free-running net and buffer size that land its pin nearest the aim
(specification, section "Scan and clock gating"). The arc is not taken as a
difference of arrivals, as the paragraph above allowed: with both corners
loaded the timer gives a clock behind a gate the slow corner's latency at FF
(review row R13-1). Offsets now count from the earliest register that
launches into the file's port. All runs below were made on 23 December 2026.

The guard, seen to stop with release 1.2's pattern. The clock tree step of
commit 542b23d, with only the arc pattern set back to release 1.2's, was run
at 06:26 in a scratch folder on sign-off 10's placement and stopped at the
first gate::

    Error: cts.tcl, 517 cts: u_line_buffer.lane_group\[0\].delayed_rows.write_gate.gate arc read as 4.00 ps at SS, against 46.68 ps between its arrivals

With the released pattern the guard passes on all 36 gates.

The band, seen to fail on release 1.2's layout. ``make file-clock-arrival``
of commit 542b23d was run at 06:25 on sign-off 10's finished layout and
hand-off SPEF, with those files kept as built (``make -o``), at each corner::

    file_clock_arrival: SS 36 file clock pins, offset from their earliest launching register -24.9 to +40.5 ps, band -55 to +10 ps
    Error: file_clock_arrival.tcl, 225 file_clock_arrival: SS 28 file clock pins outside the band of -55 to 10 ps
    file_clock_arrival: FF 36 file clock pins, offset from their earliest launching register -17.9 to +23.6 ps, band -35 to +10 ps
    Error: file_clock_arrival.tcl, 225 file_clock_arrival: FF 19 file clock pins outside the band of -35 to 10 ps

Release 1.3's layout. The clock tree step tried 1,001 hang points and ended
with the pins -25.6 to +8.5 ps from their earliest launching registers at SS
and -15.7 to +5.1 ps at FF on placement's estimate, port registers within
14.6 ps of the mean at SS and the gates' clock pins slewing 21.3 to 48.2 ps
at SS. It chose 20 ``BUFx6f``, 8 ``BUFx8``, 6 ``BUFx12`` and 2 ``BUFx4``. On
the finished layout of 06:43 (DEF sha256 ``0a1aea374799``) with the hand-off
SPEF, ``make file-clock-arrival`` passed at both corners::

    file_clock_arrival: SS 36 file clock pins, offset from their earliest launching register -24.5 to +5.7 ps, band -55 to +10 ps
    file_clock_arrival: FF 36 file clock pins, offset from their earliest launching register -17.6 to +1.0 ps, band -35 to +10 ps

.. list-table::
   :header-rows: 1

   * - File clock pin
     - Hang net, buffer
     - SS / FF offset
     - Arc, wire at SS
     - Input setup at SS, hold at FF
   * - ``u_raw_store.lane_group[0].odd_rows.macro/rclk``, latest
     - ``clknet_2_0_0_core_clk``, ``BUFx12``
     - +5.7 / +1.0 ps
     - 43.4, 4.3 ps
     - +317.9, +30.2 ps
   * - ``u_line_buffer.lane_group[0].delayed_rows.macro/wclk``
     - ``clknet_5_8_0_core_clk``, ``BUFx6f``
     - +1.6 / -2.6 ps
     - 42.3, 2.3 ps
     - +373.5, +14.4 ps
   * - ``u_raw_store.lane_group[2].odd_rows.macro/wclk``
     - ``clknet_2_4_0_core_clk``, ``BUFx8``
     - -21.8 / -15.1 ps
     - 41.9, 8.6 ps
     - +327.3, +23.9 ps
   * - ``u_raw_store.lane_group[3].even_rows.macro/wclk``, earliest
     - ``clknet_2_2_0_core_clk``, ``BUFx8``
     - -24.5 / -17.6 ps
     - 45.4, 3.6 ps
     - +345.9, +16.3 ps

The earliest pin, ``u_raw_store.lane_group[3].even_rows.macro/wclk``, has
+345.9 ps of setup slack into its file at SS, and the worst setup into any
file is +266.6 ps at SS (``u_raw_store.lane_group[1].odd_rows``). The worst
hold at a file input is +14.4 ps at FF. Against the register mean the pins
lie -24.1 to +12.5 ps at SS, because a file's launching registers can sit on
a leaf up to 30 ps from the mean. A pin's offset at SS on the step's
estimate lies 6.9 ps below to 4.0 ps above its offset on the finished
layout, well inside the band's room on either side of the aim.
