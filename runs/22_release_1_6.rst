.. ----------------------------------------------------------------------------
.. 22_release_1_6.rst : release 1.6, seven configurations signed off
.. ----------------------------------------------------------------------------

=======================================================
Run 22: release 1.6, seven configurations signed off
=======================================================

Release 1.6 adds the metal-only ECO on the compact grade
(``rmm_compact_1600_eco``) to release 1.0 (``rmm``), release 1.1
(``rmm_eco``), the 1.6 GHz grade (``rmm_1600``), the compact base with
spares (``rmm_compact``), its metal ECO (``rmm_compact_eco``) and the
compact grade (``rmm_compact_1600``). A clean clone of commit 34c803b,
with a read-only copy of the locked files beside it and an empty home
folder, was built by ``make signoff SIGNOFF_FLAGS=--release THREADS=4``,
which rebuilt all seven from an empty build folder, ran the project's own
checks of each, and then the seven whole sign-offs under the release bars,
one after the other. The target ended with exit 0 after 9,562 s
(159 minutes): 58 minutes of builds and checks, with the grade and
the compact layouts side by side, and seven sign-offs of 12.6 to 15.6
minutes each. The CI run of the same commit ran beside the first 30
minutes of the builds; nothing else ran beside the sign-offs.

The verdicts are below::

    SIGNOFF PASS rmm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rmm_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS rmm_1600: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rmm_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rmm_compact_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS rmm_compact_1600: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rmm_compact_1600_eco: 31 passed; not applicable: antenna, rebuilt, levels

1 Figures
=========

The table below gives the sign-off's figures of the compact grade and its
ECO. Those of the first six configurations equal run 19's to the last
digit (runs/19_release_1_5.rst, section 1).

==============================  ================  ================
Figure                          compact grade     compact grade ECO
==============================  ================  ================
Period of ``clk``               625.0 ps          625.0 ps
Setup, ``func``, SS             +5.95 ps          +5.93 ps
Hold, ``func``, SS              +12.87 ps         +12.87 ps
Hold, ``func``, FF              +4.91 ps          +4.99 ps
Setup, ``shift``, SS            +5,468 ps         +5,447 ps
Die area (um2)                  55,475.9          55,475.9
Standard-cell area (um2)        12,315.5          12,315.5
Synthesized cells (sign-off)    58,903            58,855
Signal wire (um)                683,353           683,418
Power on the workload, TT       200.1 mW          200.1 mW
Static IR drop, worst rail      1.51 %            1.50 %
Port registers from the mean    26.7 ps           26.7 ps
Clock-pin slew at TT            23.6 ps           23.6 ps
Cells added, removed, resized,  \-                0, 0, 0, 0
moved
Nets rerouted                   \-                18
==============================  ================  ================

The ECO's final DEF is byte for byte that of the development build of
runs 21d and 21e, and the final DEFs of the compact base, its ECO and the
compact grade are those of the same development build, whose grade is run
19's. Its ``frozen`` check held ports,
pins, pin order, outline, base layers and clock tree to the compact
grade's final layout of this run, and the layers M6 to M9 and V5 to V8, and
its ``record`` check passed every figure against the rows recorded from
run 21e. Its fault, its own RTL copy without the class-15 drop, failed
the run of pass edges.

2 Own checks
============

In the same run the project's checks passed for each configuration, those
of releases 1.0 to 1.5 as in run 19. For the ECO: the edit session's
timing at SS and FF with no miss, the route of the 18 changed nets with
no violation, the splice with every wire at its clock root's rule
spacing, the compare with the grade (no component moved, no shape changed
on V5 to M9, only the 18 nets differing), the marks carried over, the
views with their read-back, both equivalence proofs of the final netlist,
the four-state check of the patched RTL, the change's four bench cases
passing on the ECO's final netlist and all four failing on the grade's,
the scan shift through all 16 chains, the floorplan check of the final
layout, the spare check with the six spares taken, the endpoint slacks and
port models against the grade (no negative slack, 563 setup and 13 hold endpoints moved by more than 1 ps as in run 21, the models within 0.5 ps apart from the read address and read data bit 10) and the masks from both
streams, which differ on M2 to M5 and V1 to V4 only. Release 1.4's mask
compare found no held mask changed.

The ECO's picture ``runs/layout_compact_1600_eco.png`` is this run's
``make compact-grade-eco-views``, with the spares taken and the rerouted
wiring marked.

3 Records, excerpts and CI
==========================

After the release run, ``signoff run signoff/CONFIG.toml --record --only
bench,size,placement,routing,power,slack,constrained,exceptions`` ran on
the build of this run for each of the seven configurations, one after the
other from the release clone, with nothing else on the machine. Each ended
with SIGNOFF PARTIAL and every check that it ran passed, routing included
(finished 289 to 476 s into the run), in 11.0 to 13.8 minutes. Together
they rewrote runs/signoff.csv to the byte as it stood before: the rows of
the first six (from run 19) and of ``rmm_compact_1600_eco`` (from run 21e)
equal this run's figures, so every row now stands recorded from this
run's build. The release run's ``record`` check had passed each
configuration against the same rows.

The excerpts in runs/excerpts (``rmm``), runs/excerpts_1600,
runs/excerpts_compact, runs/excerpts_compact_eco, runs/excerpts_compact_1600
and the new runs/excerpts_compact_1600_eco come from the sign-off of this
run (``make excerpts``) and name it. The ECO's also hold the edit
session's reports, the spare map, the compare with the grade, the mask
compare, the endpoint slacks moved by more than 1 ps at SS and FF, and the
port models compared, each from this run's build.

CI of commit 34c803b on a clean clone with an empty home folder
(``.ci/run``) passed 44 steps and failed none in 1,787 s, beside this
run's builds. The release 1.6 ECO's steps ran after the compact grade's
flow: its function (20 s), the stage with its views (339 s), its proof
(96 s), its own tests (366 s), its checks and timing against the grade
(23 s) and its cases (3 s). The compact derivative's steps, which end with
release 1.4's ECO (its own tests take 395 s), set the end of that run.

CI of commit a61fcc2, this run's record, on a clean clone with an empty
home folder and nothing else on the machine, passed 44 steps and failed
none in 1,780 s, against 1,662 s for release 1.5's last (runs/19). On the
idle machine the release 1.6 ECO's steps end last: its own tests (391 s)
finish after release 1.4's (378 s), so CI runs about two minutes longer
than release 1.5's and stays near 30 minutes.
