=====================================================
Run 09: release 1.2, three configurations signed off
=====================================================

Release 1.2 adds the 1.6 GHz speed grade (``rmm_1600``) to release 1.0
(``rmm``) and its ECO, release 1.1 (``rmm_eco``). A clean clone of commit
2d403eb, with a read-only copy of the locked files beside it, was built by
``make signoff SIGNOFF_FLAGS=--release THREADS=4``, which rebuilt release
1.0, the ECO and the grade from an empty build folder, ran the project's
own checks of each, and then the three whole sign-offs under the release
bars. The target ended with exit 0 after 150 minutes. A CI run of the same commit shared the machine during the
builds (19 steps passed, 1,649 s).

The verdicts are below::

    SIGNOFF PASS rmm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rmm_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS rmm_1600: 30 passed; not applicable: antenna, rebuilt, levels, faults

1 Releases 1.0 and 1.1
======================

``rmm`` and ``rmm_eco`` gave the figures of runs 04 and 05 to the last
digit: setup +24.475 ps and +24.465 ps at SS, hold +8.534 ps at FF, 72,639
and 72,640 placed cells, 682,246 and 682,364 um of signal wire, 178.386 mW
on the workload and 1.26% of static drop. The ECO again added one cell and
routed six nets, with the ECO stage's hold-repair fix of run 08 in place.

2 The 1.6 GHz grade
===================

The grade's layout is that of run 07k, rebuilt here to the same slack in
the flow's views (+4.92 ps setup at SS, +4.70 ps hold at FF). The table
below gives the sign-off's figures.

==================================  ====================
Figure                              1.6 GHz grade
==================================  ====================
Setup, ``func``, SS / TT / FF       +3.97 ps / +65.56 ps / +94.83 ps
Hold, ``func``, SS / TT / FF        +17.87 ps / +11.08 ps / +4.19 ps
Setup, ``shift``, SS                +5,454.7 ps
Clock arrival ``clk``, SS [1]       298.7 ps
Clock skew, port registers [1]      39.4 ps, 27.4 ps
Clock-pin slew at TT [1]            22.8 ps
Power on the workload, TT           198.9 mW
SRAM macros, clock, leakage         145.0, 17.0, 2.7 mW
Static IR drop, worst rail          1.26 % (8.8 mV)
Synthesized cells                   58,903
Placed cells                        71,966
Standard-cell area                  12,021.3 um2
Signal wire length                  693,676 um
Router violations, DRC markers      0, 0
==================================  ====================

[1] the sign-off command's clock check: the mean arrival of ``clk``, its
skew figure and the largest distance of a register on a port path from the
mean (at most 31.25 ps, 5% of the period).

The rows of ``rmm_1600`` in runs/signoff.csv come from the whole sign-off
of run 07h with ``--record`` on the development build. The layout of run
07k differs from it by the changes of runs 07j and 07k, and the sign-off's
record check held this run to those rows within its tolerance (2% of each
figure, 2% of the period for a slack).

3 Own checks
============

The project's own checks of the grade passed in the same run: the
equivalence proof of its final netlist against its synthesized netlist and
of that against its RTL, the four-state reset check, the latency check (10
cycles in every lane), the X-model check and the scan shift through all 16
chains of its final netlist, the clock trees in both modes at SS, TT and FF,
the floorplan check on its placed and final layouts, and the comparison of
every pin and the die with release 1.0 (0 differences).

4 Open and not judged
=====================

The grade signs off with little in hand: +3.97 ps of setup at SS and
+4.19 ps of hold at FF. Both bounds are set by the map input, whose
paths to the map FIFO must meet hold at FF and setup at SS over the same
cells. The grade's repairs keep 5 ps of hold margin where the release keeps
10 ps, and the own checks and the sign-off agree to about 1 ps on these
paths (runs 07k and 09).

The ECO stage's check of a port clock gate's registers against the mean
reads the arrivals in a session with both corners loaded, so its mean
(245.5 ps) mixes them; the sign-off's clock check of port registers at SS
alone is the one that binds, and passed at 27.4 ps of 31.25 ps.

The rows of ``rmm_1600`` in runs/signoff.csv are those of run 07h, as
section 2 says. In four-state simulation an unknown ``m_res_tready`` now
makes the commit and select registers unknown where release 1.1 held them
(design review item GR-1); no bench drives an unknown ready.

Unchanged from release 1.0 for all three configurations: the DRC deck ran
on 131 of the die's 651 windows and stock-rule markers are not judged, the
kit has no antenna rules, the SRAM timing and power rest on a typical-only
abstract model (and its access power may be counted twice, integration
notes section 5), and 440 of 47,791 compare points of the ``rtl`` check
rest on random cycles.
