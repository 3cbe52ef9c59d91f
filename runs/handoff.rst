Hand-off views
==============

Read-back on the layout of release 1.3
--------------------------------------

On 23 December 2026, from 08:25 to 08:31, ``make handoff-check`` read back
the views of release 1.3's layout of 06:43 in the project's build folder
(finished DEF sha256 ``0a1aea374799``, equal to that of sign-off 12's layout
of 07:24) against sign-off 12 (``runs/signoff-12-slack.txt``), and ended::

    handoff_check: PASS, every view read back

Release 1.3 writes the hand-off SDCs of each corner in a session of their
own (``gambrel_jf_func_SS.sdc`` and so on), and the read-back times each
corner with its own. With the single SDC written at SS, an earlier read-back
on the same layout missed at FF: it timed the ports against SS's register
nearest the mean, whose early arrival lies 1.7 ps before FF's mean, and read
setup 2.20 ps and hold 1.34 ps under sign-off, which picks that register
anew at each corner.

The timing read-back, within its 2 ps tolerance:

=====  ======  ===============  ================  ==============  ===============
Mode   Corner  Setup, sign-off  Setup, read-back  Hold, sign-off  Hold, read-back
=====  ======  ===============  ================  ==============  ===============
func   SS      +26.06           +26.06 (-0.00)    +21.25          +21.25 (+0.00)
func   TT      +189.09          +189.55 (+0.46)   +13.69          +13.69 (+0.00)
func   FF      +240.87          +241.13 (+0.26)   +9.43           +9.43 (-0.00)
shift  SS      +2326.20         +2326.19 (-0.01)  +21.25          +21.25 (+0.00)
shift  TT      +2453.00         +2452.99 (-0.01)  +13.69          +13.69 (+0.00)
shift  FF      +2520.40         +2520.43 (+0.03)  +9.43           +9.43 (-0.00)
=====  ======  ===============  ================  ==============  ===============

The model check on the one-instance top with the chip's 5% delay derates:

======  ================  ========  ==================  ========  ========  ==================  ========
Corner  Interface         Setup     Setup top           Setup     Hold      Hold top            Hold
                          flat      (apart)             at mean   flat      (apart)             at mean
======  ================  ========  ==================  ========  ========  ==================  ========
SS      tower inputs      +96.59    +96.75 (+0.16)      +96.95    +40.99    +40.93 (-0.06)      +40.89
SS      jet outputs       +139.85   +139.52 (-0.34)     +99.52    +106.72   +106.60 (-0.12)     +66.84
SS      register inputs   +4826.19  +4825.98 (-0.21)    +4825.94  +37.47    +36.75 (-0.72)      +36.80
SS      register outputs  +5002.66  +5002.27 (-0.39)    +4992.91  +135.51   +135.59 (+0.09)     +126.14
TT      tower inputs      +189.55   +189.71 (+0.16)     +189.74   +28.28    +28.22 (-0.05)      +28.32
TT      jet outputs       +208.55   +208.16 (-0.39)     +178.53   +71.34    +71.23 (-0.11)      +41.53
TT      register inputs   +4952.99  +4952.41 (-0.58)    +4952.39  +19.47    +18.93 (-0.54)      +18.94
TT      register outputs  +5073.17  +5072.99 (-0.18)    +5066.42  +88.02    +88.13 (+0.11)      +81.53
FF      tower inputs      +243.39   +243.57 (+0.17)     +243.79   +14.88    +14.85 (-0.03)      +15.04
FF      jet outputs       +246.58   +246.22 (-0.36)     +222.19   +50.41    +50.41 (-0.01)      +26.42
FF      register inputs   +5020.42  +5020.23 (-0.20)    +5020.19  +12.16    +11.90 (-0.25)      +11.89
FF      register outputs  +5111.91  +5111.74 (-0.17)    +5106.68  +60.52    +60.60 (+0.08)      +55.52
======  ================  ========  ==================  ========  ========  ==================  ========

Every port group of the top lies within 0.72 ps of the flat analysis.
Against a chip-side clock at the mean, the flat jet output slacks are
optimistic by 40.3 ps for setup and 39.9 ps for hold at SS, 30.0 and 29.8 ps
at TT, and 24.4 and 24.0 ps at FF; the register outputs by 9.8 and 9.4 ps
at SS.

Read-back on the layout of release 1.2
--------------------------------------

On 23 December 2026, from 02:42 to 02:52, ``make handoff-check`` read back
the views of release 1.2's layout of 01:21 (finished DEF sha256
``8efa8e1c390d``, equal to that of sign-off 10's layout of 01:36) against
sign-off 10 (``runs/signoff-10-slack.txt``), and ended::

    handoff_check: PASS, every view read back

The timing read-back, within its 2 ps tolerance:

=====  ======  ===============  ================  ==============  ===============
Mode   Corner  Setup, sign-off  Setup, read-back  Hold, sign-off  Hold, read-back
=====  ======  ===============  ================  ==============  ===============
func   SS      +4.44            +4.44 (-0.00)     +25.08          +25.08 (+0.00)
func   TT      +191.23          +190.44 (-0.79)   +15.03          +15.03 (+0.00)
func   FF      +240.26          +241.56 (+1.30)   +9.54           +9.54 (+0.00)
shift  SS      +2326.20         +2326.16 (-0.04)  +25.08          +25.08 (+0.00)
shift  TT      +2453.10         +2453.02 (-0.08)  +15.03          +15.03 (+0.00)
shift  FF      +2520.50         +2520.45 (-0.05)  +9.54           +9.54 (+0.00)
=====  ======  ===============  ================  ==============  ===============

The model check on the one-instance top with the chip's 5% delay derates:

======  ================  ========  ==================  ========  ========  ==================  ========
Corner  Interface         Setup     Setup top           Setup     Hold      Hold top            Hold
                          flat      (apart)             at mean   flat      (apart)             at mean
======  ================  ========  ==================  ========  ========  ==================  ========
SS      tower inputs      +94.02    +94.06 (+0.05)      +93.85    +45.72    +45.48 (-0.25)      +45.01
SS      jet outputs       +136.83   +136.50 (-0.33)     +96.21    +124.29   +124.12 (-0.17)     +84.09
SS      register inputs   +4826.17  +4825.93 (-0.23)    +4825.93  +37.37    +36.66 (-0.72)      +36.61
SS      register outputs  +5002.88  +5002.48 (-0.40)    +4993.09  +135.84   +135.92 (+0.09)     +126.57
TT      tower inputs      +190.44   +190.55 (+0.11)     +191.93   +34.79    +34.63 (-0.16)      +32.85
TT      jet outputs       +207.23   +206.91 (-0.31)     +175.43   +79.40    +79.29 (-0.11)      +50.96
TT      register inputs   +4953.02  +4952.44 (-0.57)    +4952.50  +19.43    +18.89 (-0.53)      +18.81
TT      register outputs  +5073.37  +5073.19 (-0.18)    +5066.54  +88.23    +88.34 (+0.11)      +81.82
FF      tower inputs      +241.56   +241.69 (+0.13)     +244.46   +20.41    +20.33 (-0.08)      +17.48
FF      jet outputs       +247.82   +247.58 (-0.23)     +220.72   +52.30    +52.28 (-0.01)      +31.04
FF      register inputs   +5020.45  +5020.27 (-0.17)    +5020.34  +12.15    +11.89 (-0.26)      +11.79
FF      register outputs  +5112.11  +5111.94 (-0.17)    +5106.77  +60.66    +60.73 (+0.07)      +55.73
======  ================  ========  ==================  ========  ========  ==================  ========

Every port group of the top lies within 0.72 ps of the flat analysis.
Against a chip-side clock at the mean, the flat jet output slacks are
optimistic by 40.6 ps for setup and 40.2 ps for hold at SS, 31.8 and 28.4 ps
at TT, and 27.1 and 21.3 ps at FF; the register outputs by 9.8 and 9.3 ps
at SS. On sign-off 9's layout, whose clock root buffer stood 58 um from the
``core_clk`` pin, the same check missed: the top read the jet outputs' setup
2.39, 2.35 and 2.48 ps under the flat analysis at SS, TT and FF and the tower
inputs' hold 2.12 ps under at FF (record "Release 1.2", section "Clock root
and the timing models").


Read-back on the layout of release 1.1
--------------------------------------

On 22 December 2026, from 19:34 to 19:43, ``make handoff-check`` read back
the views of the layout of 18:18 (finished DEF sha256 ``432d09f82b01``, equal
to that of sign-off 8's layout of 18:32) with the files of commit fee4ac8, in
a clone of its own, and ended::

    handoff_check: PASS, every view read back

The layout check passed. The timing read-back compared OpenSTA on the
hand-off netlist, SPEF and SDCs with sign-off 8 (``runs/signoff-8-slack.txt``,
written by ``scripts/signoff_slack.tcl`` from that run's report), within its
2 ps tolerance:

=====  ======  ===============  ================  ==============  ===============
Mode   Corner  Setup, sign-off  Setup, read-back  Hold, sign-off  Hold, read-back
=====  ======  ===============  ================  ==============  ===============
func   SS      +17.92           +17.92 (+0.00)    +23.54          +23.54 (+0.00)
func   TT      +189.34          +188.69 (-0.65)   +15.22          +15.22 (-0.00)
func   FF      +242.11          +241.06 (-1.05)   +8.70           +8.70 (-0.00)
shift  SS      +2347.70         +2347.71 (+0.01)  +23.54          +23.54 (+0.00)
shift  TT      +2460.20         +2460.33 (+0.13)  +15.22          +15.22 (-0.00)
shift  FF      +2522.00         +2522.15 (+0.15)  +8.70           +8.70 (-0.00)
=====  ======  ===============  ================  ==============  ===============

Times are in ps. The model check read the one-instance top with the chip's
5% delay derates (section "Derates at the top" below); the columns "at mean"
use a chip-side clock at the block's mean insertion delay and are not judged:

======  ================  ========  ==================  ========  ========  ==================  ========
Corner  Interface         Setup     Setup top           Setup     Hold      Hold top            Hold
                          flat      (apart)             at mean   flat      (apart)             at mean
======  ================  ========  ==================  ========  ========  ==================  ========
SS      tower inputs      +101.71   +101.77 (+0.06)     +102.66   +40.95    +40.76 (-0.19)      +41.37
SS      jet outputs       +145.76   +145.31 (-0.45)     +101.42   +105.73   +105.43 (-0.30)     +61.82
SS      register inputs   +4847.71  +4847.55 (-0.17)    +4847.57  +35.40    +34.63 (-0.77)      +34.57
SS      register outputs  +5002.02  +5001.60 (-0.42)    +4992.18  +135.55   +135.68 (+0.12)     +126.33
TT      tower inputs      +199.22   +199.35 (+0.13)     +198.91   +28.85    +28.69 (-0.17)      +29.98
TT      jet outputs       +208.34   +208.09 (-0.25)     +177.44   +72.23    +72.17 (-0.06)      +39.78
TT      register inputs   +4960.33  +4959.94 (-0.39)    +4959.81  +17.99    +17.35 (-0.64)      +17.40
TT      register outputs  +5072.44  +5072.07 (-0.36)    +5065.60  +88.06    +88.19 (+0.13)      +81.55
FF      tower inputs      +254.67   +254.81 (+0.14)     +253.95   +13.59    +13.47 (-0.12)      +15.03
FF      jet outputs       +244.82   +244.63 (-0.19)     +221.09   +51.82    +51.66 (-0.15)      +25.70
FF      register inputs   +5022.15  +5022.06 (-0.09)    +5021.94  +10.95    +10.65 (-0.30)      +10.78
FF      register outputs  +5111.39  +5111.19 (-0.21)    +5106.31  +60.56    +60.66 (+0.10)      +55.53
======  ================  ========  ==================  ========  ========  ==================  ========

Every port group of the top lies within 0.77 ps of the flat analysis. Against
a chip-side clock at the mean, the flat jet output slacks are optimistic by
44.3 ps for setup and 43.9 ps for hold at SS (release 1.0: 39.5 and 39.3 ps),
30.9 and 32.5 ps at TT, and 23.7 and 26.1 ps at FF; the register outputs by
9.8 and 9.2 ps at SS. ``scripts/handoff_tables.py`` wrote both tables from the output of ``make
handoff-check``.


Read-back on the layout of 22:46
--------------------------------

On 22 December 2026, from 02:36 to 02:52, ``make handoff-check`` read back
the views of the layout of 22:46 (finished DEF sha256 ``4c365c60eb01``, the
layout that sign-off 5 passed) with the files of commit f829a09, and
ended::

    handoff_check: PASS, every view read back

The layout check found the abstract, the GDS and both netlists in
agreement: 628 signal ports and two supply pins, the outline 244.080 x
196.560 um with six vertices, and the same names in the LEF, the viewer's
labels and the netlists. The timing read-back compared OpenSTA on the
hand-off netlist, SPEF and SDCs with sign-off 5 (``runs/signoff-5-slack.txt``,
written by ``scripts/signoff_slack.tcl`` from that run's report):

=====  ======  ===============  ================  ==============  ===============
Mode   Corner  Setup, sign-off  Setup, read-back  Hold, sign-off  Hold, read-back
=====  ======  ===============  ================  ==============  ===============
func   SS      +12.43           +12.43 (+0.00)    +22.70          +22.70 (-0.00)
func   TT      +185.46          +185.14 (-0.32)   +14.80          +14.80 (+0.00)
func   FF      +241.61          +241.93 (+0.32)   +8.97           +8.97 (+0.00)
shift  SS      +2378.80         +2378.76 (-0.04)  +22.70          +22.70 (-0.00)
shift  TT      +2487.10         +2487.17 (+0.07)  +14.80          +14.80 (+0.00)
shift  FF      +2540.30         +2540.33 (+0.03)  +8.97           +8.97 (+0.00)
=====  ======  ===============  ================  ==============  ===============

Times are in ps. The model check read the one-instance top with the chip's
5% delay derates (section "Derates at the top" below):

======  ================  ========  ==================  ========  ========  ==================  ========
Corner  Interface         Setup     Setup top           Setup     Hold      Hold top            Hold
                          flat      (apart)             at mean   flat      (apart)             at mean
======  ================  ========  ==================  ========  ========  ==================  ========
SS      tower inputs      +92.84    +92.90 (+0.06)      +92.07    +52.03    +51.85 (-0.18)      +50.71
SS      jet outputs       +141.37   +141.14 (-0.23)     +101.87   +115.83   +115.51 (-0.32)     +76.55
SS      register inputs   +4891.40  +4891.06 (-0.34)    +4891.04  +36.15    +35.38 (-0.77)      +35.39
SS      register outputs  +4996.04  +4995.62 (-0.41)    +4986.24  +135.83   +135.95 (+0.12)     +126.54
TT      tower inputs      +200.02   +200.22 (+0.21)     +199.86   +33.59    +33.44 (-0.15)      +32.33
TT      jet outputs       +206.29   +205.78 (-0.51)     +176.94   +79.29    +79.22 (-0.07)      +51.13
TT      register inputs   +4987.17  +4986.84 (-0.34)    +4986.74  +18.71    +18.07 (-0.64)      +18.11
TT      register outputs  +5068.65  +5068.29 (-0.36)    +5061.79  +88.19    +88.33 (+0.14)      +81.69
FF      tower inputs      +253.46   +253.59 (+0.13)     +253.27   +21.81    +21.67 (-0.14)      +20.84
FF      jet outputs       +241.93   +241.56 (-0.37)     +218.58   +57.93    +57.94 (+0.00)      +35.46
FF      register inputs   +5040.33  +5040.25 (-0.08)    +5040.12  +11.54    +11.25 (-0.30)      +11.33
FF      register outputs  +5108.97  +5108.74 (-0.23)    +5103.78  +60.61    +60.71 (+0.10)      +55.53
======  ================  ========  ==================  ========  ========  ==================  ========


Every port group reads within 0.8 ps of the flat analysis at every corner.
The columns "at mean" are not judged: they give the top with a chip-side
clock at the block's mean insertion delay, against which the flat jet
outputs are optimistic by 39.5 ps (setup) and 39.3 ps (hold) at SS, 29.4 and
28.2 ps at TT and 23.4 and 22.5 ps at FF, and the register outputs by 9.8
and 9.3 ps at SS.

Derates at the top
~~~~~~~~~~~~~~~~~~

The model check of 23:44 on 21 December (section "One-instance top")
failed on the outputs, because the models' clock-to-output arcs hold the
block's delays without derates, and the top applied none. A chip derates
every cell's delay arcs, a hard block's model among them, so the top now
carries the same ``set_timing_derate -cell_delay`` and ``-net_delay`` lines
of 0.95 and 1.05 as the block's own constraints. ``-cell_delay`` leaves the
timing checks alone, and the models' setup and hold arcs already hold the
block's derates. The inputs moved by less than 0.8 ps with the change, and
the outputs by about 5% of their clock-to-output delay, onto the flat
figures. The check itself did not change, and it failed on the top without
derates as the section "One-instance top" gives. The integration notes tell
the chip which derates to apply to the block.

Earlier read-backs
------------------

The sections below record the read-backs of 21 December on the layout of
15:43 and the first model checks on the layout of 22:46.

Run
---

``make handoff`` wrote the views from the layout of 15:43, the layout that
sign-off 3 passed (its finished DEF has the same sha256 as the one sign-off 3
read). No layout stage ran again: every stage's inputs matched their digests.
The model check of the section "One-instance top" was run again on the
layout of 22:46, and that section gives its run.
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
ports. The block's clocks are propagated. With ideal clocks, the first try,
OpenSTA and the router both took the model's clock tree delay off every
capture edge (``macro clock tree delay -231.12``), and the tower inputs read
-120.65 ps against +97.97 ps flat.

The model check was run again on the layout of 22:46, from 23:44 to
23:52. ``make handoff`` rebuilt every layout stage, because the flow scripts
had changed, and its finished DEF has the sha256 of the layout of 22:46
(4c365c60eb01). The flat read-back ran in func at SS, TT and FF for the flat figures only. Its
comparison with sign-off 3, whose layout is 15:43, missed by 3.2 to 4.3 ps at
SS and TT, and make deletes the figures of a failed rule, so it ran with the
rule's own command outside make. The model check then ran at each corner
through make, with those figures taken as current (``make -o``) and with
the clock reports rebuilt from the new layout. Shift mode was not read back,
the layout check was not run, and the timing read-back's verdict against
sign-off is not a result of this run.

Reference of the chip-side clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first comparison set the top's chip-side clocks at the early and late
mean insertion delay, while the SDC times every port against one register's
clock pin. The two readings therefore used different clock edges, and the
check measured that difference as well as the models. The top's chip-side
clocks now take the reference register's own arrival at each corner. The flat
read-back writes the reference pin of each interface, and that pin's early
and late clock arrival, next to its port slacks. The model check reads them
from there and fails if an interface has none or more than one.

The path reports of the flat analysis at FF show which arrival OpenSTA
takes. They come from a session of OpenSTA at 23:38 that read the same views
as the check and ran ``report_checks -format full_clock_expanded`` on the
worst ports, and a session on the top with the same arrivals. ``jet_data[48]`` is captured for setup at 174.08 ps, the late arrival
of ``u_input_stage.row[190]``, and ``jet_data[31]`` for hold at 151.93 ps,
its early arrival, with no reconvergence credit. An input is launched at the
late arrival for setup and at the early one for hold. A chip-side clock gives
an input the same edges with its max latency at the late arrival and its min
latency at the early one. As the capturing clock of an output, OpenSTA takes
its min latency for setup and its max latency for hold, so the output clocks
carry the late arrival as their min latency and the early arrival as their
max. The top's path reports show the same capture edges as the flat ones,
886.78 ps and 151.93 ps.

======  ============  =================================  ==========  =========
Corner  Clock         Reference pin                      Early (ps)  Late (ps)
======  ============  =================================  ==========  =========
SS      ``core_clk``  ``u_input_stage.row[190]``         248.54      286.67
TT      ``core_clk``  ``u_input_stage.row[190]``         186.61      214.34
FF      ``core_clk``  ``u_input_stage.row[190]``         151.93      174.08
SS      ``cfg_clk``   ``u_cfg_bridge.request_addr[0]``   49.69       59.08
TT      ``cfg_clk``   ``u_cfg_bridge.request_addr[0]``   36.66       43.20
FF      ``cfg_clk``   ``u_cfg_bridge.request_addr[0]``   29.62       34.66
======  ============  =================================  ==========  =========

Comparison
~~~~~~~~~~

Worst port slack by interface, flat (netlist, SPEF and SDC) against the top
(Liberty model and ``tests/handoff/top.sdc``), in OpenSTA. The top is read
first with the reference arrivals, which the check judges, and then with the
early and late mean insertion delay, which it reports without judging.

======  ================  ========  ==================  ========  ========  ==================  ========
Corner  Interface         Setup     Setup top           Setup     Hold      Hold top            Hold
                          flat      (apart)             at mean   flat      (apart)             at mean
======  ================  ========  ==================  ========  ========  ==================  ========
SS      tower inputs      +92.84    +93.12 (+0.29)      +92.29    +52.03    +52.14 (+0.11)      +51.00
SS      jet outputs       +141.37   +164.10 (+22.73)    +124.83   +115.83   +135.09 (+19.26)    +96.13
SS      register inputs   +4891.40  +4891.28 (-0.12)    +4891.26  +36.15    +35.66 (-0.49)      +35.67
SS      register outputs  +4996.04  +5008.17 (+12.13)   +4998.78  +135.83   +146.14 (+10.32)    +136.74
TT      tower inputs      +200.02   +200.38 (+0.36)     +200.02   +33.59    +33.63 (+0.04)      +32.53
TT      jet outputs       +206.29   +222.22 (+15.93)    +193.38   +79.29    +93.63 (+14.35)     +65.54
TT      register inputs   +4987.17  +4986.99 (-0.19)    +4986.89  +18.71    +18.26 (-0.46)      +18.30
TT      register outputs  +5068.65  +5076.62 (+7.97)    +5070.11  +88.19    +95.33 (+7.14)      +88.69
FF      tower inputs      +253.46   +253.71 (+0.25)     +253.39   +21.81    +21.82 (+0.01)      +21.00
FF      jet outputs       +241.93   +254.38 (+12.45)    +231.40   +57.93    +69.40 (+11.47)     +46.93
FF      register inputs   +5040.33  +5040.37 (+0.04)    +5040.23  +11.54    +11.39 (-0.15)      +11.47
FF      register outputs  +5108.97  +5114.74 (+5.77)    +5109.78  +60.61    +65.89 (+5.28)      +60.71
======  ================  ========  ==================  ========  ========  ==================  ========

Times are in ps. The check fails on the jet outputs and the register outputs
at every corner. The tower inputs and the register inputs agree within
0.5 ps.

The outputs read better at the top by 5 to 23 ps, for setup and for hold
alike. Both readings use the same capture edge, so the difference is in the
model. At FF, ``jet_data[48]`` arrives at 268.85 ps in the flat setup path
and at 256.40 ps at the top, a ratio of 1.049, and ``jet_data[31]`` arrives
at 217.86 ps in the flat hold path and at 229.33 ps at the top, a ratio of
0.950. The models' ``rising_edge`` arcs therefore hold the delay from the clock
pin to the output without derates, where the flat analysis applies the late
derate of 1.05 for setup and the early derate of 0.95 for hold. The setup
and hold arcs of the inputs agree with the flat analysis, so they hold the
derates. The miss is about 5% of the delay from the clock pin to the output,
which is about 480 ps on the jet outputs at SS and about 250 ps on the
register outputs.

The residual was listed as a miss of the models. It is optimistic for
setup and for hold when the chip applies no derate to the block. The top
now applies the chip's delay derates to the model, as the section "Derates
at the top" gives, and the same models then read within 0.8 ps.

The reading at the mean shows what a chip-side clock at the mean, with the
same derates, does to the outputs. The difference between the two readings
of the top holds the model constant and moves only the clock. On the jet
outputs it is -39.3 ps (setup) and -39.0 ps (hold) at SS, -28.8 and -28.1 ps
at TT and -23.0 and -22.5 ps at FF, and on the register outputs -9.4 ps at
SS. The flat output slacks, and sign-off's output slacks on the same SDC, are
optimistic by this much against such a clock. The inputs move by 1.2 ps or
less, because the reference register sits near the mean.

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
- The FF model given as the SS one failed the model check again on the
  layout of 22:46, with eight misses, among them
  ``jet_outputs hold at the top is -138.36 ps from the flat analysis, over 2.0 ps``.
- The flat figures of FF without the reference arrivals
  (``build/handoff_check/bad_figures/timing_func_FF.tsv``) failed the model
  check with eight misses before the top was read, for example
  ``build/handoff_check/bad_figures/timing_func_FF.tsv has no tower_inputs_reference_early``.
- The functional SDC with the ``-reference_pin`` taken off the ``-max``
  input delay of ``tower_et[5]``
  (``build/handoff_check/bad_reference/gambrel_jf_func.sdc``) failed the flat
  read-back at FF with
  ``MISS tower_inputs: 1 ports without a reference pin and 1 reference pins, where the top takes one``.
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
  sign-off 5's.
- Scan capture has no mode of its own, so only shift and functional timing
  are read back.
- The netlist with supplies is read for its port names only.
- DRC and LVS of the GDS are sign-off's and were not repeated.
- The kit's Liberty gives OpenSTA 30 warnings of a timing group on an output
  port (``Warning 1212``). The check judges only the warnings of the SPEF,
  SDC and model reads.
- Every figure that rests on the SRAMs' typical-only views is an estimate.
