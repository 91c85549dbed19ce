.. ----------------------------------------------------------------------------
.. 19_release_1_5.rst : release 1.5, six configurations signed off
.. ----------------------------------------------------------------------------

=======================================================
Run 19: release 1.5, six configurations signed off
=======================================================

Release 1.5 adds the 1.6 GHz grade in the compact outline
(``rmm_compact_1600``) to release 1.0 (``rmm``), release 1.1
(``rmm_eco``), the 1.6 GHz grade (``rmm_1600``), the compact base with
spares (``rmm_compact``) and its metal ECO (``rmm_compact_eco``). A clean
clone of commit 1670c19, with a read-only copy of the locked files beside
it and an empty home folder, was built by ``make signoff
SIGNOFF_FLAGS=--release THREADS=4``, which rebuilt all six from an empty
build folder, ran the project's own checks of each, and then the six
whole sign-offs under the release bars, one after the other. The target
ended with exit 0 after 7,607 s (127 minutes): 44 minutes of builds and
checks, with the grade and the compact layouts side by side, and six
sign-offs of 12 to 17 minutes each. A development CI run ran beside the
first 10 minutes of the builds; nothing else ran beside the sign-offs.

The verdicts are below::

    SIGNOFF PASS rmm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rmm_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS rmm_1600: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rmm_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rmm_compact_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS rmm_compact_1600: 30 passed; not applicable: antenna, rebuilt, levels, faults

1 Figures
=========

The table below gives the sign-off's figures of each configuration.

==============================  ============  ============  ============  ============  ============  ============
Figure                          ``rmm``       ``rmm_eco``   ``rmm_1600``  compact base  compact ECO   compact grade
==============================  ============  ============  ============  ============  ============  ============
Period of ``clk``               694.4 ps      694.4 ps      625.0 ps      694.4 ps      694.4 ps      625.0 ps
Setup, ``func``, SS             +24.48 ps     +24.47 ps     +3.97 ps      +31.95 ps     +32.05 ps     +5.95 ps
Hold, ``func``, SS              +22.89 ps     +22.89 ps     +17.87 ps     +25.75 ps     +25.75 ps     +12.87 ps
Hold, ``func``, FF              +8.53 ps      +8.53 ps      +4.19 ps      +8.59 ps      +8.59 ps      +4.91 ps
Setup, ``shift``, SS            +5,398 ps     +5,398 ps     +5,455 ps     +5,358 ps     +5,358 ps     +5,468 ps
Die area (um2)                  63,204.9      63,204.9      63,204.9      55,475.9      55,475.9      55,475.9
Standard-cell area (um2)        12,052.4      12,052.5      12,021.3      12,198.7      12,198.7      12,315.5
Placed cells                    72,639        72,640        71,966        73,891        73,891        74,903
Synthesized cells (sign-off)    58,666        58,671        58,903        58,671        58,490        58,903
Signal wire (um)                682,246       682,364       693,676       681,983       682,071       683,353
Power on the workload, TT       178.4 mW      178.4 mW      198.9 mW      178.3 mW      178.2 mW      200.1 mW
Static IR drop, worst rail      1.26 %        1.26 %        1.26 %        1.38 %        1.38 %        1.51 %
Port registers from the mean    14.3 ps       14.3 ps       27.4 ps       14.2 ps       14.2 ps       26.7 ps
Clock-pin slew at TT            22.8 ps       22.8 ps       22.8 ps       22.4 ps       22.4 ps       23.6 ps
DRC markers not judged          83,360        83,360        85,724        73,182        73,184        72,013
==============================  ============  ============  ============  ============  ============  ============

The first five gave the figures of run 16 to the last digit, so the files
of releases 1.0 to 1.4 that this release touched (the make file of the
metal ECO, which now passes the mask compare its list of masks that may
change, and the mask compare itself) changed nothing in them. The compact
grade's final DEF is byte for byte that of run 18b, and its figures equal
run 18b's. Its ``frozen`` check passed ports, pins, pin order and outline
against the compact base's final layout of this run, and its ``record``
check passed every figure against the rows recorded from run 18b.

2 Own checks
============

In the same run the project's checks passed for each configuration, those
of releases 1.0 to 1.4 as in run 16. For the compact grade: the floorplan
check on its placed and final layouts (16 chains, 194 spare flops apart
from them, 72.78 % of the frozen core for the netlist with scan flops),
every pin and the die against the compact base's final layout of this run
(484 pins, no difference), the spare check (194 groups, 254.6 um2, every
placed cell within 9.77 um of a group, no spare flop in a chain), the
clock trees at SS, TT and FF in both modes (insertion delay 323.2 ps, skew
40.5 ps and clock slew 54.1 ps at SS; 45.0 ps at TT and 42.6 ps at FF),
the Vt mix (10.0 % SLVT; of the 15,307 flip-flops 502 SLVT, 2,296 LVT and
12,509 RVT), the route check, the views with their read-back, both
equivalence proofs of the final netlist and the four simulation checks
(the scan shift through all 16 chains). The release 1.4 ECO's mask compare
ran with its list of allowed masks, M2 to M5 and V1 to V4, and found no
held mask changed.

The compact grade's views (GDS, LEF, Liberty at SS and FF, netlist,
SPEF, SDC of both modes, timing at both corners, Vt mix) are in
``build/rmm_compact_1600/build/rmm/views`` and were read back by the
router, by openroad and by the timer. Its picture
``runs/layout_compact_1600.png`` is this run's ``make layout-picture`` in
the grade's tree, with the spare groups marked.

3 Records and excerpts
======================

After the release run, ``signoff run signoff/CONFIG.toml --record --only
bench,size,placement,routing,power,slack,constrained,exceptions`` ran on
the build of this run for each of the six configurations, one after the
other from the release clone, with nothing else on the machine. Each ended
with SIGNOFF PARTIAL and every check that it ran passed, routing included
(finished 297 to 507 s into the run), in 11.7 to 15.3 minutes. Together
they rewrote runs/signoff.csv to the byte as it stood before: the rows of
``rmm``, ``rmm_eco`` and ``rmm_1600`` (from run 13), of ``rmm_compact``
(from run 16), of ``rmm_compact_eco`` (from run 15c) and of
``rmm_compact_1600`` (from run 18b) equal this run's figures, so every row
now stands recorded from this run's build (design review item RF-19). The
release run's ``record`` check had passed each configuration against the
same rows.

The excerpts in runs/excerpts (``rmm``), runs/excerpts_1600,
runs/excerpts_compact, runs/excerpts_compact_eco and the new
runs/excerpts_compact_1600 come from the sign-off of this run (``make
excerpts``) and name it. The bodies of the excerpts of the first five
configurations equal those of run 16, apart from the run folder that the
DRC and log lines name, the check times and order in the sign-off logs,
and the line of the masks report that now lists the held masks that
changed (none). The compact grade's are new, with the flow's timing
summaries and port tables at SS and FF and its Vt mix beside the
sign-off's. In the compact grade's sign-off, the project's clock report
on the sign-off's own extraction read 323.8 ps of insertion delay, 40.1
ps of skew and 55.2 ps of clock slew at SS, against 323.2, 40.5 and 54.1
ps on the flow's (section 2), and the stall and broadcast paths kept
+129.0 ps (stall to clock gate enables), +229.3 ps (stall to SRAM
enables) and +179.6 ps (operand broadcast) at SS.

CI (``.ci/run`` on a clean clone with an empty home folder) passed its 38
steps on commit f7896dd, which first ran the compact grade's flow, in
1,636 s, its last 10 minutes beside this run's builds. The compact grade
adds eight steps (its function, stitch, flow with checks, derivation,
early check, proof, own tests and cases), which run beside the compact
derivative's, so CI stays near 30 minutes with six flows. On commit
11a707e, which adds this record to the release commit's build files
unchanged, CI passed its 38 steps in 1,662 s with nothing else on the
machine.

4 Not judged
============

As in run 16, the DRC deck ran on a sample of windows (116 of the compact
die's 580 windows for each compact layout, with 73,182, 73,184 and 72,013
markers in 14 stock rules not judged), and 440 of 47,791 compare points of
the sign-off's RTL check rest on random cycles in each compact
configuration; the project's chained equivalence proofs of the final
netlists end with exit 0. The SRAM timing, power and IR drop rest on the
kit's typical-only abstract model. The flow's own views read the release
1.4 ECO layout's output ports up to 6.8 ps apart from the base's, from the
choice of the budgets' reference register (design review item RF-17); the
views' Liberty models agree. The compact grade's global route ended with
23 tracks of overflow, and detailed routing cleared them with no
violation (runs/18_compact_grade_closure.rst, section 3).
