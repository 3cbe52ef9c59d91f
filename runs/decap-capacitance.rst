Decap capacitance
=================

Release 1.2 places the kit's decap cells, so the block's decoupling between
VDD and VSS can be estimated from the number of each master in the layout
and the capacitance of one instance. The figures below give that
capacitance for every decap master of the R, L and SL flavours at TT
(0.7 V, 25 C, as the TT Liberty names it).

Method
------

``scripts/decap_capacitance.py`` takes each master's subcircuit from the
kit's CDL netlist of its flavour and simulates it in ngspice with the kit's
BSIM-CMG models at TT. The supply is held at its TT voltage, and the
operating point gives the leakage and must leave the cell's own nodes at a
rail. An AC analysis around that point gives the capacitance as the
imaginary part of the supply current over 2 pi f V at 10 MHz, and the
figure must agree within 2% with the one at 1.403 GHz (the core clock) and
with the one from a 10 mV ramp over 1 ns (C = I / (dV/dt), less the
leakage). The script exits non-zero on a missing subcircuit, a subcircuit
without transistors, an ngspice error, a result it can't parse or an unmet check. Widths
are the platform LEF's.

To repeat the run on a layout, type::

    python3 scripts/decap_capacitance.py --def LAYOUT.def

or ``make decap-capacitance`` for the finished layout.

The table is from that command, run on 22 December 2026 at 22:45, which
wrote ``build/decap/decap_capacitance.tsv``. Each master's name ends in
``_ASAP7_75t_`` and its flavour. Capacitance (C) is in fF at 10 MHz, and
leakage is in nA at DC.

========  ==========  ======  ======  ======  =========  =========  =========  ==========
Master    Width (um)  C, R    C, L    C, SL   R (fF/um)  Leak., R   Leak., L   Leak., SL
========  ==========  ======  ======  ======  =========  =========  =========  ==========
DECAPx1   0.216       0.3956  0.4017  0.4063  1.832      0.0025     0.0033     0.0042
DECAPx2   0.324       0.7913  0.8034  0.8127  2.442      0.0048     0.0065     0.0085
DECAPx2b  0.324       0.7913  0.8034  0.8127  2.442      0.0048     0.0066     0.0084
DECAPx4   0.540       1.5825  1.6068  1.6254  2.931      0.0094     0.0128     0.0171
DECAPx6   0.756       2.3738  2.4102  2.4381  3.140      0.0143     0.0194     0.0259
DECAPx10  1.188       3.9563  4.0169  4.0634  3.330      0.0235     0.0321     0.0430
========  ==========  ======  ======  ======  =========  =========  =========  ==========

The 1.403 GHz and ramp figures were within 0.2% of these for every master.
DECAPx2b has the capacitance of DECAPx2, because its second pair of
transistors is diode-connected and sits at 0 V between gate and source.

Block total
-----------

The same run counted the decap instances of release 1.1's finished DEF
(sha256 ``432d09f82b01``, equal to that of the layout of 18:18) and
reported::

    decap_capacitance: R11/gambrel_jf.def has no decap cells (0 of 731026 components), so it has no decap capacitance

Release 1.1 has no decap, so it has no total to give. ``make
decap-capacitance`` on release 1.2's layout of 01:21 on 23 December, whose
DEF equals that of sign-off 10's layout of 01:36 (sha256 ``8efa8e1c390d``),
reported::

    decap_capacitance: build/finish/gambrel_jf.def has 87302 decap cells of 280688 components, 0.17764 nF (177.64 pF) between VDD and VSS (estimate)

The 87,302 cells leak 1.24 uA at TT in all, 0.86 uW at 0.7 V. Sign-off 9's
layout of 23:59 held 91,230 decap cells, 173.78 pF.
