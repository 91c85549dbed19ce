=====================================================
Run 07: closure of the 1.6 GHz grade
=====================================================

The grade was built from the release 1.1 RTL with the grade's constraints
in its own tree (``make grade-final``), first with the release's flow as it
stands and then with one set of changes a run, each chosen from the paths,
clock reports and sign-off items of the run before. Runs 07a to 07l below
were made on the development build between commits 969fd85 and 2d403eb. Every run synthesized and placed the whole block from
scratch or from the first stage that its change touched. Slack is in ps at
SS on the flow's own timing unless a column says otherwise, and a class is
one of the path classes of run 06.

1 Runs
======

The table below gives each run, its change and its result.

====  ===============================================  =================================================
Run   Change                                           Result
====  ===============================================  =================================================
07a   Grade constraints, release flow and RTL          Global route -76.2 (TNS -3,824, 133 ends), 7.6%
                                                       SLVT. Worst classes on placement estimates:
                                                       map input -75.5 (clock gate enables),
                                                       ``m_res_tready`` -72.2, rotator -69.8. Stopped
                                                       at global route.
07b   RTL: ``m_res_tready`` last in its cones (SG-2)   Routed -49.2 (TNS -332, 38 ends). Extracted:
                                                       ``m_res_tready`` -53.4, map input -19.7, rotator
                                                       -5.1. Synthesis had merged the two next states
                                                       again, so the ready still passed eight cells.
07c   RTL: the two next states kept as nets            First synthesis stopped: two kept nets were a
                                                       constant and a copy of another net, and lost
                                                       their keep. Routed -21.6. Extracted:
                                                       ``m_res_tready`` -12.4, map input -29.3 at the
                                                       map FIFO's clock gates, rotator -21.5.
07d   Clock gates on input-port paths: SLVT master     Routed +7.2, views +4.2 at SS, hold +10.1 at FF.
      and a clock buffer each (139 gates). ECO stage   The project's clock report failed: 61.4 ps of
      repairs setup before hold                        clock slew at SS on an SRAM clock buffer's
                                                       input, already 62.2 ps on the tree of 07c.
07e   Leaf nets over 55 ps at SS split between two     Clock slew 56.1 ps at SS. Views +0.3. Sign-off
      buffers (6 nets)                                 of slack, clocks, electrical and frozen: setup
                                                       +2.5, hold +9.1 at FF, but 441 pins moved, a
                                                       port buffer was taken out by a logic rebuild,
                                                       and a map FIFO register arrived 35.0 ps after
                                                       the mean (limit 31.25 ps).
07f   Every signal pin restored from release 1.0's     Pins equal to release 1.0. Views +10.3.
      layout after scan stitching
07g   Port buffers kept from later changes             Views +6.4, hold +10.1 at FF. The latest map
                                                       FIFO register 35.6 ps after the mean.
07h   A gate keeps its clock buffer only if its        Routed +2.1, views +3.4 at SS, hold +10.1 at
      registers stay within 15 ps of the mean          FF. 42 of 191 gates keep the buffer. Latest
      (placement estimates)                            register 28.3 ps after the mean. Whole sign-off
                                                       (recorded): all but slack passed; setup -1.7 at
                                                       SS at one map FIFO gate enable, hold +7.9 at FF.
07i   Clock gate copies span 40 um, not 20             887 gate copies in place of 1,243, but routed
                                                       -13.9 and views -23.0: the longer gated nets
                                                       put the gates further ahead of their registers.
                                                       Rejected.
07j   ECO stage: a port gate short of the margin on    11 of 14 such gates buffered; views +3.9 at SS,
      extracted wires gets a clock buffer where its    hold +10.0 at FF. The worst ends moved to the
      registers stay within 24 ps of the mean. Then    map FIFO words, whose inputs carry four hold
      5 ps of hold margin in place of 10               buffers; with 5 ps of margin views +5.0, hold
                                                       +7.0 at FF.
07k   LVT master for the 916 flip-flops at the ends    Views +4.9 at SS, hold +4.7 at FF. Sign-off's
      of the stream inputs (SG-3)                      slack check: setup +3.97, hold +4.19, passed.
07l   Hold buffers on the stream inputs in SLVT,       Setup +4.9 at SS, hold +2.9 at FF: no gain, the
      which costs 1.67 times its FF delay at SS        other ends now bound setup. Rejected.
      against 1.89 for RVT
====  ===============================================  =================================================

Run 07k is the grade's layout, and its whole sign-off is run 09 on a clean
clone. Runs 07g and 07h were made with 6 and 4 threads and gave the same
slack to 0.1 ps. Runs 07i to 07l took the stages of 07h before the first
stage that their change touched.

2 Causes
========

The ``m_res_tready`` class needed the RTL, as planned: the ready entered the
commit logic first and passed eight cells to the select register. With the
next states kept apart, the worst path of run 07h passes the input buffer,
an inverter and an AND gate, a buffer to 17 loads, one AO32 gate that
selects the next state and a hold buffer, and keeps +10.1 ps.

The map input reaches the write clock gates of the map FIFO, and all of
their copies, through the push term. The gates sit one gate and one buffer
ahead of their registers, so their clock arrives about 90 ps before the
mean against which the port budget counts, and an LVT gate takes 45 to
50 ps of enable setup. The SLVT master gives about 10 ps, and a clock
buffer ahead of the gate another 20 to 30 ps. The buffer also moves the
gate's registers later, which the sign-off bounds at 5% of the period from
the mean for registers on port paths, so the buffer stays only where that
bound keeps its margin.

The map FIFO's word registers take the map data straight from the ports
and must meet hold at FF and setup at SS over the same cells. With the
clock tree's 5% derate on both sides of the port budget's reference, the
data paths carry three or four hold buffers and keep only about 5 ps at
each corner, whatever the clock does: a later capture clock gains setup at
SS but costs more hold padding at FF. LVT flip-flops (shorter setup) and a
hold margin of 5 ps in place of 10 gave the last picoseconds; SLVT hold
buffers did not.

The unit paths (rotator, scorer, gate, reduction) closed with the repairs'
threshold and size changes alone. The last misses after detailed routing,
up to -3.5 ps on four ends in run 07h, were repaired by the ECO stage on
the extracted layout, which added 13 cells and changed 24.

3 Figures of run 07h
====================

The table below gives the figures of the project's own reports on the
final layout of run 07h. Run 09 gives those of the grade's final layout
(run 07k, rebuilt from a clean clone).

==================================  =================================================
Figure                              Value
==================================  =================================================
Setup, ``func``, SS / FF            +3.39 ps / +99.68 ps (flow/view_timing.tcl)
Hold, ``func``, SS / FF             +25.01 ps / +10.14 ps
Setup, ``shift``, SS                +5,398.2 ps
Insertion delay, skew, SS           328.7 ps, 45.3 ps over 15,133 sinks
Clock slew, SS / TT / FF            53.4 / 41.2 / 36.2 ps in ``func``; the same in ``shift``
SLVT share                          10.6% of 71,853 cells
Flip-flops SLVT / LVT / RVT         463 / 1,938 / 12,712
Clock gates SLVT / LVT              191 / 1,176
Utilization of the frozen core      63.70% (netlist with scan flops)
Pins and die against release 1.0    0 differences (scripts/compare_pins.py)
Scan chains                         16, 790 to 955 flip-flops
==================================  =================================================

The port timing by interface at SS (setup) and FF (hold) is below.

=========  =========  =======  ===========  ==========
Interface  Direction  Budget   Setup, SS    Hold, FF
=========  =========  =======  ===========  ==========
s_det\_    input      280 ps   +29.3 ps     +12.2 ps
s_det\_    output     280 ps   +112.3 ps    +41.2 ps
s_map\_    input      350 ps   +3.4 ps      +10.1 ps
s_map\_    output     350 ps   +73.8 ps     +35.9 ps
m_res\_    input      350 ps   +10.1 ps     +18.8 ps
m_res\_    output     350 ps   +52.7 ps     +22.7 ps
s_axil\_   input      625 ps   +23.2 ps     +11.0 ps
s_axil\_   output     625 ps   +214.0 ps    +43.4 ps
=========  =========  =======  ===========  ==========

4 Checks seen to fail
=====================

The floorplan check now reads a routed layout's wires from its DEF. With
the top signal layer set to M6 in a scratch copy of the settings it failed
on run 07h's final layout with 3,221 nets above M6. The pin comparison
fails on tests/cases/compare_pins (``make compare-pins-cases``), and the
class table on tests/cases/path_classes (``make path-classes-cases``).
