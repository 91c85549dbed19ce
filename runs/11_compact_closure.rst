=====================================================
Run 11: compact outline, routing and closure
=====================================================

The compact derivative was taken from the trial placement of run 10
through detailed routing, the ECO stage's hold repair, the hand-off views
and the project's own checks, in the development build of its tree with 8
threads. Run 11a is the first routed layout, run 11b the one with the
leaf-net split at the tree stage (commit f8099ac), and run 11c the whole
sign-off of run 11b's layout. The flow settings are those of
``flow/rmm_compact/settings.tcl``; every other setting is the release's.

1 Run 11a: first routed layout
==============================

The trial's layout routed with 0 router violations, and the flow's views
gave +28.4 ps of setup at SS and +10.1 ps of hold at FF (+22.6 ps at SS)
in the functional mode. The clock report then failed at the slow corner:
the clock slew reached 65.7 ps at clock-gate copies and SRAM clock
buffers on two leaf nets, over the 60 ps of the specification, section
10.4. Insertion delay and skew were within their limits.

The two leaf nets concerned, ``clknet_leaf_151_clk`` and
``clknet_leaf_19_clk``, each drive 14 to 17 clock-gate copies and SRAM
clock buffers from one BUFx12f. On the compact floor their loads lie up
to 53 um apart: clock-gate copies in the pin channels of lanes 1 and 2
share one net, and one net reaches the SRAM clock buffers of both
lanes. On placement estimates at SS the two nets read
71.2 ps and 66.6 ps, and 17 leaf nets read over 55 ps. Release 1.0's
worst clock slew at SS was 52.5 ps.

2 Run 11b: leaf-net split
=========================

The tree stage of the derivative (``flow/rmm_compact/cts_repair.tcl``)
splits every leaf net whose slowest pin passes 55 ps at SS on placement
estimates between its buffer and a twin on the same input, the loads on
the far half of the net going to the twin, as the 1.6 GHz grade does. It
split 17 nets. The table below gives the layout's figures from the flow's
views and the project's scripts.

====================================  =====================================
Figure                                Run 11b
====================================  =====================================
Setup, ``func``, SS / FF              +27.3 ps / +156.5 ps
Hold, ``func``, SS / FF               +22.2 ps / +9.1 ps
Setup, ``shift``, SS                  +5,330 ps
Router violations                     0
Insertion delay, SS / TT / FF         326.5 ps / 245.1 ps / 201.3 ps
Skew over every sink, SS / TT / FF    46.8 ps / 33.6 ps / 28.9 ps
Clock slew, SS / TT / FF              55.2 ps / 46.1 ps / 44.1 ps, both modes
Stall to SRAM enables, SS             +141.9 ps
Stall to clock-gate enables, SS       +103.9 ps
Operand broadcast, SS                 +133.3 ps
SLVT share                            10.2 % (flip-flops 260 SLVT, 1,556 LVT, 13,297 RVT)
Scan chains                           16, 954 to 955 flip-flops and 790 on ``axil_clk``
Latency                               10 cycles in every lane
====================================  =====================================

On placement estimates after the tree the slew still read 60.1 ps at the
input of one twin, whose parent net gained its load; on the extracted
routed layout the worst clock pin reads 55.2 ps at SS. The floorplan
check held the derived outline, the macros, keep-outs, taps, routing
layers, chains and scan enable, and the pin plan check held all 482
signal pins on their sides and layers and in release 1.0's order, the
largest displacement from the scaled place being 0.287 um. The four own
simulation checks passed (four-state reset, latency, cross-model, scan
shift through all 16 chains), and both equivalence proofs of the final
netlist ended with exit 0.

The placement needed no density or region change after the trial, and
setup kept more than the release's margin, so no threshold, sizing or
clock-tree lever beyond the leaf split was taken. The LVT flip-flops on
the port paths of the grade were not needed: the map input keeps +27.3 ps
of setup at SS and +9.0 ps of hold at FF in the flow's port timing.

3 Run 11c: whole sign-off of the development build
==================================================

``signoff run signoff/rmm_compact.toml --record`` on run 11b's layout gave
SIGNOFF PASS with 29 checks passed and antenna, rebuilt, levels, faults and
record with nothing to judge, in 23 minutes, and wrote the derivative's
rows of runs/signoff.csv. The table below gives its figures.

====================================  =====================================
Figure                                Run 11c
====================================  =====================================
Setup, ``func``, SS / TT / FF         +29.10 ps / +114.27 ps / +156.96 ps
Hold, ``func``, SS / TT / FF          +21.97 ps / +13.73 ps / +9.08 ps
Setup, ``shift``, SS                  +5,336 ps
Die, core                             55,475.9 um2, 53,011.5 um2
Standard-cell area, placed cells      12,026.1 um2, 72,484
Utilization with buffers and taps     76.1 %
Signal wire                           680,504 um
Power on the workload, TT             177.4 mW (130.9 mW in the SRAM macros)
Static IR drop, worst rail            1.61 %
Clock latency, skew (sign-off)        304.4 ps, 44.3 ps
Port registers from the mean          22.1 ps of 34.72 ps
Clock-pin slew at TT                  23.3 ps
DRC, LVS                              0 violations (73,319 stock markers), pass
Frozen ports and pin order            pass
====================================  =====================================

The static drop rose from 1.26 % to 1.61 % on the same grid pitch, since
the smaller die carries the same power over fewer straps. The derivative's
power is 0.5 % under the release's on 0.3 % less wire.
