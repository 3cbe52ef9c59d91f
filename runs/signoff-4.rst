Sign-off 4: the layout of 20:59, failed on routing
===================================================

Run
---

``signoff run signoff/gambrel_jf.toml -D layout=build/snap/fixed1 -j 6
--record --out build/signoff/run4`` started at 21:04 on a kept copy of the
layout of 20:59, the first on the fixed outline with the tower pins on it
(record "Layout 7"). The flow was that of commit b13ec90, and the testbench
that of commit c99c24c. It ended after 92 minutes with::

    SIGNOFF FAIL gambrel_jf (not signed off): 27 passed; failed: routing;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed: setup +10.2 ps at SS, hold +9.1 ps at FF, static
drop 2.73% on VDD and 2.14% on VSS, 213.0 mW, mutants 26 of 30 and 19 of
20, coverage 897 of 898 lines and 393 of 394 branches, and the goals with
the die area of 47,976 um2 against at most 47,977.

Failure
-------

The routing check found two spacing violations on M4 against the notch::

    FAIL  routing      5 of 6 items passed, 5369 s
            fail rules/Metal_Spacing/M4: 2 ... _050007_ and obstruction: ...
            at 73.471 56.508 um, net8757 and obstruction: ... at 73.471 67.596 um

Both nets ran an M4 wire 0.031 um from the notch's right edge, where M4
needs 0.072 um from a wide shape. Each lay beside a window that the
floorplan had opened in the notch's blockage in front of a tower pin. The
router saw no blockage there, while sign-off reads the die from the DEF and
keeps the whole notch blocked. The tower pins themselves touch that blockage
and sign-off does not count them, as its routing check on a copy of the
15:43 layout with the pins stretched to the outline had shown.

Fix
---

The floorplan now also blocks the 0.1 um strip inside the die along both
notch edges, on the pins' layers, between the windows. Another net's wire
would then have to pass within spacing of that blockage to come near a
window, so the router keeps every other net as far from the notch as
sign-off does. The routing of 22:41 left six end-of-line violations at the
pin columns of two register files (nets ``_027715_``, ``_027716_``,
``_027651_`` and ``_027652_`` on M5), which the routing stage now hands to
the ECO stage. The ECO stage took the wires off those four nets and routed
them again with no violation, in the layout of 22:46.

A figure that moved
-------------------

Sign-off 4 wrote its figures to ``runs/signoff.csv``, but they belong to a
layout that did not pass and were not committed. The layout of 22:46 moves
the setup slack and the wire length again, so the next whole run writes the
file anew with ``--record`` (``make signoff SIGNOFF_FLAGS=--record``).
