=====================================================
Run 06: release layout retimed at 1.6 GHz
=====================================================

The routed database of release 1.0 (run 04's layout, which release 1.1
changes by one gate) was retimed at the clocks of the 1.6 GHz grade, 625.0
ps for ``clk`` and 1250.0 ps for ``axil_clk``, with its own extracted
parasitics and the grade's functional constraints, in a scratch copy. Setup
was timed at SS and hold at FF, each in a session of its own. The run is
``make grade-derivation``, which calls ``scripts/retime_paths.tcl`` and
``scripts/path_classes.py`` on the release's development build of commit
969fd85. Times are in ps.

1 Setup at SS by path class
===========================

The table below lists every endpoint whose worst path has less than 100 ps
of slack, by class, with the threshold of the launching and capturing cell
on the worst path of the class. The classes follow the worst path's start
and end points: ports by interface and direction first, then the SRAM read
and stall paths by their start, then the units by their end.

========================================  ======  =====  =======  ========  ======  =======
Class                                     Listed  Fail   Worst    TNS       Launch  Capture
========================================  ======  =====  =======  ========  ======  =======
SRAM read to window select                16      0      +66.2    0         SRAM    RVT
Rotator product stages                    1,310   50     -29.7    -409.8    RVT     SLVT
Gate stages                               133     3      -15.2    -36.3     RVT     RVT
Scorer accumulate                         2,241   66     -23.7    -493.2    RVT     RVT
Reduction                                 33      20     -15.2    -252.6    SLVT    RVT
Stall to SRAM and clock gate enables      288     0      +18.5    0         LVT     SRAM
Operand broadcast                         15      0      +56.7    0         SLVT    LVT
Other paths into SRAM pins                86      2      -8.7     -12.9     RVT     SRAM
``s_det_`` inputs                         358     1      -26.5    -26.5     port    RVT
``s_det_tready`` output                   1       0      +92.0    0         RVT     port
``s_map_`` inputs                         660     356    -47.5    -6,270.3  port    RVT
``s_map_tready`` output                   1       0      +48.1    0         LVT     port
``m_res_tready`` input                    29      25     -43.7    -664.3    port    RVT
``m_res_`` outputs                        53      0      +18.6    0         RVT     port
Reset inputs                              2       1      -12.9    -12.9     port    LVT
Scan inputs (functional mode)             15      2      -5.0     -10.0     port    RVT
Scan outputs (functional mode)            15      1      -0.2     -0.2      RVT     port
``s_axil_`` inputs (``axil_clk``)         31      0      +2.8     0         port    RVT
Other lane logic                          725     0      +0.8     0         SLVT    RVT
Ingress                                   55      1      -0.2     -0.2      RVT     RVT
Registers on ``clk``                      89      3      -4.9     -7.8      RVT     RVT
All                                       6,157   531    -47.5    -8,197.0
========================================  ======  =====  =======  ========  ======  =======

The ``s_axil_`` outputs and the registers of ``axil_clk`` keep more than
100 ps. The worst AXI4-Lite path is the address to read data path
(``s_axil_araddr[11]`` to ``registers.s_axil_rdata[19]``) at +2.8 ps, as
the plan foretold (design review item SG-4). ``m_res_tready`` reaches the
commit registers at -43.7 ps and the map input the map FIFO at -47.5 ps
(SG-2). Of the 15,113 flip-flops of the release 13,161 are RVT, and 12 of
the 14 worst paths above launch or capture at an RVT flip-flop (SG-3).

2 Hold at FF
============

Hold does not depend on the period. At FF 4,661 endpoints have less than
20 ps of hold slack, none is negative, and the worst is +10.1 ps on a scan
input of the rotator. The SRAM write-data inputs keep +10.4 ps.

3 Causes and levers
===================

The worst port paths were read in full. The map input path to a FIFO word
carries five hold buffers (185 ps at SS) on top of its input buffer, and
keeps +54.4 ps of hold at FF, so most of that padding is not needed once
the input's own buffer is placed near the pin. The FIFO's write clock gates
take their enable from ``s_map_tvalid`` and see their clock about 90 ps
before the registers' mean, less the gates' 45 to 50 ps of enable setup in
LVT. The ``m_res_tready`` path runs through the commit logic, eight cells
deep. The unit paths of the rotator, scorer, gate and reduction miss by 15
to 30 ps, less than one RVT-to-LVT flip-flop change each (26 to 30 ps).

The levers chosen for each class, cheapest first, are below.

==================================  ===================================================
Class                               Lever and reason
==================================  ===================================================
Rotator, scorer, gate, reduction    Threshold: the repairs swap flip-flops and logic
                                    on failing paths from RVT to LVT or SLVT; each
                                    miss is under one flip-flop change.
SRAM pins, broadcast, stall         Sizing and buffering by the repairs; all pass or
                                    miss by under 10 ps.
``m_res_tready``                    RTL: the ready moved to the end of its cones,
                                    since it passes eight cells of commit logic and
                                    its capture registers are held near the mean.
``s_map_`` and ``s_det_`` inputs    Clock and threshold: the clock gates on
                                    input-port paths take SLVT and a clock buffer of
                                    their own; hold padding follows the new layout.
Reset and scan inputs               Sizing and buffering; layout anew.
``s_axil_`` address to read data    Treated as critical from the first run; no
                                    change needed while it keeps positive slack.
==================================  ===================================================

4 Estimates for the grade
=========================

The threshold mix of release 1.0 is 10.2% SLVT. The failing endpoints are
about 3.5% of the registers, and the repairs of release 1.0 kept SLVT to
the critical paths, so the grade was expected to need between 12% and 20%
SLVT, well under the 35% allowance. Power on the workload scales with the
clock: of release 1.0's 178.4 mW (run 04), 130.9 mW are the macros (80.9 mW
from their abstract Liberty, 50.0 mW as 2.5 mW a macro), and 47.5 mW logic
and clock. At 1.6 GHz this gives about 89.9 + 55.6 + 52.8 = 198 mW, with
SLVT leakage on top, and a static drop of about 1.26% x 198 / 178 = 1.4%
on VSS against the 3% limit. The grade's sign-off gives the figures
measured on its own layout (run 07).

5 Findings of the speed-grade review
====================================

SG-1 (the bench rejects a deeper pipeline): the grade keeps every cycle;
the only RTL change is the restructuring of SG-2, and the grade's sign-off
reads the release 1.1 RTL, so its ``rtl`` and ``equiv`` checks prove the
grade's netlist equal to it (run 07). SG-2 (``m_res_tready``): section 1
gives the port table at 625 ps, and the grade moves the ready to the end
of its cones. SG-3 (RVT flip-flops): section 1 gives the threshold on each
worst path, and the grade's Vt mix report counts flip-flops by threshold.
SG-4 (AXI4-Lite): +2.8 ps here, and the grade's port timing by interface
gives ``s_axil_`` at both corners.
