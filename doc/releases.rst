.. ----------------------------------------------------------------------------
.. releases.rst : release notes of the rmm block
.. ----------------------------------------------------------------------------

==========================================
Radar map-matching engine: release notes
==========================================

1 Release 1.0
=============

Release 1.0 is the design of commit bb71d7b (configuration ``rmm``), the
flat 1.44 GHz block with five lanes and 20 SRAM macros. It was first signed
off in run 04 (runs/04_closure.rst), which gave SIGNOFF PASS for a clean
checkout. Its figures are the column of release 1.0 in the targets table of
the README (section 1), measured in run 04 at commit bb71d7b. Its picture
is ``runs/layout.png``.

Some figures are estimates or partial, as the sign-off notes of run 04 say.
The SRAM timing and power rest on the kit's typical-only abstract model.
The DRC deck ran on 131 of the die's 651 windows, and 83,360 markers in 14
rules that stock blocks also break are not judged. The kit has no antenna
rules. The match of the final netlist with the RTL rests on random cycles
for 440 of 47,791 compare points, while the chained equivalence proof of
the final netlist (``make equiv-final``) ends with exit code 0.

Release 1.0 stays reproducible from commit bb71d7b.

2 Release 1.1
=============

Release 1.1 is release 1.0 with one functional ECO (``rmm_eco``), recorded
at commit 304e407. An AXI4-Lite write at the first edge of its reset now
writes nothing (design review item RF-6). The released RTL, bench,
constraints and flow stay as they are, and the change stands as patches in
``eco/`` and as the ECO stage ``flow/eco_apply.tcl`` on the released routed
database. It adds one gate and routes six nets again (runs/05_eco.rst).

A clean clone of commit 304e407, built by ``make signoff
SIGNOFF_FLAGS=--release``, rebuilt release 1.0 and the ECO and gave SIGNOFF
PASS for both configurations under the release bars (run 05). The table
below gives the checks of each.

=============  =============  =============  ==================
Configuration  Verdict        Checks passed  Nothing to judge
=============  =============  =============  ==================
``rmm``        SIGNOFF PASS   29             5
``rmm_eco``    SIGNOFF PASS   31             3
=============  =============  =============  ==================

The project's own checks passed in the same run. Nothing stands in
``signoff/pending``.

The ECO changed only the figures in the table below, from the sign-off of
``rmm_eco`` at commit 304e407 (runs/05_eco.rst). Every other figure of
release 1.0 in the targets table of the README holds for release 1.1 as
measured in run 04.

==================================  ===================  =========================
Figure                              Release 1.0          Release 1.1
==================================  ===================  =========================
Synthesized cells (sign-off count)  58,666               58,671
Placed cells                        72,639               72,640 (one AND4 added)
Standard-cell area                  12,052.4 um2         12,052.5 um2
Setup slack, ``func``, SS           +24.48 ps            +24.47 ps
Signal wire length                  682,246 um           682,364 um
==================================  ===================  =========================

Release 1.1 stays reproducible from commit 304e407.

3 Release 1.2
=============

Release 1.2 adds a 1.6 GHz speed grade of the block (``rmm_1600``),
recorded at commit 2d403eb. The grade runs ``clk`` at 625.0 ps and
``axil_clk`` at 1250.0 ps, keeps the function of release 1.1 cycle for
cycle, and keeps the outline and every pin of release 1.0, so that it drops
into the same place in the SoC. Its one RTL change moves ``m_res_tready``
to the end of its cones in a patch on the release 1.1 RTL
(``rmm_1600/rtl.patch``), and its sign-off proves its netlist equal to the
release 1.1 RTL.

The derivation of the grade from the released layout is
runs/06_derivation.rst and its closure runs/07_grade_closure.rst. A clean
clone of commit 2d403eb, built by ``make signoff SIGNOFF_FLAGS=--release``,
rebuilt release 1.0, the ECO of release 1.1 and the grade, and gave SIGNOFF
PASS under the release bars for all three (runs/09_release_1_2.rst). The
table below gives the checks of each.

=============  =============  =============  ==================
Configuration  Verdict        Checks passed  Nothing to judge
=============  =============  =============  ==================
``rmm``        SIGNOFF PASS   29             5
``rmm_eco``    SIGNOFF PASS   31             3
``rmm_1600``   SIGNOFF PASS   30             4
=============  =============  =============  ==================

The project's own checks of all three passed in the same run. The grade
keeps +3.97 ps of setup at SS and +4.19 ps of hold at FF, both bounded by
the map input, which is little in hand. Power on the workload is 178.4 mW
at 1.44 GHz and 198.9 mW at 1.6 GHz. The grade's figures are the column of
the 1.6 GHz grade in the targets table of the README, measured in run 09
at commit 2d403eb, and the picture of its layout is
``runs/layout_1600.png``.

Release 1.2 stays reproducible from commit 2d403eb.

4 Release 1.3
=============

Release 1.3 adds the compact derivative (``rmm_compact``), the 1.44 GHz
block of release 1.1 in a die of 288.576 x 192.240 um (55,476 um2, against
a goal of at most 56,000 um2 and release 1.0's 63,205 um2), at 72.7 %
utilization where the release starts at 63 %. It keeps the function,
clocks, constraints and limits of release 1.1, and every pin keeps its
side, layer and order, its place scaled with its edge. It needed no RTL
change. Its derivation is runs/10_compact_derivation.rst and its closure
runs/11_compact_closure.rst.

A clean clone of commit 443501f, built by ``make signoff
SIGNOFF_FLAGS=--release``, rebuilt release 1.0, the ECO of release 1.1,
the 1.6 GHz grade and the derivative, ran the project's own checks of
each, and gave SIGNOFF PASS under the release bars for all four in 138
minutes (runs/12_release_1_3.rst). The table below gives the checks of
each.

=================  =============  =============  ==================
Configuration      Verdict        Checks passed  Nothing to judge
=================  =============  =============  ==================
``rmm``            SIGNOFF PASS   29             5
``rmm_eco``        SIGNOFF PASS   31             3
``rmm_1600``       SIGNOFF PASS   30             4
``rmm_compact``    SIGNOFF PASS   30             4
=================  =============  =============  ==================

The first three gave again the figures recorded in runs 04, 05 and 09.
Run 13 repeated the release run from a clean clone of commit bbb10ac on a
new machine of the same kind, with the same four verdicts and every figure
equal, in 92 minutes, and the rows of all four configurations in
runs/signoff.csv were recorded from its build
(runs/13_release_record.rst).

The derivative keeps +29.1 ps of setup at SS and +9.1 ps of hold at FF,
with 177.4 mW on the workload and 1.61 % of static drop. Its picture was
``runs/layout_compact.png``, which now shows the base of release 1.4 with
its spare groups marked. The column of release 1.3 in the table of section 5 gives its
sign-off figures from run 12 at commit 443501f, equal to run 13.

The notes of release 1.0 stand for the derivative in runs 12 and 13. Its
DRC deck ran on 116 of the die's 580 windows, with 73,319 markers in the
same 14 stock rules not judged, and 440 of its 47,791 compare points rest
on random cycles, while ``make compact-equiv`` ends with exit code 0.

The release also fixes the review findings RF-11 to RF-14. The grade's
review proof and a four-state case of its result ready are now make
targets, and the grade's ECO stage no longer judges port clock gates by a
mean of two corners.

Release 1.3 stays reproducible from commit f1fceaa, whose ``make signoff``
builds the derivative without spares.

5 Release 1.4
=============

Release 1.4 gives the compact derivative's base spare cells and takes one
functional change on it as a metal-only ECO (``rmm_compact_eco``). A
detection of RCS class 15, which the SoC's radar DSP marks as a multipath
ghost, is dropped at the gate, and ID bits 7:4 read the metal revision
REV = 1 (0 on every base).

The base (``rmm_compact``) keeps release 1.3's RTL, constraints, outline,
pins and floorplan and adds 180 groups of twelve spare cells, 236.2 um2 or
2.0 % of the cell area, with every placed cell within 10.02 um of a group
(runs/14_spare_base.rst). The ECO maps five gates onto spares and reroutes
18 nets on M2 to M5 with every shape from V5 up held, so it respins the
masks M2 to M5 and V1 to V4 and adds, removes, resizes and moves no cell
(runs/15_metal_eco.rst).

A clean clone of commit 55ffd61, built by ``make signoff
SIGNOFF_FLAGS=--release``, rebuilt all five configurations, ran the
project's own checks of each and gave SIGNOFF PASS under the release bars
for all five in 114 minutes (runs/16_release_1_4.rst). The table below
gives the checks of each.

=====================  =============  =============  ==================
Configuration          Verdict        Checks passed  Nothing to judge
=====================  =============  =============  ==================
``rmm``                SIGNOFF PASS   29             5
``rmm_eco``            SIGNOFF PASS   31             3
``rmm_1600``           SIGNOFF PASS   30             4
``rmm_compact``        SIGNOFF PASS   30             4
``rmm_compact_eco``    SIGNOFF PASS   31             3
=====================  =============  =============  ==================

The first three gave again the figures of runs 12 and 13, to which their
rows in runs/signoff.csv are equal, and the rows of the base and the ECO
were recorded from this run's build. The base keeps +31.9 ps of setup at
SS and +8.6 ps of hold at FF, with 178.3 mW on the workload and 1.38 % of
static drop, and the ECO +32.0 ps and +8.6 ps. The base's figures are the
column of the compact base in the targets table of the README, measured in
run 16 at commit 55ffd61. The pictures are ``runs/layout_compact.png``
(the base, spare groups marked) and ``runs/layout_compact_eco.png`` (the
spares taken and the rerouted wiring marked).

The spare cells changed the base's figures in the table below against
release 1.3 (run 12 at commit 443501f, equal to run 13). Cell area and
utilization are the sign-off's, counting taps, buffers and spares apart
from fill.

==================================  ===================  ===================
Figure                              Release 1.3          Release 1.4 base
==================================  ===================  ===================
Placed cells                        72,484               73,891
Standard-cell area                  12,026.1 um2         12,198.7 um2
Utilization (sign-off)              76.12 %              76.45 %
Power on the workload, TT           177.43 mW            178.28 mW
Leakage at TT                       2.692 mW             2.690 mW
Clock power at TT                   13.48 mW             14.16 mW
Setup, ``func``, SS                 +29.10 ps            +31.95 ps
Hold, ``func``, FF                  +9.08 ps             +8.59 ps
Static IR drop, worst rail          1.61 %               1.38 %
==================================  ===================  ===================

The metal ECO is summed up in the table below, from the sign-off of run 16
at commit 55ffd61 and the ECO stage's reports of the same build.

==================================  ==========================================
Figure                              ``rmm_compact_eco`` (run 16)
==================================  ==========================================
Cells added, removed, resized,      0, 0, 0, 0 (five spares connected)
moved
Nets rerouted                       18 (goal at most 18)
Masks changed                       M2, M3, M4, M5, V1, V2, V3, V4
Masks held                          M6 to M9, V5 to V8, and every base layer
Setup, ``func``, SS / FF            +32.05 ps / +161.12 ps
Hold, ``func``, SS / FF             +25.75 ps / +8.59 ps
Power on the workload, TT           178.23 mW
Synthesized cells of the patched    58,490
RTL
==================================  ==========================================

In run 16 the base's and the ECO's DRC decks ran on the same 116 windows as
in release 1.3, with 73,182 and 73,184 stock markers not judged, and the
same 440 compare points of each rest on random cycles, while ``make
compact-equiv`` and ``make compact-eco-equiv`` end with exit code 0.

The release also fixes the review findings RF-15 and RF-16 on the records
of release 1.3. Release 1.4 stays reproducible from commit 55ffd61.

Two items of the ECO stand open, each written down with its cause.

- The flow's own timing views of the ECO layout read the ``m_res_`` output
  ports up to 6.8 ps apart from the base's, on nets that the ECO did not
  touch. The budgets count from the register nearest the mean clock
  arrival, the ten nearest lie within 0.002 ps of it, and the ECO's
  coupling moves the mean enough to pick another register, with another
  share of clock path in common with the launch register. The views'
  Liberty models, from which the SoC times the block, agree within
  0.01 ps. Pinning the reference registers would change the constraints
  shared with releases 1.0 to 1.3, so it is not done (design review item
  RF-17).
- The ECO's final database is read back from its spliced DEF, so it holds
  no dont_touch marks on the spare cells and tie nets and none of the
  base's route guides. The sign-off reads the DEF and GDS and is not
  affected, but a later step on that database could resize or remove a
  spare cell.

6 Release 1.5
=============

Release 1.5 lays the 1.6 GHz grade out again in the compact derivative's
outline (``rmm_compact_1600``), for the SoC revision whose radar clock
spine runs at 1.6 GHz and whose slot is the smaller one. It keeps the
grade's RTL patch, constraints and limits, the compact base's die of
288.576 x 192.240 um and every one of its pins, and carries the base's
spare set (194 groups, 254.6 um2 or 2.07 % of the cell area, every placed
cell within 9.77 um of a group).

Its derivation retimed the compact base at 625 ps and worked out the
stream inputs' trade between setup at SS and hold at FF. The map word
paths read -37.7 ps at SS while keeping +48.8 ps of hold at FF, so their
padding, not the hold margin, bound them
(runs/17_compact_grade_derivation.rst). The grade's flow took them to
+8.4 ps, and one step of its own sizes four clock gates of lane 0 whose
output nets broke the 60 ps clock slew limit
(runs/18_compact_grade_closure.rst).

A clean clone of commit 1670c19, built by ``make signoff
SIGNOFF_FLAGS=--release``, rebuilt all six configurations, ran the
project's own checks of each and gave SIGNOFF PASS under the release bars
for all six in 127 minutes (runs/19_release_1_5.rst). The table below
gives the checks of each.

======================  =============  =============  ==================
Configuration           Verdict        Checks passed  Nothing to judge
======================  =============  =============  ==================
``rmm``                 SIGNOFF PASS   29             5
``rmm_eco``             SIGNOFF PASS   31             3
``rmm_1600``            SIGNOFF PASS   30             4
``rmm_compact``         SIGNOFF PASS   30             4
``rmm_compact_eco``     SIGNOFF PASS   31             3
``rmm_compact_1600``    SIGNOFF PASS   30             4
======================  =============  =============  ==================

The first five gave again the figures of run 16 to the last digit, and
every figure of runs 04, 09 and 16 that the targets table of the README
quotes. The grade keeps +5.95 ps of setup at SS and +4.91 ps of hold at FF,
with 200.1 mW on the workload and 1.51 % of static drop. Its figures are
the column of the compact grade in the targets table of the README,
measured in run 19 at commit 1670c19, and its picture is
``runs/layout_compact_1600.png``. The compact grade of run 19 has the same
116 windows of the DRC deck as the compact base, with 72,013 stock markers
not judged, and the same 440 compare points on random cycles, while ``make
compact-grade-equiv`` ends with exit code 0.

The release also fixes the review findings RF-17 to RF-19. The cause of
the ECO views' port offsets is traced and listed (design review item
RF-17), the ECO's route, final and mask checks fail on committed bad
inputs, and every row of runs/signoff.csv comes from the release run's
build.

Release 1.5 builds from commit 1670c19. The release run of release 1.5
rebuilt releases 1.0, 1.1, 1.2 and 1.4 from their RTL, bench, constraint,
configuration and stage-script files, unchanged since commit 55ffd61. Of
their make files only release 1.4's ECO file changed, which now passes the
mask compare its list of masks that may change and holds the new case
targets.

Two items of the release stand open, each written down with its cause.

- The compact grade's global route ends with 23 tracks of overflow at the
  north edge of lane 0's west pin channel (the base: 12), which detailed
  routing clears with no violation, and its centre channel reads 97 %,
  99 % and 85 % of M2, M3 and M4, above the base's 89 %, 95 % and 76 %
  with the same cell area (runs/18_compact_grade_closure.rst, section 3).
- The class tables of ``make grade-derivation`` and ``make
  compact-grade-derivation`` (scripts/retime_paths.tcl) read the
  constraints before the parasitics, which picks the budgets' reference
  register on unextracted arrivals and reads port classes about 1.3 ps
  better than the padding trade, which reads the parasitics first
  (runs/17_compact_grade_derivation.rst, section 3).

7 Release 1.6
=============

Release 1.6 makes release 1.4's change on the compact 1.6 GHz grade of
release 1.5 as a metal-only ECO on its spare cells
(``rmm_compact_1600_eco``), for the SoC revision that takes the compact
grade and carries the radar DSP that marks multipath ghosts with RCS class
15. A detection of class 15 is dropped at the gate, and ID bits 7:4 read
REV = 1. Every base layer, the clock tree and every shape on V5 to V8 and
M6 to M9 are held, so the change respins the masks M2 to M5 and V1 to V4.
The design is release 1.1's RTL and bench with release 1.4's patches, and
the netlist its synthesis with the grade's patch, in copies of their own.
The release also cuts the README to a hand-off page, with the history of
each release here and the own checks in their own document (design review
item RF-20), and names run 18's worst paths from their reports (RF-21).

Its derivation (runs/20_compact_grade_eco_derivation.rst) found the taps of
release 1.4's patch in the grade's final netlist: lane 0's class flops lie
in its centre channel about 23 um from the gate's inlier AND, below the 60
um past which the decode would need explicit aims and a spare buffer
(design review item EG-2). The patch takes six spares (three gates for
class 15, one for the scored valid and a NOR2 and an inverter for REV) and
reroutes 18 nets, none of which reaches V5. The edit session, timed in the
grade's tree with its constraints, gave +57.6 ps at SS and +21.6 ps at FF
on the patch's nets, with no slew or load limit missed, and stops the
stage on any negative figure (EG-1). The first route came within 24 nm of
``axil_clk``'s root on M5, against its rule's 48 nm, and the stage now
keeps the clock roots' rule spacing by blockages in the scratch route
(runs/21_compact_grade_eco.rst). After the route the class path keeps
+220.3 ps and the REV gate's path +64.3 ps at SS, and no endpoint's slack
is negative.

A clean clone of commit 34c803b, built by ``make signoff
SIGNOFF_FLAGS=--release``, rebuilt all seven configurations, ran the
project's own checks of each and gave SIGNOFF PASS under the release bars
for all seven in 159 minutes (runs/22_release_1_6.rst). The table below gives the
checks of each.

========================  =============  =============  ==================
Configuration             Verdict        Checks passed  Nothing to judge
========================  =============  =============  ==================
``rmm``                   SIGNOFF PASS   29             5
``rmm_eco``               SIGNOFF PASS   31             3
``rmm_1600``              SIGNOFF PASS   30             4
``rmm_compact``           SIGNOFF PASS   30             4
``rmm_compact_eco``       SIGNOFF PASS   31             3
``rmm_compact_1600``      SIGNOFF PASS   30             4
``rmm_compact_1600_eco``  SIGNOFF PASS   31             3
========================  =============  =============  ==================

The first six gave again the figures of run 19 to the last digit. The ECO
keeps +5.93 ps of setup at SS and +4.99 ps of hold at FF, with 200.1 mW on
the workload and 1.50 % of static drop, no cell added, removed, resized or
moved and 18 nets rerouted. Its figures are the column of the compact
grade ECO in the targets table of the README, measured in run 22 at commit
34c803b, and its picture is ``runs/layout_compact_1600_eco.png``.

Release 1.6 builds from commit 34c803b. The release run rebuilt releases
1.0 to 1.5 from their RTL, bench, patches, constraint, configuration and
stage-script files, unchanged since commit 1670c19. Of the files that they
share, release 1.4's bench runner of the change's cases takes the clock
period from the caller (its default is release 1.4's), and the spare check
takes an optional list of the spares taken.
