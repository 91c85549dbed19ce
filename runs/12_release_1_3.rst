=======================================================
Run 12: release 1.3, four configurations signed off
=======================================================

Release 1.3 adds the compact derivative (``rmm_compact``) to release 1.0
(``rmm``), its ECO, release 1.1 (``rmm_eco``), and the 1.6 GHz grade
(``rmm_1600``). A clean clone of commit 443501f, with a read-only copy of
the locked files beside it, was built by ``make signoff
SIGNOFF_FLAGS=--release THREADS=4``, which rebuilt all four from an empty
build folder, ran the project's own checks of each, and then the four
whole sign-offs under the release bars. The target ended with exit 0 after
8,301 s (138 minutes): 26 minutes of builds and checks, with the grade and
the derivative side by side, and four sign-offs of 24 to 32 minutes.

The verdicts are below::

    SIGNOFF PASS rmm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rmm_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS rmm_1600: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rmm_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

1 Failed first attempt
======================

The first clean clone, of commit db5022c, stopped after 19 minutes in the
build phase. That commit built the grade and the derivative under one
``make -j2``, whose job slots reached the make in each tree, so the route
check of the derivative's tree ran before its layout was routed and failed
on missing logs. Commit 443501f builds the two in two serial makes side by
side, each with a log of its own, and the second attempt passed. No design
file changed between the two.

2 Figures
=========

The table below gives the sign-off's figures of each configuration.

==============================  ============  ============  ============  ============
Figure                          ``rmm``       ``rmm_eco``   ``rmm_1600``  compact
==============================  ============  ============  ============  ============
Period of ``clk``               694.4 ps      694.4 ps      625.0 ps      694.4 ps
Setup, ``func``, SS             +24.48 ps     +24.47 ps     +3.97 ps      +29.10 ps
Hold, ``func``, SS              +22.89 ps     +22.89 ps     +17.87 ps     +21.97 ps
Hold, ``func``, FF              +8.53 ps      +8.53 ps      +4.19 ps      +9.08 ps
Setup, ``shift``, SS            +5,398 ps     +5,398 ps     +5,455 ps     +5,336 ps
Die area                        63,204.9 um2  63,204.9 um2  63,204.9 um2  55,475.9 um2
Standard-cell area              12,052.4 um2  12,052.5 um2  12,021.3 um2  12,026.1 um2
Placed cells                    72,639        72,640        71,966        72,484
Synthesized cells (sign-off)    58,666        58,671        58,903        58,671
Signal wire                     682,246 um    682,364 um    693,676 um    680,504 um
Power on the workload, TT       178.4 mW      178.4 mW      198.9 mW      177.4 mW
Static IR drop, worst rail      1.26 %        1.26 %        1.26 %        1.61 %
Port registers from the mean    14.3 ps       14.3 ps       27.4 ps       22.1 ps
Clock-pin slew at TT            22.8 ps       22.8 ps       22.8 ps       23.3 ps
==============================  ============  ============  ============  ============

``rmm`` and ``rmm_eco`` gave the figures of runs 04 and 05 to the last
digit, and ``rmm_1600`` those of run 09, so the grade's ECO stage without
its port clock-gate window (design review item RF-14) built the same
layout: it again buffered 6 port clock gates. The derivative's final DEF is
byte for byte that of the development build of run 11b, and its figures
equal those of run 11c.

3 Own checks
============

In the same run, the project's checks passed for each configuration. For
the derivative: the floorplan check on its placed and final layouts against
the derived outline, the pin plan check (482 pins, largest displacement
0.287 um), the clock trees at SS, TT and FF in both modes (insertion delay
326.5 ps, skew 46.8 ps and clock slew 55.2 ps at SS), the route check, the
views with their read-back, both equivalence proofs of the final netlist,
and the four simulation checks (16 chains shifted, latency 10 cycles in
every lane). For the grade, besides its checks of run 09, ``make
gr1-proof`` proved 535 of 535 and 537 of 537 points, and ``make
grade-xstate-ready`` showed the commit and select registers unknown under
an unknown ready and known under a known one.

The sign-off's excerpts of the derivative are in runs/excerpts_compact:
at SS the stall reaches the SRAM enables with +151.9 ps and the clock-gate
enables with +110.1 ps, and the operand broadcast keeps +134.8 ps; the
drop is 1.53 % on VDD and 1.61 % on VSS over 13 pin shapes each; the DRC
deck judged no violation and reported 73,319 stock markers in 14 rules.

4 CI
====

A CI run of commit db5022c on a clean clone with an empty home folder
shared the machine with the first attempt's builds: 26 steps passed, 0
failed, in 1,365 s. Commit 443501f changes only the sign-off target, which
CI does not run.

5 Record
========

The rows of runs/signoff.csv were to be renewed from this build (design
review item RF-11) by ``signoff run signoff/CONFIG.toml --record --only
bench,size,placement,routing,power,slack,constrained,exceptions`` for each
configuration, since ``--record`` does not combine with ``--release``. The
record of ``rmm`` wrote its 14 figures, equal to the committed rows. The
machine that held the build was replaced while the records of ``rmm_eco``,
``rmm_1600`` and ``rmm_compact`` were running, and the build went with it,
so those three were not written from this run. Run 13 rebuilt the release
from a clean clone and wrote the rows of all four configurations from its
own build (runs/13_release_record.rst).
