.. ----------------------------------------------------------------------------
.. index.rst : table of the layout and sign-off runs
.. ----------------------------------------------------------------------------

=========
rmm runs
=========

The table below lists every run that decided something. Slack is in ps at
SS with 5 % OCV (hold also at FF), overflow is global-routing overflow on
real capacity, DRC counts router violations, and area is standard-cell area
in the layout.

====  =======  ====================  =====  =====  ======  ===========  ========  ====  ==========
Run   Commit   Stage reached         Lanes  WNS    TNS     Hold SS/FF   Overflow  DRC   Area (um2)
====  =======  ====================  =====  =====  ======  ===========  ========  ====  ==========
01    d19f75f  placement (trial)     4      +1.4   0       -4.6 / -     -         -     8,615 [1]
01    d19f75f  placement             5      -1.4   -1.4    -4.6 / -     -         -     10,438 [1]
02    626a23b  routed, views         5      +24.8  0       22.3 / 6.5   0         0     40,208 [2]
03    a9a6610  whole sign-off        5      +32.9  0       21.4 / 4.2   0         0     11,870 [3]
04    bb71d7b  whole sign-off        5      +24.5  0       22.9 / 8.5   0         0     12,052 [3]
05    304e407  ECO, sign-off [4]     5      +24.5  0       22.9 / 8.5   0         0     12,053 [3]
06    969fd85  retimed [5]           5      -47.5  -8,197  - / 10.1     -         -     -
07a   dev      global route [5]      5      -76.2  -3,824  18.9 / 5.1   -         -     -
07b   dev      routed [5]            5      -49.2  -332    20.4 / 8.1   -         -     -
07c   dev      routed [5]            5      -21.6  -320    25.6 / 10.1  -         -     -
07d   dev      routed, views [5]     5      +4.2   0       25.7 / 10.1  -         -     -
07e   dev      partial sign-off      5      +2.5   0       - / 9.1      -         -     -
07f   dev      routed, views [5]     5      +10.3  0       23.6 / 10.2  -         -     -
07g   dev      routed, views [5]     5      +6.4   0       22.0 / 10.1  -         -     -
07h   dev      whole sign-off [5]    5      -1.7   -1.7    - / 7.9      0         0     12,034 [3]
07i   dev      routed, views [5]     5      -23.0  -1,157  25.8 / -     -         -     -
07j   dev      routed, views [5]     5      +5.0   0       21.4 / 7.0   -         -     -
07k   2d403eb  slack sign-off [5]    5      +4.0   0       - / 4.2      -         -     -
07l   dev      routed, views [5]     5      +4.9   0       6.1 / 3.8    -         -     -
09    2d403eb  whole sign-off [6]    5      +4.0   0       17.9 / 4.2   0         0     12,021 [3]
10    f8099ac  global route [7]      5      +14.8  0       21.7 / 10.1  8 [8]     -     -
11a   dev      routed, views [7]     5      +28.4  0       22.6 / 10.1  -         0     -
11b   f8099ac  routed, views [7]     5      +27.3  0       22.2 / 9.1   -         0     -
11c   f705506  whole sign-off [7]    5      +29.1  0       22.0 / 9.1   -         0     12,026 [3]
12    443501f  whole sign-off [9]    5      +29.1  0       22.0 / 9.1   -         0     12,026 [3]
13    bbb10ac  whole sign-off [9]    5      +29.1  0       22.0 / 9.1   -         0     12,026 [3]
14a   dev      placement [10]        5      -      -       - / -        -         -     -
14b   32a5ef1  whole sign-off [10]   5      +31.9  0       25.7 / 8.6   -         0     12,199 [3]
15b   dee1746  metal ECO [11]        5      +31.0  0       26.3 / 10.0  -         0     -
15c   dee1746  whole sign-off [11]   5      +32.0  0       25.7 / 8.6   -         0     12,199 [3]
16    55ffd61  whole sign-off [12]   5      +32.0  0       25.7 / 8.6   -         0     12,199 [3]
17    f2ec427  retimed [13]          5      -36.4  -2,950  - / 10.1     -         -     -
18a   f7896dd  slack sign-off [14]   5      +4.4   0       - / 4.5      23 [15]   0     -
18b   f7896dd  whole sign-off [14]   5      +5.9   0       12.9 / 4.9   23 [15]   0     12,315 [3]
19    1670c19  whole sign-off [16]   5      +5.9   0       12.9 / 4.9   23 [15]   0     12,315 [3]
20    45e7aea  edit, timed [17]      5      -      -       - / -        -         -     -
21a   45e7aea  metal ECO [17]        5      -      -       - / -        -         0     -
21b   dev      metal ECO [17]        5      -      -       - / -        -         516   -
21c   45e7aea  metal ECO [17]        5      -      -       - / -        -         0     -
21d   45e7aea  metal ECO, views      5      +5.6   0       14.0 / 4.3   -         0     -
                 [17]
21e   45e7aea  whole sign-off [17]   5      +5.9   0       12.9 / 5.0   -         0     12,315 [3]
22    34c803b  whole sign-off [18]   5      +5.9   0       12.9 / 5.0   -         0     12,315 [3]
====  =======  ====================  =====  =====  ======  ===========  ========  ====  ==========

[1] synthesized area with scan flops, before placement. [2] all cells
including taps and fill. [3] the sign-off's cell_area_um2, without fill,
decap and taps. [4] the release 1.1 ECO on the layout of run 04, with the
whole sign-off of both ``rmm`` and ``rmm_eco`` under the release bars.
[5] the 1.6 GHz grade at 625.0 ps, ``dev`` being the development build
between commits 969fd85 and 2d403eb; run 08 (the ECO stage's hold repair
on a planted miss) has no row, as it changes no design figure. [6] release
1.2: ``rmm``, ``rmm_eco`` and ``rmm_1600`` from a clean clone under the
release bars; the figures are those of ``rmm_1600``. [7] the compact
derivative at 694.4 ps, ``dev`` being the development build before commit
f8099ac; run 11c is the development build of commit f705506, whose layout
equals run 11b's. [8] tracks over capacity after global routing, all at
the south edge beside lane 0's bottom-right macro. [9] release 1.3:
``rmm``, ``rmm_eco``, ``rmm_1600`` and ``rmm_compact`` from a clean clone
under the release bars; the figures are those of ``rmm_compact``. [10]
the compact base with spare cells; run 14a stopped at the floorplan check
of its placed layout, and run 14b is the development build of the content
of commit 32a5ef1. [11] release 1.4's metal ECO on the base of run 14b;
run 15b gives the flow's views of the ECO layout, run 15c its sign-off.
[12] release 1.4: ``rmm``, ``rmm_eco``, ``rmm_1600``, ``rmm_compact`` and
``rmm_compact_eco`` from a clean clone under the release bars; the figures
are those of ``rmm_compact_eco``. [13] the compact base of run 16 retimed
at 625.0 ps by path class, with the stream inputs' padding trade. [14] the
1.6 GHz grade in the compact outline, built on the working tree that
became commit f7896dd; run 18a's clock slew missed the project's 60 ps
limit, and it ran only the sign-off's timing checks. [15] tracks over
capacity at the end of global routing, at the north edge of lane 0's west
pin channel. [16] release 1.5: ``rmm``, ``rmm_eco``, ``rmm_1600``,
``rmm_compact``, ``rmm_compact_eco`` and ``rmm_compact_1600`` from a clean
clone under the release bars; the figures are those of
``rmm_compact_1600``. [17] release 1.6's metal ECO on the compact grade of
run 19, in the development build of commit 45e7aea; run 20 timed only the
patch's nets on placement estimates (worst +57.6 ps at SS and +21.6 ps at
FF), run 21a stopped at the splice on a clock root's rule spacing, run
21b's blockages over the clock roots' wires left 516 violations against
held wires, run 21c's bands beside them routed clean, and run 21d gives
the flow's views of the ECO layout. [18] release 1.6: the six configurations of
release 1.5 and ``rmm_compact_1600_eco`` from a clean clone under the
release bars; the figures are those of ``rmm_compact_1600_eco``.

Records: 01_sizing.rst (first synthesis and the lane count),
02_first_route.rst (clock tree, routing and views), 03_first_signoff.rst
(the first whole sign-off run), 04_closure.rst (the sign-off of a clean
checkout, SIGNOFF PASS), 05_eco.rst (the release 1.1 ECO and the sign-off
of both configurations), 06_derivation.rst (release 1.0 retimed at the
1.6 GHz grade's clocks, by path class), 07_grade_closure.rst (the grade's
closure runs, failed ones too), 08_eco_hold.rst (the ECO stage's hold
repair on a planted miss), 09_release_1_2.rst (the sign-off of the three
configurations from a clean clone), 10_compact_derivation.rst (the compact
outline derived from the goal, with region budgets, routing demand and the
trial placement), 11_compact_closure.rst (the derivative's routing, leaf
split and whole sign-off), 12_release_1_3.rst (the sign-off of the four
configurations from a clean clone), 13_release_record.rst (the release
run repeated, and the rows of signoff.csv recorded from its build),
14_spare_base.rst (spare cells in the compact base and its closure),
15_metal_eco.rst (release 1.4's metal ECO: derivation, stage and sign-off,
failed tries too), 16_release_1_4.rst (the sign-off of the five
configurations from a clean clone, and the rows of signoff.csv recorded
from its build), 17_compact_grade_derivation.rst (the compact base
retimed at 1.6 GHz, by path class, with the stream inputs' setup and hold
trade), 18_compact_grade_closure.rst (the compact grade's closure runs,
the failed one too, with the centre channel's density and routing demand)
19_release_1_5.rst (the sign-off of the six configurations from a
clean clone, and the rows of signoff.csv recorded from its build, one
configuration at a time), 20_compact_grade_eco_derivation.rst (release
1.6's metal ECO before the route: taps, places, spares, track use and the
edit session's timing), 21_compact_grade_eco.rst (its route, splice,
views, checks and sign-off, the failed tries too) and 22_release_1_6.rst
(the sign-off of the seven configurations from a clean clone, and the rows
of signoff.csv recorded from its build, one configuration at a time).

The rows of signoff.csv of all seven configurations come from the build
of run 22, the release run of release 1.6, by ``signoff run --record``
with the sign-off's checks of bench, size, placement, routing, power,
slack, constraints and exceptions, one configuration at a time with
nothing else on the machine, since ``--record`` does not combine with the
release bars (runs/22_release_1_6.rst, section 3). Before release 1.6, the
rows of the first six came from run 19 and the first rows of
``rmm_compact_1600_eco`` from run 21e; before release 1.5, the rows of
``rmm``, ``rmm_eco`` and ``rmm_1600`` came from run 13, those of
``rmm_compact`` from run 16 and those of ``rmm_compact_eco`` from run 15c;
before release 1.3, those of ``rmm`` came from run 04, those of
``rmm_eco`` from a development build of the sources of run 05, those of
``rmm_1600`` from run 07h and those of ``rmm_compact`` from run 11c. The
first rows of ``rmm_compact_1600`` came from run 18b.

The files in excerpts/ (``rmm``), excerpts_1600/, excerpts_compact/,
excerpts_compact_eco/, excerpts_compact_1600/ and excerpts_compact_1600_eco/
come from run 22 and name it in their first line. Those of the sign-off
come from ``make excerpts`` (scripts/signoff_excerpts.py) and the
sign-off's log and report, the timing and Vt mix reports of excerpts/,
excerpts_compact_1600/ and excerpts_compact_1600_eco/ from ``make views``
(flow/view_timing.tcl, scripts/vt_mix.py), the spare map, route and masks
reports of excerpts_compact_eco/ from ``make compact-eco-apply`` and
``make compact-eco-masks``, and the edit session's timing, spare map,
compare, masks, endpoint slack and port model reports of
excerpts_compact_1600_eco/ from ``make compact-grade-eco``. layout.png,
layout_compact.png, layout_compact_eco.png and layout_compact_1600.png come
from ``make layout-picture`` and ``make compact-eco-views``
(scripts/layout_picture.py), the first three in run 16 and the fourth in
run 19, and layout_compact_1600_eco.png from ``make compact-grade-eco-views``
in run 22, which equals that of the development build of run 21d.
