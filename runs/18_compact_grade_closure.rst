.. ----------------------------------------------------------------------------
.. 18_compact_grade_closure.rst : compact 1.6 GHz grade, closure runs
.. ----------------------------------------------------------------------------

=====================================================
Run 18: compact 1.6 GHz grade, closure
=====================================================

The grade in the compact outline (``rmm_compact_1600``) was built twice in
development, each time from synthesis to the hand-off views with ``make
compact-grade-final THREADS=4``, on the working tree that became commit
f7896dd. Both runs read the compact base's pins from the development build
of ``rmm_compact``, whose layout after scan stitching equals run 16's byte
for byte. The flow's figures are from its own views on extracted wires,
one corner a session; the sign-off's are from ``signoff run
signoff/rmm_compact_1600.toml``. Times are in ps.

1 Run 18a: the grade's flow in the compact outline
==================================================

Change. None of its own: the compact outline's stage scripts and settings
(floorplan, density, spare cells, leaf-net split) and then the grade's
(pins kept from a layout, SLVT port clock gates with clock buffers, LVT
port flip-flops, port buffers kept, 5 ps of hold margin, setup repair on
the extracted routed layout), gathered by ``compact-grade-flow`` (run 17,
section 4).

Result. Timing met in the flow's views, +3.45 ps of setup at SS and +5.17
ps of hold at FF, and in the sign-off's ``slack`` check (+4.40 and +4.53
ps, with ``corners``, ``parasitics``, ``electrical`` and ``clocks`` also
passing; the other checks were not run). The project's clock report failed
at SS with 88.3 ps of clock slew against its 60 ps limit, at the input of
the first buffer of lane 0's column pose gate (86.6 ps at the gate's
output), and 70.9 ps behind lane 0's rotated pose gate. The insertion
delay was 322.8 ps and the skew 39.4 ps.

Cause. The grade's timing-driven placement takes part of lane 0's logic,
among it the column pose registers (SLVT SDFHx4), to the middle of the die
(x = 139.5 um, in the centre channel), while their clock gates stay at 85
to 91 um, near lane 0. The tree builds the gated branch at the registers,
so the ICGx2 gate drives 55 um of wire into a BUFx12f. The compact base
has the same registers at 45 um beside their gates at 32 to 34 um. Release
1.0's outline shows the same spread of lane logic in the grade (run 09's
density report), where the wider die kept these nets shorter. The leaf-net
split covers only nets driven by clock buffers, so it left these.

2 Run 18b: clock gate drive
===========================

Change. ``flow/rmm_compact_1600/gate_slew.tcl``, run by the grade's stage
hook just before the tree repair stage saves its database: a clock gate
whose output net has a pin above 55 ps at SS on placement estimates, driver
included, takes the next drive of its threshold (ICGx1 to ICGx5), and the
resized gates are legalized. Four gates of lane 0 (address, carry-save,
column and rotated pose) went from ICGx2 to ICGx3.

Result. Every check of the flow passed (``compact-grade-final`` and the
grade's checks), and the sign-off passed every check but ``record``, which
had no row for the new configuration yet. The table below gives the
figures.

====================================  ==============  ==============
Figure                                Flow's views    Sign-off
====================================  ==============  ==============
Setup, ``func``, SS                   +5.30           +5.95
Hold, ``func``, FF                    +3.97           +4.91
Hold, ``func``, SS                    +13.78          +12.87
Setup, ``shift``, SS                  +5,461.9        +5,468.1
Insertion delay, SS                   323.2           \-
Mean clock latency, SS                \-              307.7
Skew over all sinks, SS               40.5            40.1
Port registers from the mean          \-              26.7
Clock slew at SS, TT, FF              54.1, 45.0,     \-
                                      42.6
Clock-pin slew at TT                  \-              23.6
Cell area                             12,315.5 um2    12,315.5 um2
Placed cells                          74,903          74,903
Utilization                           \-              76.67 %
SLVT share of cells                   10.0 %          \-
Power on the workload, TT             \-              200.14 mW
Static IR drop, worst rail            \-              1.51 %
Router violations, DRC                0               0, 0
====================================  ==============  ==============

The worst setup path at SS ends at the scan input of
``ingress.map_delay[1].data[57]``: the flow's views give it +5.30 ps in
their timing report (``views/timing_func_slow.rpt``, clock group ``clk``),
and the sign-off gives ``scan_in[5]`` to that pin +5.95 ps in its worst
setup path (runs/excerpts_compact_1600/setup_func_SS.rpt). The worst
AXI4-Lite address to read data path (``s_axil_araddr[10]`` to
``registers.s_axil_rdata[1]``) has +88.7 ps at SS in the views' report.
The worst hold path at FF is a map word path (``s_map_tdata[68]`` to word
68 of FIFO entry 2).

Correction (release 1.6, design review item RF-21). This record first
named the AXI4-Lite address to read data path as the worst setup path, at
the views' worst figure of +5.30 ps. Neither report gives that path that
figure; the paragraph above names the worst path of each source from its
own report. The
sign-off's port-register figure, 26.7 ps,
is within its 5 % limit of 31.25 ps. The project's checks of the final
layout passed: the clock trees in the shift mode at SS, TT and FF (the
same figures as in the functional mode), the floorplan check on the final
layout (16 chains, 194 spare flops apart from them), every pin and the die
against the compact base's final layout (484 pins, no difference) and the
spare check (194 groups, 2,328 cells, 254.6 um2 or 2.07 % of the cell
area, every placed cell within 9.77 um of a group). Of the 15,307
flip-flops 502 are SLVT, 2,296 LVT and 12,509 RVT, the spare flops
included.

The stream inputs were read again with ``scripts/port_padding.tcl`` and
``scripts/port_padding.py`` of commit f2ec427 on the routed layout. The table below gives
the worst endpoint of each group, in the columns of run 17, section 3.

==========================  =====  =====  ========  =======  ======  ======
Paths                       Ends   Fail   Setup SS  Hold FF  Pad SS  Pad FF
==========================  =====  =====  ========  =======  ======  ======
``s_map_`` data             536    0      +8.4      +41.2    123.2   64.4
``s_map_`` logic            134    0      +9.3      +57.4    0       0
``s_det_`` data             340    0      +30.4     +54.0    196.4   79.7
``s_det_`` logic            27     0      +14.3     +31.8    29.5    11.9
``m_res_tready`` logic      26     0      +7.5      +17.4    90.7    11.7
==========================  =====  =====  ========  =======  ======  ======

The map word paths came out at +8.4 ps, 46 ps better than the retimed
base, with three padding cells in place of six on the worst: the setup
repair on the extracted layout took the padding down where setup needed it
and hold allowed. The worst setup endpoint keeps +41.2 ps of hold at FF,
while the class's worst hold endpoint is the block's, +4.91 ps at
sign-off, so the class now meets the hold margin on some words and the
setup margin on others, and is no longer the worst setup class.

3 Centre channel (design review item CG-2)
==========================================

The table below gives the cell area by region after global placement
(``scripts/region_density.tcl`` on ``3_1_global``) and after the routed
repair (``5_2_eco``, before fill), for the compact base of run 16 and for
run 18b. The centre channel is the sum of the five lanes' shares.

=======================  ==============  ==============  ==============  ==============
Region                   Base, global    Grade, global   Base, routed    Grade, routed
=======================  ==============  ==============  ==============  ==============
Front strip              1,466.1 (48.3)  1,596.3 (52.5)  1,736.4 (56.9)  1,877.2 (61.5)
Centre, lane 0           581.7 (67.3)    541.0 (62.6)    638.6 (73.9)    649.2 (75.1)
Centre, lane 1           527.3 (61.1)    530.5 (61.4)    580.1 (67.1)    628.7 (72.7)
Centre, lane 2           570.7 (66.2)    554.9 (64.3)    619.9 (71.8)    613.2 (71.1)
Centre, lane 3           496.3 (57.5)    478.0 (55.4)    554.1 (64.1)    533.9 (61.8)
Centre, lane 4           511.8 (59.5)    488.8 (56.8)    575.4 (66.8)    543.7 (63.1)
Centre, all lanes        2,687.8         2,593.2         2,968.1         2,968.7
=======================  ==============  ==============  ==============  ==============

Areas are in um2 and densities over the rows net of halos in brackets. The
grade adds no cell area to the centre channel: 94.6 um2 less after global
placement and 0.6 um2 more once repaired and routed, while the front strip
takes 140.8 um2 more than the base. Within the centre, lanes 0 and 1 gain
what lanes 3 and 4 lose, lane 0's share reaching 75.1 % once routed.

The table below gives the global route's demand by region and layer
(``scripts/route_demand.tcl`` on ``5_1_grt``), as usage of the tracks less
the router's adjustment.

=======================  ======  ======  ======  ======  ======  ======
Region                   Base                    Grade
-----------------------  ----------------------  ----------------------
\                        M2      M3      M4      M2      M3      M4
=======================  ======  ======  ======  ======  ======  ======
Front strip              54 %    70 %    42 %    64 %    80 %    44 %
Pin channels             65 %    93 %    56 %    61 %    89 %    54 %
Centre channel           89 %    95 %    76 %    97 %    99 %    85 %
=======================  ======  ======  ======  ======  ======  ======

Run 18a's global placement and placement are those of run 18b byte for
byte, since its one change comes after the tree, and its global route read
98 %, 99 % and 86 % of M2, M3 and M4 in the centre channel, with the same
23 tracks of overflow.

The centre channel carries more wire in the grade than in the base with
the same cell area, since the grade's placement spreads lane 0's and lane
1's logic across it (section 1). The global route ended with 23 tracks of
overflow on 23 edges, 0.1 % of the die above what detailed routing can
fill, at the north edge of lane 0's west pin channel (30.8 to 33.1 um),
where the base ended with 12 on 9 edges, 0.6 % of the die, at its south
edge. Detailed routing of both ended with no violation. Detailed routing
was started on this overflow, as it was for the base.
