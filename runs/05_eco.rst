=====================================================
Run 05: release 1.1 ECO on the released layout
=====================================================

Release 1.1 changes one write strobe of the AXI4-Lite slave as an ECO on the
routed database of release 1.0. An AXI4-Lite write whose handshake fell on
the first ``axil_clk`` edge that samples ``axil_rst_n`` low got no response
in release 1.0, yet wrote the staging registers, and an APPLY write loaded
the pending set for one ``axil_clk`` cycle, so a pass that started in the
next two ``clk`` cycles took a set that software never saw written (design
review item RF-6). The fix qualifies the strobe with the reset pin.

The whole sign-off of both configurations was built from a clean clone of
commit 304e407 with ``make signoff SIGNOFF_FLAGS=--release``, so every
check ran under the release bars: ``rmm`` (release 1.0, rebuilt) and
``rmm_eco`` (release 1.1) each gave SIGNOFF PASS. The ECO's figures were
first recorded by a run on the development build of the same sources with
``signoff run signoff/rmm_eco.toml --record``, and this run's figures equal
them. The whole target took 100 minutes (4 threads for synthesis and
layout), about 36 minutes for each sign-off and 25 for the builds and own
checks of both, while a CI run shared the machine. The ECO stage itself
took 31 seconds.

The verdicts and the sign-off's own lines on the ECO are below::

    SIGNOFF PASS rmm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rmm_eco: 31 passed; not applicable: antenna, rebuilt, levels
    rmm_eco frozen  ports, pins, pin_order, outline, placement, clock_tree: 0 changes
    rmm_eco goals   cells_added 1 (at most 1), nets_rerouted 6 (at most 6)
    rmm_eco faults  eco_released_write: caught by bench:run/test=reset_axil,seed=19

1 Size of the change
====================

The strobe ``write_fire`` is the AND of ``s_axil_awready``,
``s_axil_awvalid`` and ``s_axil_wvalid``, one AND3 cell in the released
netlist with six loads: the staging byte enables, the APPLY strobe (which
drives the pending set's clock gate and the APPLY toggle) and the B channel
valid. The B channel valid already includes the reset pin, so its function
does not change. The smallest change is therefore one 4-input AND of the
strobe and the reset pin, which takes over the other loads. That is one
cell added, and six nets routed again: the three inputs of the strobe and
the reset pin, which each gain a load, the released strobe, which loses
loads, and the new strobe. These are the goals of ``rmm_eco``
(``cells_added`` at most 1, ``nets_rerouted`` at most 6).

2 Bench
=======

The bench patch adds six cases to the run ``test=reset_axil``: an APPLY
write at the first reset edge with a pass start one and two ``clk`` edges
later, and an APPLY write one ``axil_clk`` edge before the reset with a pass
start one edge before the reset edge, at it, and one and two edges after
it. Each case checks that the handshake, the reset edge and the pass start
fell on the planned edges, and fails the run otherwise. The table below
gives the runs of the patched bench on each RTL (``tests/run_bench.sh`` in
copies of the project).

=================================  =====================  =====================
Run                                RTL of release 1.0     Patched RTL
=================================  =====================  =====================
``test=reset_axil +seed=19``       fail, first new case   pass, all six cases
Other 11 runs                      pass                   pass
Four-state ``test=stall``          pass                   pass
=================================  =====================  =====================

The release 1.0 RTL fails as below, where the pass that starts one edge
after the APPLY at the reset edge takes the applied set in place of the
earlier one::

    BENCH NOTE cycle 9459: APPLY at e, pass start at e + 1: APPLY at edge 9455,
      axil_rst_n low from 9455, detection at 9454, pass start 9456, expected the earlier set
    BENCH ERROR cycle 9499: pass serial 22 (number 22) beat 0:
      expected 000000bc000000a9 last 0, seen 0000023600000223 last 0

The sign-off of ``rmm_eco`` plants the released strobe in the patched RTL as
a fault (tests/cases/eco_released_write.patch), which the check ``faults``
sees caught by this run.

3 ECO
=====

The patched RTL was synthesized with the release's script. Synthesis's own
report counts 58,691 cells against 58,686 for the released RTL, the 20
macros included. The sign-off counts 58,671 against 58,666 (the figure
``synth_cells``, in the table of section 4), without the macros. ``scripts/eco_cones.py`` copied the input cones of the 378
changed register inputs (every staging register, the APPLY toggle and the
enable of the pending set's clock gate, 400 pins with the gate's copies)
from that netlist into the released final netlist, 919 cells in all. The
ECO stage ``flow/eco_apply.tcl`` brought the released routed database to
that target. Only one gate of the copy was new, since every other net of
the cones was proved equal to a net of the released layout. The lines below
are from the stage's log::

    ECO-0020 ... 1 gates of the new netlist come, 0 signals are mended by a few
      gates, 4 inputs of gates move. The solver proved 158 nets equal and gave up on 0.
    cells added                       1
    cells removed                     0
      added   eco_cell_5                               AND4x1_ASAP7_75t_L
    fill cleared                   1631
    fill restored                  1627
    nets routed again                 6
    router violations                 0

Fill was taken out within 5 um of the new gate and put back, under its own
name and place, wherever the gate did not stand. Hold met at both corners
after routing, so no hold buffer was added, and the stage's hold-repair
branch did not run in this ECO. The sign-off's ``frozen`` check
compared the final layout with the released one::

    PASS  frozen       6 of 6 items passed
    figures: cells_added=1 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=6

4 Results
=========

The table below compares the sign-off figures of release 1.0 (run 04) with
those of the ECO. The figures are from the two sign-offs of
this run, ``rmm`` rebuilt from the same clean clone and ``rmm_eco``.

==============================  ==============  ==============
Figure                          Release 1.0     Release 1.1
==============================  ==============  ==============
Setup, ``func``, SS             +24.475 ps      +24.465 ps
Setup, ``func``, FF             +146.708 ps     +146.703 ps
Hold, ``func``, SS              +22.889 ps      +22.889 ps
Hold, ``func``, FF              +8.534 ps       +8.534 ps
Setup, ``shift``, SS            +5,398.3 ps     +5,398.1 ps
Clock latency, skew [1]         317.1, 34.5 ps  317.1, 34.5 ps
Static IR drop, VSS             1.26 %          1.26 %
Power on the workload           178.386 mW      178.386 mW
Synthesized cells [2]           58,666          58,671
Placed cells                    72,639          72,640
Standard-cell area              12,052.4 um2    12,052.5 um2
Signal wire length              682,246 um      682,364 um
==============================  ==============  ==============

[1] the sign-off command's clock check, whose tree the ECO leaves as
released. [2] the sign-off's count of the cells of the synthesized netlist
(``synth_cells``), without the 20 macros; its count without buffers and
ties (``logic_cells``) is 58,622 and 58,627.

The setup slack at SS moved by 0.01 ps and hold did not move. The ECO's
paths through the new gate start at the AXI4-Lite inputs and end at the
staging registers, with 246 ps of slack at SS in the stage's own timing.

5 Not checked
=============

The bench cases run in Verilator and in the four-state simulator on the RTL,
and the sign-off's gate-level simulation runs them on both netlists. The ECO
leaves the scan chains as released, and the scan shift simulation ran
through all 16 chains of the ECO's final netlist. The limits of run 04 that
rest on the abstract SRAM model, the sampled DRC windows and the random
cycles of the RTL match apply here too.
