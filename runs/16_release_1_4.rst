.. ----------------------------------------------------------------------------
.. 16_release_1_4.rst : release 1.4, five configurations signed off
.. ----------------------------------------------------------------------------

=======================================================
Run 16: release 1.4, five configurations signed off
=======================================================

Release 1.4 gives the compact derivative's base spare cells
(``rmm_compact``) and adds its metal-only ECO (``rmm_compact_eco``) to
release 1.0 (``rmm``), release 1.1 (``rmm_eco``) and the 1.6 GHz grade
(``rmm_1600``). A clean clone of commit 55ffd61, with a read-only copy of
the locked files beside it and an empty home folder, was built by ``make
signoff SIGNOFF_FLAGS=--release THREADS=4``, which rebuilt all five from an
empty build folder, ran the project's own checks of each, and then the five
whole sign-offs under the release bars, one after the other.
The target ended with exit 0 after 6,852 s (114 minutes): 37 minutes of
builds and checks, with the grade and the derivative with its ECO side by
side, and five sign-offs of 15 to 18 minutes each. The sign-offs ran one
at a time, since a whole sign-off of this block took up to 29 GB on its
own and a record run beside it took the machine to 43.6 of its 47 GB.

The verdicts are below::

    SIGNOFF PASS rmm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rmm_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS rmm_1600: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rmm_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rmm_compact_eco: 31 passed; not applicable: antenna, rebuilt, levels

1 Figures
=========

The table below gives the sign-off's figures of each configuration.

==============================  ==============  ==============  ==============  ==============  ==============
Figure                          ``rmm``         ``rmm_eco``     ``rmm_1600``    compact base    compact ECO
==============================  ==============  ==============  ==============  ==============  ==============
Period of ``clk``               694.4 ps        694.4 ps        625.0 ps        694.4 ps        694.4 ps
Setup, ``func``, SS             +24.48 ps       +24.46 ps       +3.97 ps        +31.95 ps       +32.05 ps
Hold, ``func``, SS              +22.89 ps       +22.89 ps       +17.87 ps       +25.75 ps       +25.75 ps
Hold, ``func``, FF              +8.53 ps        +8.53 ps        +4.19 ps        +8.59 ps        +8.59 ps
Setup, ``shift``, SS            +5,398 ps       +5,398 ps       +5,455 ps       +5,358 ps       +5,358 ps
Die area                        63,204.9 um2    63,204.9 um2    63,204.9 um2    55,475.9 um2    55,475.9 um2
Standard-cell area              12,052.4 um2    12,052.5 um2    12,021.3 um2    12,198.7 um2    12,198.7 um2
Placed cells                    72,639          72,640          71,966          73,891          73,891
Synthesized cells (sign-off)    58,666          58,671          58,903          58,671          58,490
Signal wire                     682,246 um      682,364 um      693,676 um      681,983 um      682,071 um
Power on the workload, TT       178.4 mW        178.4 mW        198.9 mW        178.3 mW        178.2 mW
Static IR drop, worst rail      1.26 %          1.26 %          1.26 %          1.38 %          1.38 %
Port registers from the mean    14.3 ps         14.3 ps         27.4 ps         14.2 ps         14.2 ps
Clock-pin slew at TT            22.8 ps         22.8 ps         22.8 ps         22.4 ps         22.4 ps
DRC markers not judged          83,360          83,360          85,724          73,182          73,184
==============================  ==============  ==============  ==============  ==============  ==============

``rmm``, ``rmm_eco`` and ``rmm_1600`` gave the figures of runs 12 and 13
to the last digit, so the shared scripts that gained spare handling in
this release (the floorplan check and the layout picture) changed nothing
for them; their design, constraint, configuration and flow files are those
of releases 1.0 to 1.2. The base's and the ECO's final DEFs are byte for
byte those of the development builds of runs 14b and 15b, and their
figures equal those of runs 14b and 15c. The ECO's ``frozen`` check passed
its 14 items with no change on ports, pins, pin order, outline, base
layers, clock tree and the layers M6 to M9 and V5 to V8, and its goals
read 0 cells added, removed, resized and moved and 18 nets rerouted, at
most 18 (runs/excerpts_compact_eco/frozen.rpt). The planted fault of the
configuration failed the run of pass edges, as listed.

2 Own checks
============

In the same run the project's checks passed for each configuration. For
the base: the floorplan check on its placed and final layouts, with the
180 spare flops apart from the 16 chains, the pin plan check, the spare
check (180 groups, every placed cell within 10.02 um of one), the clock
trees at SS, TT and FF in both modes (insertion delay 348.7 ps, skew
45.4 ps and clock slew 53.8 ps at SS), the route check, the views with
their read-back, both equivalence proofs of the final netlist and the
four simulation checks. For the ECO: the spare map with no tapped net
above M5, the route of the 18 changed nets with no router violation and no
shape above M5, the compare with the base (components, pins and every
shape on V5 and M6 to M9 unchanged, exactly the 18 nets rerouted), the
views with their read-back, the proof of its final netlist against the
resynthesized patched RTL, the four-state check of the patched RTL, the
change's four bench cases on the ECO's final netlist (4 passed) and on the
base's (0 passed, 4 failed, as they must), the scan shift through the 16
chains of the ECO's final netlist, and the masks report::

    layer          base        ECO    XOR  area of the difference (um)
    M1          2046753    2046759      0
    M2          1012979    1012985     74  (13.999 19.548) (53.735 109.206)
    V1          2589001    2589007     62  (14.004 19.548) (53.604 109.170)
    V2           346169     346172     95  (14.076 19.512) (53.730 109.206)
    M3           712587     712647     68  (14.076 19.507) (53.730 109.211)
    V3           140965     141000     57  (14.076 19.536) (53.730 109.128)
    M4           307012     307152     52  (14.065 6.768) (53.741 109.128)
    V4           103217     103269     58  (14.688 6.768) (53.256 109.128)
    M5           169910     169989     29  (14.688 6.757) (53.256 109.139)
    V5            32136      32136      0
    M6            65813      65813      0
    V6            65991      65991      0
    M7            23953      23953      0
    V7            70119      70119      0
    M8              729        729      0
    V8            45864      45864      0
    M9              260        260      0

    masks changed: M2 V1 V2 M3 V3 M4 V4 M5

The views of the ECO layout (GDS, LEF, Liberty at SS and FF, netlist,
SPEF, SDC of both modes and timing at both corners) are in
``build/rmm_compact_eco/layout/views`` and were read back by the router,
by openroad and by the timer. The spares used and the nets rerouted are
those of runs/15_metal_eco.rst, section 1: the base's DEF and the ECO's DEF
of this run are byte for byte those of the development builds of runs 14b
and 15b. The pictures ``runs/layout_compact.png`` (the base, spare groups
marked) and ``runs/layout_compact_eco.png`` (the spares taken and the
rerouted nets' wiring marked) are this run's.

3 Record and excerpts
=====================

After the release run, ``signoff run signoff/CONFIG.toml --record --only
bench,size,placement,routing,power,slack,constrained,exceptions`` ran on
the build of this run for ``rmm_compact`` and ``rmm_compact_eco``, side by
side from two copies of the clone that share its build folder. Each wrote
its 14 figures, and they equal the release sign-off's. Six rows of
``rmm_compact`` changed from run 13's (cell area 12,026.1 to 12,198.7 um2,
hold slack 0.009077 to 0.008593 ns, power 177.429 to 178.281 mW, setup
slack 0.029104 to 0.031948 ns, timed endpoints 67,538 to 67,530, wire
680,504 to 681,983 um), and the rows of ``rmm_compact_eco`` from run 15c
stand unchanged. Both record runs ended with SIGNOFF FAIL on one item of
their routing check, whose rule check of a tile did not finish within its
30 minutes while another build ran on the machine, and took 2,235 s where
the release run's took minutes; the routing check of the release run
passed for both, and no recorded figure comes from it. The records of
``rmm``, ``rmm_eco`` and ``rmm_1600`` were stopped for time before they
started. Their rows, recorded from run 13, equal the figures of this run's
sign-off of each, row by row, to the rounding of the wire length to 1 um.

The excerpts in runs/excerpts (``rmm``), runs/excerpts_1600,
runs/excerpts_compact and runs/excerpts_compact_eco come from the sign-off
of this run (``make excerpts``) and name it. The bodies of the excerpts
of ``rmm`` equal those of run 04, apart from the folder that the DRC line
names and the flop and clock-gate table that the Vt mix report has gained
since.

CI (``.ci/run`` on a clean clone with an empty home folder) passed its 30
steps on commit 894c45b in 1,763 s, partly beside this run, and on commit
c38eea7, which adds the spare-chain fault case, in 1,444 s.

4 Not judged
============

As in runs 12 and 13, the DRC deck ran on a sample of windows (116 of the derivative's 580 windows, with 73,182 and 73,184 markers in 14 stock rules not judged),
and 440 of 47,791 compare points of the sign-off's RTL check rest on random
cycles in each configuration of the derivative; the project's chained
equivalence proofs of the final netlists end with exit 0. The SRAM timing,
power and IR drop rest on the kit's typical-only abstract model. The
flow's own views read the ECO layout's output ports up to 6.8 ps apart
from the base's (``m_res_`` outputs at SS), while the sign-off's clock
arrival and slack figures of the two agree to 0.1 ps; the cause in the
flow's extraction of the round trip through DEF was not traced.
