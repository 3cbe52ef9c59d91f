Design review
=============

The plan was reviewed before design work by readers who had only the
statement of work and the plan, and who worked concrete cases through it. A
second reading of the plan added the case R2-1. The rows R3-1 and R3-2 come
from runs of the built design that changed the plan. These two changes and
the pass clock of the 18-lane build were then reviewed by a reader who had
only the statement of work, the specification and the interface, and who
worked their figures and cases through by hand. Its findings are the rows
from R4-1 on. Each was checked against the RTL, the testbench, the
constraints and the run records before it was taken. The rows from R11-1 on
come from one reading of the plan's release 1.1 change, the clock gates on
the register files' ports, held before the change was made, and the rows
from R12-1 on from one reading of release 1.2's decap and spare cells,
held the same way, the rows from R13-1 on from one reading of release
1.3's change to the file clock gates and the setup margin, and the rows from
R14-1 on from one reading of release 1.4's metal-only change on the spares,
held before the change was made, whose runs are those of commit e7f9d3e.
The rows R15-1 and R15-2 are two faults of the register port that
simulation of the port found in releases 1.3 and 1.4, and the rows from
R15-3 to R15-8 come from one reading of release 1.5's change, held after
the change was made, by a reader who had only the statement of work, the
specification, the interface and the integration notes. R15-9 comes from
the mutant check of sign-off 15. Each row gives the
failing case, its severity, the fix that the specification now carries or the
reason for none, and the test or run that covers it. The runs are listed in
``runs/``, and the bench runs are named by their ``+test`` value.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 26 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Every signal pin of the SRAM is on one 33.6 um edge. Nine macros turned
       to face the core from under the top edge need 302 um of a 202 um edge,
       and their M4 supply stripes would run parallel to the M5 straps.
     - floorplan
     - Macros stay upright (R0 or MY) in triplets, pin edges facing a shared
       channel of about 8 um that opens toward the lane group.
     - Floorplan check in CI (orientation, channels, keep-outs); sign-off
       checks ``macros`` and ``grid``.
   * - DR-2
     - With a refit re-read delay of 9 rows, row 16 enters the refit sums
       before the mask from a seed at ring 10 reaches it, so rho(8), the
       modulation and every pass-3 jet differ from the model.
     - function
     - The re-read delay D is odd and at least the depth from a row's read to
       the final mask of the row seven rows earlier. The specification derives
       D from the built pipeline.
     - Bench run ``edges`` (masks reaching back two rings, at the seam and
       away from it).
   * - DR-3
     - With a 32-cycle solve and D of 13 to 15, the refit solve of event e
       runs past cycle 204, when the same solver must start the fit solve of
       event e+1.
     - schedule
     - Each solve takes a fixed slot of at most 24 cycles, and
       T1 + D + 2 + Ts is at most 76.
     - Bench run ``workload`` at 140-cycle spacing with every jet compared.
   * - DR-4
     - A single refit set gives the first event after a reset a reset-value
       background, and at 280-cycle spacing gives event e+1 the background of
       event e.
     - function
     - Two refit sets alternate by event parity. Each is written by its own
       event's refit and read only by its own pass 3.
     - Bench runs ``edges`` (first event after reset) and ``spacing`` (280
       and 420 cycles between events with different backgrounds).
   * - DR-5
     - A threshold written at cycle 200 reaches the pass 3 of an event that
       started at cycle 0 through a single latched set.
     - function
     - A four-entry settings file indexed by the raw-store slot. Every pass
       and seed judgement reads its own event's entry.
     - Bench run ``settings`` (changes between back-to-back events and a
       write that meets an event start).
   * - DR-6
     - A seed at bin 0 needs bins 70 and 71 from the odd row. Judging both
       halves together gives 36 candidates a cycle, and judging them apart
       without held seam values counts the wrong ring in two columns.
     - function
     - The even half is judged on the cycle after the odd row that completes
       it and the odd half one cycle later, with the seam values held.
     - Bench run ``seam`` (jets at bins 0, 1, 34, 35, 36, 37, 70 and 71, and
       a ring of alternating 100 and 50).
   * - DR-7
     - Pass-3 rows 0 to 9 subtracted line-buffer words that were never
       written, and rings 30 and 31 never lost rows 54 to 57.
     - function
     - The window unit runs 68 steps, clears its sums at step 0, adds zero
       rows at steps 64 to 67 and subtracts buffered rows only from step 10.
     - Bench run ``edges`` (jets at eta 0, 1, 30 and 31) and the four-state
       simulation.
   * - DR-8
     - A core reset that clears the acknowledge after the bridge's first
       synchronizer stage has sampled it completes the access with read data
       zero.
     - interface
     - Once raised, the core's acknowledge and read data hold until the
       request falls, even through a core reset. A request during a core
       reset waits for it to end.
     - Bench runs ``core_reset`` and ``cfg_reset``.
   * - DR-9
     - At 18 lanes a spacing of 140 cycles overlaps pass 3 of the previous
       event, and the workload gives 280 cycles per event against the limit
       of 140.
     - target
     - The spacing rule counts periods. Only the 36-lane build meets the
       completion target, and 18 lanes is a capacity fallback.
     - ``make bench-lanes18``, the ten bench runs of the 18-lane build at
       its period of 280 cycles, outside sign-off.
   * - DR-10
     - Bumps 50 um apart, each fed as one point, give 3.1 to 4.2% of static
       drop at the planned power density.
     - target
     - Bumps at most 40 um apart per rail, each fed as points along its pad
       on the M9 straps.
     - Sign-off check ``ir`` on the routed layout with those sources.
   * - DR-11
     - Every SRAM input needs 50 ps of hold at every corner against about
       30 ps of clock to Q from a flop beside it, on about 1,370 pins.
     - timing
     - Unused data bits are tied off, the SRAM clock pins hang on the
       register tree, and hold buffers stay in the pin channels.
     - Sign-off check ``slack`` (hold at FF), and the hold buffer count in
       the run records.
   * - DR-12
     - The plan's state comes to 19,000 to 24,000 flops, more than 31 chains
       of 600 hold, and 18,000 scan flops alone take 6,560 um2.
     - capacity
     - Flops counted at 20,000 or more, chains of at most 750, and LANES kept
       at 36 while synthesis gives at most about 110,000 cells.
     - Cell and flop count by unit in the synthesis record, and the scan
       shift simulation through every chain.
   * - R2-1
     - An event whose ``tower_valid`` drops in cycle 20, or that sees a second
       start in cycle 40, has no defined outcome. Its missing rows leave an
       older event's towers in the raw store, which passes 2 and 3 read.
     - function
     - An accepted event without 64 consecutive valid rows, or with a second
       start among them, is broken. It is counted and sends no jets, the
       second start is dropped and counted, and the first start still counts
       for spacing.
     - Bench run ``broken``.
   * - R3-1
     - The first full synthesis gave 28,264 flops. The plan's 31 core chains
       would hold 910 flops each against the limit of 750.
     - capacity
     - 40 chains, 39 on ``core_clk`` of at most 699 flops and one on
       ``cfg_clk``, on ``scan_in[39:0]`` and ``scan_out[39:0]``.
     - The floorplan check with chains and the scan shift simulation of all
       40 chains.
   * - R3-2
     - The workload draws 214 mW at TT, against the plan's 50 to 70 mW, so a
       grid and bump pattern sized for the plan drop 5.8% on VDD. The SRAMs'
       Liberty power, 156 mW, sits in 18 small blocks at the die's edges.
     - target
     - M7 straps every 2.09 um over each SRAM, M5 straps 0.216 um wide and
       core M7 every 10.8 um. The bumps are unchanged.
     - Sign-off check ``ir``: VDD 2.72%, VSS 2.16% (sign-off 3).
   * - R4-1
     - The section "Power grid" gave the SRAM load of the drop analysis two
       ways, 7.7 mW on top of 1.0 mW and 1.0 mW per SRAM. For the block these
       are 213.1 mW and 74.6 mW (power report of sign-off 3), and whether the
       drop passes depends on which one is meant.
     - document
     - The section states once that the drop analysis draws each SRAM's
       Liberty power plus 1.0 mW, 8.7 mW per SRAM, which is stricter than the
       statement of work's 1.0 mW, and gives the margin of 0.28% of the
       0.7 V supply.
     - Sign-off check ``ir``: VDD 2.72%, VSS 2.16% with 156.5 mW in the SRAMs
       (sign-off 3).
   * - R4-2
     - Two clock pins, two edges, 1.3 pJ and 1.403 GHz give 7.3 mW, not the
       7.7 mW that the section said follows from them.
     - document
     - The Liberty view charges 1.345 pJ an edge, 7.55 mW, and leakage of
       0.13 mW and the other pins bring it to 7.7 mW.
     - Instance power table of sign-off 3.
   * - R4-3
     - Core M5 straps alternate every 5.4 um, so the 8 um channel between raw
       store A and B can hold a strap of one rail only, and the rails of its
       rows would not reach the grid. In the layout of sign-off 3 this is so
       in all six channels, and the power grid step adds the missing rail's
       strap near the channel's centre.
     - none in the design
     - No change to the grid. The specification states the rule, and
       ``make check-straps`` requires a strap of each rail in every channel.
     - The channel strap check on the layout of sign-off 3, which passes and
       fails on a copy with one channel's VSS strap removed (run record
       "Review 4 checks"). Sign-off checks ``grid`` and ``routing``.
   * - R4-4
     - At 18 lanes the subtraction lanes were on neither clock list, and the
       text put the register that joins the two halves on the pass clock
       alone. Such a register sees only the second half, so tower lanes 0 to
       17 of every row would be lost.
     - document
     - The RTL holds the first half in a ``core_clk`` register, and the
       section "18-lane build" now gives the clock of every unit and how the
       constraints time the paths between the two clocks.
     - ``make bench-lanes18``, every jet of the ten runs compared with the
       model.
   * - R4-5
     - "Every SRAM runs both ports on the core clock" is untrue at 18 lanes,
       where the raw store reads and the line buffer run on the pass clock.
     - document
     - The sentence covers the 36-lane build, and the 18-lane section gives
       the clock of each port. The Liberty view has no check between the
       read and write clocks, and no address is read as it is written.
     - ``make bench-lanes18``. The 18-lane build has no timing run.
   * - R4-6
     - Every scan stage inverts, so a tester must know the parity of each
       chain's length to predict ``scan_out``, and only "about 725" flops a
       chain was given.
     - interface
     - The interface states the parity rule and points to the integration
       notes for the lengths.
     - Scan shift simulation of all 40 chains, which takes each chain's
       length and inversion from the stitch report.
   * - R4-7
     - Nothing said that the pass clock gate of the 18-lane build passes every
       edge in scan shift.
     - document
     - The section "Scan and clock gating" states that its test enable is
       ``scan_en``, as the RTL has it.
     - None. The 18-lane build has no scan insertion or shift simulation.
   * - R4-8
     - The 3% drop limit named no supply, so it could be read as 18.9 mV or
       21 mV.
     - document
     - The limit is 3% of the 0.7 V supply that the drop analysis uses,
       21 mV.
     - Sign-off check ``ir``: 19.0 mV is 2.72% (sign-off 3).
   * - R4-9
     - "VDD and VSS alternating" on the 20 um grid reads as a checkerboard,
       with twice as many bumps a rail as the feed points have. They have 26
       bumps a rail, each 40 um from the next of its rail, and every pad over
       two M9 straps of its rail.
     - interface
     - The section "Power grid" gives the bump pattern and the eight feed
       points of each bump.
     - The 208 feed points of each rail that the power grid step writes and
       sign-off check ``ir`` uses.
   * - R4-10
     - Nothing said whether the pass clock runs during a core reset, nor how
       the constraints see it. A gate that stayed shut during the reset would
       leave the pass clock units without one.
     - document
     - The gate passes every edge during a core reset. The pass clock is
       ``core_clk`` through the gate, so every path is timed in one core
       period and no multicycle path is declared.
     - Bench run ``core_reset`` at 18 lanes and the four-state runs of the
       18-lane build (run record "18-lane build").
   * - R4-11
     - The text put the refit solve and the jet words one cycle after a
       late-starting event needs them, which gives 263 and a latency of 686,
       against 262 and 685 in the table.
     - document
     - They come in the cycle that a late-starting event needs, one cycle
       after an early one, as the sequencer decodes them.
     - ``make bench-lanes18``: latency 685 for every event on both pass clock
       edges.
   * - R4-12
     - Nothing required the 18-lane bench to start events on both pass clock
       edges. The runs did so (spacing 7 and 1, edges 6 and 6, settings 24
       and 12 events on the two edges, run record "Review 4 checks"), but no
       check held them to it.
     - verification
     - The bench counts compared events by start edge in every 18-lane run,
       and the spacing run fails if either count is zero.
     - ``make bench-lanes18`` (passes) and ``make bench-lanes18-one-edge``,
       which makes every gap even and must fail.
   * - R4-13
     - The straps now carry the SRAM current, and no current-density limit is
       stated or checked.
     - target
     - None. The kit gives no current-density rule, and the drop analysis
       does not judge it. The specification lists it as unchecked.
     - None.
   * - R11-1
     - Release 1.1: a port's address and write-data registers behind the
       macro pin's gate, enabled by the registered enable, load one access
       late. Raw store A then takes the odd row's data and address, and the
       line buffer's first write of each pass 3 goes to address 64.
     - function
     - Only the macro pin's gate takes the registered enable. The enable,
       address, write-data and read-data registers stay on the free-running
       clock (``rtl/sram_2port.v``).
     - The locked bench's ten runs on the RTL, on the synthesized and on the
       final netlist (sign-off checks ``bench`` and ``gatesim``), the
       equivalence checks, and ``make regfile-gate``, which compares the
       wrapper's read data with the gates working and held open (run record
       "Release 1.1").
   * - R11-2
     - Release 1.1: a bare ICGx1 gives the 25 fF file clock pin 357 ps of
       slew at SS, over the 227 ps maximum transition, and moves the file
       clock 50 to 70 ps late at FF, against its 50 ps input hold.
     - timing
     - The gate is ICGx8DC (26 to 33 ps of slew at TT, 38 to 53 ps at SS
       alone at 27 fF), and the clock tree step hangs it where the file's
       buffer stood.
     - Sign-off checks ``clocks``, ``electrical`` and hold at FF; the file pin
       arrivals and slews of the clock report at SS, TT and FF (run record
       "Release 1.1").
   * - R11-3
     - Release 1.1: the released clock tree step took every macro clock pin
       off its net and searched that net for register leaves. Behind a gate
       it finds none and stops, and would have put both pins of a file on
       one ungated buffer.
     - flow
     - The step takes the gates' clock pins off the tree, stops if a file
       pin has no gate of its own, hangs each gate on the net above the
       nearest leaf and moves it up while its file pin arrives late at SS or
       FF. The closing count of file pin arrivals stays (``flow/cts.tcl``).
     - The layout run through routing and ECO, sign-off checks ``clocks``,
       ``slack`` and ``equiv``, and the clock report's file pin arrivals
       and file input slacks at SS, TT and FF (run record "Release 1.1").
   * - R11-4
     - Release 1.1: a bench that counts each macro's clock edges against its
       enabled accesses would reach inside the design, and an extra bench
       does not count at a release.
     - verification
     - The locked bench judges function at the ports, and the power goal of
       the project's sign-off configuration (at most 150 mW) judges the
       gates' effect. ``make regfile-gate`` runs the wrapper alone, outside
       sign-off: each file clock pin must see an edge on exactly the cycles
       whose registered enable is 1, and the read data must not change when
       the gates' test pin holds them open. The mutant check draws a stuck
       test pin on a read gate and keeps it as a survivor, which leaves the
       check at 25 of 30 and open (``tb/pending``).
     - Sign-off checks ``bench`` and ``goals``; ``make regfile-gate`` and
       ``make regfile-gate-fault``; the mutant check, open.
   * - R12-1
     - Release 1.2: spare flops added after the chains are stitched stand on
       no chain, so the floorplan check's scan count fails and the shift
       simulation finds more scan flops than the chain list holds. Added
       earlier with scan enable tied low, they load their tied data in shift
       and break their chains.
     - fault
     - The spare flops are placed before stitching, with ``SE`` on
       ``scan_en`` and only ``D`` tied, and join the 40 chains (700 or 701
       flops each, ``flow/spares.tcl``).
     - The floorplan check's scan count and spare groups, ``make
       scan-shift`` through all 40 chains, and sign-off checks
       ``structure`` and ``gatesim`` (run record "Release 1.2").
   * - R12-2
     - Release 1.2: decap placed before routing takes the sites of the route
       stage's hold repair and of the ECO stage, which legalizes only new
       cells. Decap filled after routing is judged only by sign-off, because
       the flow's own check reads the router's report from before the fill.
     - risk
     - Decap fills the gaps in the finish stage after the last repair. The
       router's DRC check runs on the filled rows, each decap that a
       violation touches is swapped for filler, and the check runs again and
       writes ``finish_drc.rpt`` before the database, which the flow check
       reads with the ECO stage's report.
     - The flow check in CI and sign-off checks ``routing`` and ``drc``.
   * - R12-3
     - Release 1.2: decap is at least four sites wide, so gaps of one to
       three sites take filler, and tiles beside the notch, the macro halos,
       the pin channels and the core's last column can end with filler alone.
     - risk
     - The floorplan places a fixed DECAPx1 beside each tap and one in each
       20 um tile with rows that holds no tap, so every such tile holds decap
       before placement.
     - ``make decap-report``, which fails on a tile with rows and no decap
       or a block share under 25%.
   * - R12-4
     - Release 1.2: sign-off's DRC check counts 100 windows drawn anew for
       each layout and leaves the stock rules unjudged, so two layouts are
       compared on different windows, and decap adds diffusion and gate
       shapes that filler lacks.
     - risk
     - The kit's deck runs on one fixed set of 21 windows on release 1.1's
       layout and on release 1.2's, since it did not finish on the whole die
       in reach, and ``scripts/drc_compare.py`` fails on a rule with markers
       that release 1.1 lacks and traces each rise to its cells.
     - That run, recorded rule by rule (run record "DRC by rule"), and
       sign-off's ``drc`` check.
   * - R13-1
     - Release 1.3: with both corners loaded, the timer gives a clock behind
       a gate the slow corner's latency at FF, so a gate arc taken as a
       difference of arrivals reads about 90 ps at FF against 22 ps, and
       every gate would climb to the trunk. Release 1.2's own pattern read a
       53.5 ps arc as 5 ps.
     - flow
     - The clock tree step reads each arc from the delay calculation with a
       pattern that takes the whole number, and the gate-to-pin wire from
       the delay calculation of that net. A guard compares the SS arc with
       the arrival difference at SS, with the derates set aside, and stops
       on a mismatch over 1 ps. The other patterns that read numbers from
       reports were searched and eleven made strict.
     - The guard stopping the step with release 1.2's pattern (4.00 ps read
       against 46.68 ps), and ``make file-clock-arrival`` at SS and FF on the
       finished layout (run record "Release 1.3").
   * - R13-2
     - Release 1.3: one level of the tree is 40 to 60 ps at SS, so climbing
       whole levels lands a pin tens of ps from its aim, and the block's
       mean is the wrong reference for a file's input hold.
     - flow
     - Each gate tries the free-running nets above the registers that launch
       into its port with seven buffer sizes and keeps the pair nearest the
       aim, against the earliest launching register. The specification
       gives the aim and a band at SS and FF, each wider than a level, and
       ``make file-clock-arrival`` fails outside it.
     - ``make file-clock-arrival`` failing on release 1.2's layout (28 pins
       outside at SS, 19 at FF) and passing on release 1.3's, and sign-off's
       hold at FF (run record "Release 1.3").
   * - R13-3
     - Release 1.3: an ICGx8DC clock pin loads a net like seven ``BUFx8``
       inputs, and the tree builder never saw the gates, so gates hung
       higher slow every register under that net, with 6.5 ps of port skew
       headroom left.
     - flow
     - Each gate is driven by a buffer of its own, placed beside the hang
       net's load nearest the gate, so the tree takes one small pin and no
       long stub. The step reports port register skew and every gate's clock
       pin slew at SS after the gates are hung and stops past sign-off's bars.
     - That stop in the clock tree step, and sign-off checks ``clocks`` and
       ``electrical`` (run record "Release 1.3").
   * - R13-4
     - Release 1.3: setup at SS fell to +4.44 ps in sign-off and +0.16 ps in
       the router's timer, because the repair stages fix setup only to zero,
       and the plan had frozen the decap that its first fix would move.
     - timing
     - The clock tree and global route stages repair setup to a 15 ps
       margin in the router's timer and the ECO stage to 8 ps, with the cost
       in cells, power and hold in the record. Decap keeps release 1.2's
       places, since the new clock tree step and the margin met the targets
       without moving it.
     - Sign-off's ``slack`` check, the decap report and the DRC comparison
       against release 1.2 (run record "Release 1.3").
   * - R13-5
     - Release 1.3: a test that feeds each report parser a saved report is a
       test of the build scripts, which the requirements put out of scope,
       and the saved reports are the tools' own output.
     - conflict
     - No parser tests. The guard of R13-1 and the arrival script on the
       finished layout are the evidence.
     - The guard and ``make file-clock-arrival`` (run record "Release 1.3").
   * - R14-1
     - Release 1.4: an incremental detailed route of the changed nets also
       moves neighbours and clock trunks, so nets rerouted pass a bound drawn
       from the change, and moved clock wires shift arrivals against +9.43 ps
       of hold at FF and a file clock pin at +5.7 ps of its +10 ps band, with
       no cell left to repair a miss but more spares.
     - fault
     - Every unchanged net keeps its wires, the clock nets among them. The
       24 changed nets are routed in a scratch copy of the layout in which
       every other net is held as special wiring, and their wires are
       spliced in. No neighbour moved. The bound of 24 counts the changed
       nets and both tie nets.
     - The ECO configuration's ``frozen`` check and ``nets_rerouted`` goal,
       and its ``slack`` and ``clocks`` checks (run record "Release 1.4").
   * - R14-2
     - Release 1.4: the patched RTL draws release 1.3's five survivors again,
       so the mutant check fails under the ECO's own name, which release
       1.3's pending row does not cover, and the run ends SIGNOFF FAIL.
     - fault
     - A pending row ``gambrel_jf_eco1:mutants:all`` with release 1.3's
       'tool:' reason and the same stand-in, and a CI lane that runs lock,
       design, bench, coverage and mutants of the ECO.
     - The ECO's ``make signoff`` run and the CI time record (run record
       "Release 1.4").
   * - R14-3
     - Release 1.4: one spare group cannot drive both ends of the change. A
       logic spare is RVT with 23 fF of maximum capacitance at SS, and the
       register port and ``send_allowed`` stand about 120 um apart.
     - risk
     - Two groups, ``spare_g44`` at the register port and ``spare_g39`` beside
       ``send_allowed``, with the complement of ``jet_enable`` carried on
       ``spare_g44_buf_1`` (``BUFx4``). The specification maps each term to
       its cell with the span of its pins.
     - The ECO's ``electrical`` and ``slack`` checks, and the specification's
       spare table (run record "Release 1.4").
   * - R14-4
     - Release 1.4: the committed 18-lane bench and four-state runs read the
       unpatched RTL, so a patch that gates ``send_allowed`` but leaves
       ``send_due`` ungated passes every CI part and both sign-off runs.
     - fault
     - ECO versions of both targets take the patched RTL and bench, and hold
       the sample-cycle cases at the 18-lane sample cycle. The 18-lane ECO
       bench fails on a copy whose ``send_due`` is left ungated.
     - ``make bench-lanes18-eco1`` and ``make four-state-lanes18-eco1`` in CI
       (run record "Release 1.4").
   * - R14-5
     - Release 1.4: renaming the spare flop for the equivalence checks makes
       the frozen check count one cell removed and one added, so placement
       and the clock tree fail and two goals of 0 are missed.
     - fault
     - The flop keeps its name ``spare_g44_flop``. A run of ``frozen``,
       ``equiv`` and ``rtl`` on a scratch copy of the ECO's first finished
       layout, before any check or view was built on it, passed all three
       with the flop matched to ``u_cfg_regs.jet_enable``, so ``except``
       stays empty.
     - That run, and the ECO's ``frozen``, ``equiv`` and ``rtl`` checks (run
       record "Release 1.4").

   * - R15-1
     - Releases 1.3 and 1.4: the master reads ``CONTROL``, samples
       ``cfg_ack`` high and keeps ``cfg_req`` high for 6 more cycles,
       while a configuration reset of three cycles falls just after the
       sample. Once the core's acknowledge has fallen, the bridge takes the
       held request as new and reads ``CONTROL`` again, and that
       acknowledge answers the next request, a read of ``MASK_THRESHOLD``,
       with 0x7. That read, or a write in its place, is never performed,
       and a write driven during the hold is performed unasked.
     - fault
     - The bridge marks a request as answered when it raises ``cfg_ack``
       and clears the mark when it sees ``cfg_req`` low. Its reset leaves
       the mark, and no access starts while it is set.
     - ``make bench-cfg-port`` (``held_request``, holds of 1 to 16 cycles
       followed by a read, a write and changed inputs), at 36 and 18 lanes
       and in the four-state simulator (run record "Release 1.5").
   * - R15-2
     - Releases 1.3 and 1.4: both resets low from power-up, the core out of
       reset after 6 to 10 ns and the bridge's reset acting after 20 to
       30 ns. The core takes the bridge's request as it powered up and
       writes its power-up address and data, so ``CONTROL`` or
       ``MASK_THRESHOLD`` reads a value that nobody wrote, and a four-state
       run gives unknown read data and jet outputs.
     - fault
     - The core samples ``cfg_rst_n`` through a synchronizer of its own and
       takes an access only once that reset is released and the request has
       been seen low (``bridge_ready``). A core reset leaves the flag.
     - ``make bench-cfg-port`` (``power_up``, the bridge's registers given
       a bad power-up value) and ``make four-state-cfg-port`` (run record
       "Release 1.5").
   * - R15-3
     - Release 1.5: the bridge's mark is unknown at power-up. A master that
       holds ``cfg_req`` high from power-up is never served if the mark
       powers up set, and a four-state run gives unknown ``cfg_ack``.
     - fault
     - No change to the design, because the bridge cannot tell this case
       from a request held through a configuration reset. The interface
       requires ``cfg_req`` low on at least one ``cfg_clk`` edge of the
       configuration reset at power-up, where the mark clears.
     - The four-state runs of ``make four-state-cfg-port`` hold
       ``cfg_req`` low at power-up. No run holds it high.
   * - R15-4
     - Release 1.5: if ``bridge_ready`` changed only outside a core reset,
       a flag that powered up set would let the core take the bridge's
       power-up write on its first edge out of reset.
     - risk
     - The flag follows the core's copy of ``cfg_rst_n`` on every core
       edge, in a core reset too, and the specification says so.
     - ``make bench-cfg-port`` (``power_up``) with the core released before
       the bridge's reset acts.
   * - R15-5
     - Release 1.5: a reset port that changes within the setup or hold window
       of an edge can be taken one edge earlier or later, so the interface's
       edge counts after a reset can be off by one.
     - conflict
     - The interface says that the counts can move by one edge in that
       case.
     - None. The simulator does not model metastability.
   * - R15-6
     - Release 1.5: ``cfg_clk`` may stop, but the configuration reset acts on
       its edges. A reset pulse while it is stopped resets nothing.
     - conflict
     - The interface says that ``cfg_clk`` must run during a configuration
       reset.
     - The power-up runs of ``make bench-cfg-port`` start ``cfg_clk`` late
       and release ``cfg_rst_n`` only after three of its edges.
   * - R15-7
     - Release 1.5: an access that the core took just before a core reset
       has no stated outcome.
     - conflict
     - The core's acknowledge and read data are cleared by the request, not
       by the reset, so the access is acknowledged once, and a write taken
       so is undone by the reset. The interface says so.
     - None that places a core reset inside that window. The ``core_reset``
       runs cover a request waiting through the reset.
   * - R15-8
     - Release 1.5: the integration notes still gave release 1.3's figures
       and release 1.4's views and spare cells.
     - conflict
     - The tables are written again from release 1.5's layout and the
       release paragraphs rewritten.
     - ``make integration-tables`` on release 1.5's layout (run record
       "Release 1.5").
   * - R15-9
     - Releases 1.3 and 1.4, and the mutant check on release 1.5: a write
       raised just after ``cfg_rst_n`` falls and dropped before the reset
       ends is performed, because the bridge starts it on its next edge,
       before its reset acts, and the core takes it. The port takes a
       transfer while the logic behind it is in reset. On release 1.5 the
       mutants that hold the core's copy of ``cfg_rst_n`` released or
       ``bridge_ready`` set survived every bench run.
     - fault
     - Release 1.5's ``bridge_ready`` clears two core cycles after the port
       falls, before the bridge can start a request. The interface states
       the outcome.
     - Bench ``cfg_reset``, whose last part raises these requests and fails
       on release 1.4's sources and on both mutants (run record "Release
       1.5").

The testbench patch ``tb/gambrel_jf_tb.patch`` changes these expectations
of the frozen testbench, as release 1.4's patch did. No check is removed or
weakened.

- ``ID`` reads 0x474A4603, not 0x474A4601, because its low byte is the
  design revision, 0x03 for release 1.5.
- ``CONTROL`` resets to 0x7, not 0x3, in the registers run and in the first
  read after a core reset, because ``jet_enable`` resets to 1.
- ``CONTROL``'s writable mask is 0x7, not 0x3, so the registers run's bit
  patterns and walking bit cover bit 2.
- Every read of ``CONTROL`` (the shared settings check and the read cut by a
  configuration reset) expects bit 2 from the bench's model of
  ``jet_enable``.
- Every ``CONTROL`` write of the older runs carries bit 2 at its current
  value, and the registers run's last write is 0x6, not 0x2, so those runs
  still send their jets and compare them.
- The jet monitor expects no word from an event that sampled ``jet_enable``
  low, and fails on any word from it, as it still fails on part of an
  event's words.


The patch also adds the runs ``jet_enable`` and ``sample_edge`` (release
1.4's), and ends the ``cfg_reset`` run with requests raised during a
configuration reset (R15-9), since the sign-off command takes at most
twelve runs.
