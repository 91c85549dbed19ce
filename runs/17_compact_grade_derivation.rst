.. ----------------------------------------------------------------------------
.. 17_compact_grade_derivation.rst : compact base retimed at 1.6 GHz
.. ----------------------------------------------------------------------------

=====================================================
Run 17: compact base retimed at 1.6 GHz
=====================================================

The routed database of the compact base with spares (``rmm_compact``,
release 1.4, the build of run 16 from a clean clone of commit 55ffd61) was
retimed at the clocks of the 1.6 GHz grade, 625.0 ps for ``clk`` and
1250.0 ps for ``axil_clk``, with its own extracted parasitics and the
grade's functional constraints, in a scratch copy. Setup was timed at SS
and hold at FF, each in a session of its own. The run is ``make
compact-grade-derivation`` of commit f2ec427 with ``COMPACT_LAYOUT``
pointed at run 16's base. It calls ``scripts/retime_paths.tcl`` and
``scripts/path_classes.py`` as run 06 did on release 1.0, and
``scripts/port_padding.tcl`` and ``scripts/port_padding.py`` for the stream
inputs (design review item CG-1). Times are in ps.

1 Setup at SS by path class
===========================

The table below lists every endpoint whose worst path has less than 100 ps
of slack, by class, beside the grade's classes retimed from release 1.0 in
run 06. The classes are those of run 06.

========================================  =====  =======  =====  =======  ======  =======
Class                                     Run 17 compact  Run 06 release  Run 17 cells
----------------------------------------  --------------  --------------  ---------------
\                                         Fail   Worst    Fail   Worst    Launch  Capture
========================================  =====  =======  =====  =======  ======  =======
Rotator product stages                    29     -27.7    50     -29.7    RVT     LVT
Gate stages                               4      -21.8    3      -15.2    LVT     RVT
Scorer accumulate                         53     -16.8    66     -23.7    RVT     RVT
Reduction                                 0      +12.3    20     -15.2    RVT     RVT
Stall to SRAM and clock gate enables      0      +72.0    0      +18.5    LVT     LVT
Operand broadcast                         0      +39.3    0      +56.7    LVT     LVT
Other paths into SRAM pins                0      +19.1    2      -8.7     RVT     SRAM
``s_det_`` inputs                         6      -33.9    1      -26.5    port    RVT
``s_map_`` inputs                         167    -36.4    356    -47.5    port    RVT
``m_res_tready`` input                    23     -24.9    25     -43.7    port    RVT
``m_res_`` outputs                        0      +7.3     0      +18.6    RVT     port
Scan inputs (functional mode)             3      -12.4    2      -5.0     port    RVT
``s_axil_`` inputs (``axil_clk``)         1      -23.2    0      +2.8     port    RVT
Other lane logic                          2      -8.2     0      +0.8     RVT     RVT
Ingress                                   3      -2.3     1      -0.2     SLVT    RVT
Registers on ``clk``                      0      +3.7     3      -4.9     RVT     RVT
All                                       291    -36.4    531    -47.5
========================================  =====  =======  =====  =======  ======  =======

The classes that fail are those of run 06: the stream inputs, the unit
paths of the rotator, gate and scorer, ``m_res_tready``, and the scan
inputs. The AXI4-Lite address to read data path, which kept +2.8 ps in
run 06, fails here by 23.2 ps, and the reduction, which failed there,
passes. The stall to enable paths keep +72.0 ps and the broadcast +39.3
ps, so the centre channel's own paths need no repair at the grade's clock
(design review item CG-2). The compact base is a 1.44 GHz layout whose
unit paths the grade's flow will repair again, so the unit classes are a
guide to the repair's work, not a figure of the grade.

2 Hold at FF
============

Hold does not depend on the period. At FF 4,731 endpoints have less than
20 ps of hold slack, none is negative, and the worst is +10.1 ps on a scan
input of the rotator. Of the stream inputs only three endpoints of the map
stream's control (``s_map_tvalid`` to the FIFO count) come under 20 ps,
at +16.3 ps.

3 Stream inputs: the setup and hold trade
=========================================

Every register that a stream input reaches was timed for setup at SS and
for hold at FF, and each worst path was split into hold padding (the cells
of the hold repair), the port buffer, other cells and wire. The table below
gives the worst endpoint of each group. Data paths reach a FIFO word
through buffers alone; logic paths pass other cells. The clock columns give
the capture register's clock against the reference register of the port
budget, in the setup check at SS and in the hold check at FF.

==========================  =====  =====  ========  =======  ======  ======  =====  ========  ========  =========
Paths                       Ends   Fail   Setup SS  Hold FF  Pad SS  Pad FF  Ratio  Clock SS  Clock FF  Trimmed
==========================  =====  =====  ========  =======  ======  ======  =====  ========  ========  =========
``s_map_`` data             540    156    -37.7     +48.8    197.0   81.8    2.41   -49.5     +31.8     +41.5
``s_map_`` logic            80     26     -31.9     +20.0    0       0       \-     -52.0     +28.1     -31.9
``s_det_`` data             340    5      -35.3     +73.7    250.7   102.1   2.46   -46.7     +32.1     +132.2
``s_det_`` logic            23     1      -4.2      +28.4    0       0       \-     -52.0     +28.1     -4.2
``m_res_tready`` logic      33     24     -26.3     +45.9    32.2    25.0    1.28   -45.6     +36.3     -23.0
==========================  =====  =====  ========  =======  ======  ======  =====  ========  ========  =========

This section reads the parasitics before the constraints, so that the
budgets' reference register is the one nearest the mean of the extracted
clock arrivals. The class table of section 1 reads them the other way
round, as run 06 did, and its port classes come out about 1.3 ps better
(-36.4 ps against -37.7 ps for the map input).

The worked trade on the map FIFO word paths is as follows.

1. Hold margin. The worst map word path, ``s_map_tdata[89]`` to word 89
   of FIFO entry 0, keeps +48.8 ps of hold at FF, where design review item
   CG-1 quoted +9.0 ps, and no map word keeps less than +17.3 ps (word 84
   of entry 2). The padding was sized by the flow's hold repair on
   placement estimates at the tree stage, where word 89 of entry 2 read
   +2.8 ps at FF, and extraction of the routed layout gives it 36 ps more.
   The binding figure is therefore not the hold margin but the padding
   that the estimates left.
2. Padding cells and their ratios. The path carries six padding cells,
   four RVT (BUFx2 and BUFx4) and two SLVT (BUFx3 and the SLVT port
   buffer BUFx2), 197.0 ps at SS and 81.8 ps at FF. With the 5% derates
   of both checks the RVT cells give 2.42 to 2.47 ps at SS for each ps at
   FF and the SLVT cells 2.10 to 2.16 (24.2 over 11.2 and 17.7 over 8.4
   ps). Without the derates these are about 2.2 and 1.9, above the
   plan's 1.89 and 1.67, and the gap between the two kinds is about the
   same.
3. Clock. Against the budget's reference register, the capture register
   is clocked 49.5 ps early in the setup check at SS and 31.8 ps late in
   the hold check at FF. Both figures are mostly the early and late derate
   of the tree (5% of about 320 ps at SS), since the input's launch is
   timed at the reference register's arrival, which shares no clock path
   with the capture register. A later capture clock would cost setup at
   the clock's ratio, and the sign-off's port-register limit is 5% of the
   period, 31.25 ps.
4. Prediction. Trimming each map word path's padding to 5 ps of hold at
   FF gives back 43.8 ps of FF delay on the worst path, 106 ps at SS at its
   ratio of 2.41, and predicts +41.5 ps of setup at SS for the class (an
   estimate that takes delays as additive; cells come in steps of 8 to 17
   ps at FF). Once trimmed, the SLVT cells' lower ratio adds nothing on the
   worst path. Port registers at the pins would gain less than 2 ps, since
   the wire on the worst path is 1.6 ps at SS.

The worked figure is above zero, so the class is not listed in
signoff/pending. The map stream's logic paths (``s_map_tvalid`` to
``s_map_tready`` and the FIFO count, through 184 ps of logic) and
``m_res_tready`` are not padding classes: the grade's synthesis and
repair close them in release 1.0's outline (run 07), and run 18 shows the
same in this one.

4 Levers for the first run
==========================

The grade's flow as released in run 09 applies the levers of design review
items CG-1 and SG-3 already: 5 ps of hold margin at every repair, setup
repair before hold on the extracted routed layout (which may remove or
resize hold buffers that the extracted timing shows to be in excess), LVT
capture flip-flops on the stream inputs, SLVT port clock gates with a clock
buffer where their registers allow, and the port buffers kept. The first
run therefore takes the grade's stage scripts and settings unchanged over
the compact outline's floorplan, pins, spare cells and leaf-net split, with
no step of its own, and reads the trade again on its routed layout.
