Hand-off views
==============

Run
---

``make handoff`` wrote the views from the layout of 15:43, the layout that
sign-off 3 passed (its finished DEF has the same sha256 as the one sign-off 3
read). No layout stage ran again: every stage's inputs matched their digests.
``make handoff-check`` then read each view back, with OpenSTA at two sessions
of two threads, and ``make integration-tables`` wrote the tables of the
integration notes.

Parasitics
----------

The first read-back of the old views gave a worst setup of +10.18 ps at SS,
6.5 ps under sign-off's +16.68 ps, on the same layout. The cause was the SPEF:
the router's own extractor finds 641,315 couplings where the extraction of
sign-off finds 1,649,415, and the router's timer read the sign-off SPEF at
+15.65 ps. The hand-off SPEF is now extracted by OpenROAD from the finished
DEF with the kit's via resistances and rules, and it equals sign-off 3's SPEF
in every line but the date.

The constraints are now written after that SPEF is read, so the register
nearest the mean clock arrival is chosen with wires. Without them the port
budgets of ``cfg_clk`` referred to ``u_cfg_bridge.read_data[17]``, and with
them to ``read_data[25]``, the register that sign-off 3 chose at SS.

Timing read-back
----------------

The router's timer, reading the new netlist, SPEF and SDCs, still missed
sign-off in func at TT (-9.87 ps) and FF and in shift at SS (-4.41 ps)::

    handoff_check: setup: sign-off +239.97 ps, read-back +229.26 ps, -10.71 ps apart
    handoff_check: MISS setup read back -10.71 ps from sign-off, over 2.0 ps

The worst path at FF there is ``jet_data[25]``. The router's timer takes the
early arrival of an output delay's reference pin for setup, 158.4 ps, with
11.1 ps of reconvergence credit, where sign-off takes its late arrival,
180.3 ps. The read-back therefore runs in OpenSTA, as sign-off does, and
OpenSTA gives the sign-off figures to 1.9 ps or better.

OpenSTA with the kit's sequential Liberty as shipped then left 22,498
registers of shift mode unconstrained, because it passes no rising edge
through a clock gate whose test enable is held at 1. The check reads a copy
of those nine libraries without the ``when`` condition of each clock gate's
``CLK`` to ``GCLK`` arc, which is the copy sign-off 3 read.

=====  ======  ===============  ================  ==============  ===============
Mode   Corner  Setup, sign-off  Setup, read-back  Hold, sign-off  Hold, read-back
=====  ======  ===============  ================  ==============  ===============
func   SS      +16.68           +16.68 (+0.00)    +19.01          +19.01 (+0.00)
func   TT      +188.35          +186.71 (-1.64)   +10.76          +10.75 (-0.00)
func   FF      +239.97          +238.09 (-1.88)   +7.45           +7.45 (-0.00)
shift  SS      +2377.61         +2377.61 (+0.00)  +19.01          +19.01 (+0.00)
shift  TT      +2486.25         +2486.25 (+0.00)  +10.76          +10.75 (-0.00)
shift  FF      +2540.95         +2540.99 (+0.04)  +7.45           +7.45 (-0.00)
=====  ======  ===============  ================  ==============  ===============

Times are in ps. The router's timer gave, for comparison, setup +15.65,
+178.48 and +229.26 ps in func and +2373.20, +2484.59 and +2540.80 ps in
shift at SS, TT and FF, and the same hold as OpenSTA within 0.03 ps.

Neither the SPEF nor the SDCs gave a warning on their read, neither SDC
sources a file, and no endpoint is unconstrained. The TT and FF differences of up to 1.9 ps come from the
SDC's single reference register, which was chosen at SS, where sign-off
chooses one at each corner. At FF it sees the clock 3.3 ps later than
sign-off's register there, and the worst tower input loses that much.

Clock report
------------

``make clock-report`` gave a mean insertion delay of ``core_clk`` of 275.2,
206.2 and 167.5 ps at SS, TT and FF, where sign-off 3 gave 275.1, 206.2 and
167.5 ps, and a skew of 31.4 ps at SS against sign-off's 31.4 ps. The means
of ``cfg_clk`` are 55.2, 40.6 and 32.8 ps against 55.2, 40.6 and 32.8 ps.

One-instance top
----------------

``tests/handoff/top.v`` holds one instance of the block, and
``tests/handoff/top.sdc`` sets the budgets of ``constraints/func.sdc`` at its
ports against a chip-side clock with the block's early and late mean
insertion delay. The block's clocks are propagated. With ideal clocks, the
first try, OpenSTA and the router both took the model's clock tree delay off
every capture edge (``macro clock tree delay -231.12``), and the tower inputs
read -120.65 ps against +97.97 ps flat.

Worst port slack by interface, flat (netlist, SPEF and SDC) against the top
(Liberty model and ``tests/handoff/top.sdc``), in OpenSTA:

======  ================  ==========  =========  =========  ========
Corner  Interface         Setup flat  Setup top  Hold flat  Hold top
======  ================  ==========  =========  =========  ========
SS      tower inputs      +97.97      +98.32     +39.28     +39.55
SS      jet outputs       +143.33     +125.00    +125.87    +104.79
SS      register inputs   +4880.66    +4880.70   +35.10     +34.76
SS      register outputs  +5001.24    +5003.60   +136.14    +137.01
TT      tower inputs      +186.71     +189.03    +28.49     +27.29
TT      jet outputs       +206.96     +191.29    +83.84     +69.84
TT      register inputs   +4986.25    +4986.06   +17.80     +17.62
TT      register outputs  +5072.01    +5073.14   +88.41     +88.87
FF      tower inputs      +238.09     +242.49    +19.83     +17.00
FF      jet outputs       +243.35     +228.19    +58.74     +49.24
FF      register inputs   +5041.00    +5041.01   +10.81     +10.81
FF      register outputs  +5111.50    +5112.02   +60.75     +60.86
======  ================  ==========  =========  =========  ========

Times are in ps. The check fails here, on the jet outputs at every corner,
the tower inputs at TT and FF and the register outputs' setup at SS.

- The jet outputs read 9.5 to 21.1 ps lower at the top. The SDC times an
  output against one register's clock pin, and OpenSTA takes that pin's late
  arrival for the setup of an output and its early arrival for the hold. The
  chip-side clock of the top takes the early mean for setup and the late
  mean for hold, as OCV asks. The sign is that of this cause, but its size
  is not fully accounted for: the reference register's spread predicts about
  28 ps at FF where 15.2 ps was found. The flat figures, and sign-off 3's
  output slacks on ``core_clk``, are optimistic by about this much against a
  chip-side clock with the same derates.
- The tower inputs read 2.3 ps (TT) and 4.4 ps (FF) higher for setup and
  2.8 ps lower for hold at FF. The SDC's reference register was chosen at
  SS, and at FF its late arrival is 183.6 ps against a late mean of
  179.5 ps, and its early arrival 158.4 ps against 155.5 ps.
- The register outputs' setup at SS reads 2.4 ps higher at the top. This is
  not explained.

The router's timer applies OCV to the reference pin as the top does. With
the same top and models it gave port slacks within 5.3 ps of its own flat
analysis at every corner (jet outputs within 4.6 ps, tower inputs within
4.3 ps, register outputs' hold 5.3 ps at SS), which bounds the error of the
models themselves at about 5 ps.

These misses stay listed until the outputs get a reference that both
readings share, for example a virtual clock with the mean insertion delay in
the hand-off SDCs.

Bad inputs
----------

Each check was seen to fail once:

- The abstract with ``tower_et[5]`` renamed to ``tower_et_5``
  (``HANDOFF_CHECK_LEF=build/handoff_check/bad/gambrel_jf.lef``) failed the
  layout check with six misses, both directions of each of the three name
  comparisons, for example
  ``MISS 1 in netlist ports but not in LEF signal pins: tower_et[5]``.
- The functional SDC with one more line,
  ``set_input_delay 100 -clock core_clk [get_ports tower_spare]``
  (``HANDOFF_CHECK_SDC_func=build/handoff_check/bad_sdc/gambrel_jf_func.sdc``),
  failed the timing check at SS on the read's warning::

      handoff_check: MISS read_sdc build/handoff_check/bad_sdc/gambrel_jf_func.sdc: Warning 366: gambrel_jf_func.sdc line 2037, port 'tower_spare' not found.
      handoff_check: timing func SS FAIL, 1 misses

- The FF model given as the SS one
  (``HANDOFF_CHECK_LIB_SS=build/handoff/gambrel_jf_FF.lib``) failed the model
  check with eight misses, among them
  ``jet_outputs hold flat +125.87 ps, top -62.24 ps, -188.11 ps apart``.
- While the top's constraints were written, a ``set_clock_latency`` with two
  values stopped their read in the router's timer, and the model check failed
  on that error and on every port group left without slack.

Not checked
-----------

- The shapes of the pins are not compared between GDS and LEF, only their
  names, layers' labels and the outlines.
- The abstract's obstructions over the L and the free notch are not read
  back.
- Power views: the Liberty models carry no power, and the drop figures are
  sign-off 3's.
- Scan capture has no mode of its own, so only shift and functional timing
  are read back.
- The netlist with supplies is read for its port names only.
- DRC and LVS of the GDS are sign-off's and were not repeated.
- The kit's Liberty gives OpenSTA 30 warnings of a timing group on an output
  port (``Warning 1212``). The check judges only the warnings of the SPEF,
  SDC and model reads.
- Every figure that rests on the SRAMs' typical-only views is an estimate.
