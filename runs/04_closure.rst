=========================================
Run 04: sign-off of a clean checkout
=========================================

The whole sign-off of commit bb71d7b, built from a clean clone of that
commit with ``make signoff SIGNOFF_FLAGS=--record`` (4 threads for synthesis
and layout), gave SIGNOFF PASS: 28 checks passed and 6 had nothing to judge
(frozen, antenna, rebuilt, levels, faults, record). The goal ``die_area_um2``
of the frozen outline was in force. The flow from synthesis to the hand-off
views took about 10 minutes and the sign-off command 38 minutes.

Changes since run 03
====================

Three changes decided this run.

1. APPLY reads a pending flag (commit b8ef454). The toggle scheme of run 03
   read 0 after two APPLY writes before a pass start, and 1 after a taken
   APPLY and a core reset when the number of writes was odd. The flag is
   set at the first ``clk`` edge after the pending set loads and cleared by
   the pass start that takes it. The netlist gained 16 cells.
2. The floorplan takes the frozen die of 308.016 x 205.200 um as given, and
   its check fails on any other die or core. The netlist of this run fills
   63.62 % of the frozen core, against 63.61 % at freeze.
3. A hold repair on the extracted routed layout (stage ``5_2_eco``). The
   layout of this RTL before that stage had 3.9 ps of hold at FF in the
   flow's own timing, against 10.1 ps at global route. The loss came from
   the detailed routes to the SRAM write-data pins, which the global-route
   estimate misses. The stage buffers only the ends under the 10 ps margin,
   legalizes only the new buffers and routes only the nets that touch them.

The lines below are from the flow's reports of this run.

::

    5_2_before_eco_corners.rpt
    corner      setup WNS    setup TNS  fails   hold WNS     hold TNS  fails
    slow             22.6          0.0      0       23.3          0.0      0
    fast            158.7          0.0      0        3.9          0.0      0

    5_2_eco.log
    hold buffers added               16
    nets routed again                30
    router violations                 0

    5_2_eco_corners.rpt
    slow             22.6          0.0      0       23.3          0.0      0
    fast            158.7          0.0      0       10.1          0.0      0

Results
=======

The table below compares the sign-off figures of run 03 and this run. The
clock rows name their source in a note after the table.

==========================  ==============  ==============
Figure                      Run 03          Run 04
==========================  ==============  ==============
Commit                      a9a6610 + work  bb71d7b
Setup, func, SS             +32.9 ps        +24.5 ps
Hold, func, FF              +4.2 ps         +8.5 ps
Hold, func, SS              +21.4 ps        +22.9 ps
Setup, shift, SS            not recorded    +5,398 ps
Clock latency [1]           316.7 ps        317.1 ps
Clock skew [1]              34.5 ps         34.5 ps
Insertion delay [2]         not recorded    322.3 ps
Skew over all sinks [2]     not recorded    37.9 ps
Clock-pin slew at TT [1]    26.5 ps         22.8 ps
Static IR drop VDD, VSS     not recorded    1.09 %, 1.26 %
Power on the workload       178.4 mW        178.4 mW
Synthesized cells           58,650          58,666
Placed cells                not recorded    72,639
Cell area                   11,870 um2      12,052 um2
Wire length                 684,983 um      682,246 um
==========================  ==============  ==============

[1] the sign-off command's clock check, from its figures clock_latency_ns,
clock_skew_ns and clock_slew_ps. The latency is the mean clock arrival at
the registers of the later clock at SS, which is ``axil_clk`` in both runs.
The skew is the check's own figure, and the slew is the worst of the clock
pins at TT. [2] the project's clock report (scripts/clock_report.tcl) at SS
on the sign-off's parasitics, the latest insertion delay and the skew over
all 15,133 sinks of both clocks with the SRAM clock pins. These are the
figures that the README holds against the specification's limits. No such
report was kept for run 03.

The setup slack fell by 8 ps with the new placement. The worst setup path
now runs from the map stream input ``s_map_tuser[4]`` into the map FIFO,
through four hold buffers that its minimum input delay of 0 needs. The stall
paths to the SRAM enables and clock-gate enables keep 101.9 ps at SS and the
operand broadcast 155.0 ps, without exceptions. The hold slack at FF is
8.5 ps in the sign-off's own extraction, where the flow read 10.1 ps, and
the worst hold end is again an SRAM write-data pin.

Short excerpts of this run stand in runs/excerpts/: the worst setup path at
SS in ``func``, the worst hold path at FF, the stall and broadcast paths, the
IR drop per rail, the clock report at each corner on the sign-off's
parasitics, the DRC markers by rule, the timing summary and port timing of
each mode and corner, and the Vt mix.

Function checks of the same run: bench 16 of 16 items, coverage 100 % of
lines and branches, mutants 30 of 30 and 20 of 20 caught, gate-level
simulation of every run on the synthesized and the final netlist from three
random starts and from all ones, equivalence of the final netlist, and the
RTL match with 440 of 47,791 compare points resting on 20,000 random cycles
(rotator product rows, where the proof is incomplete).

What was not judged
===================

The DRC deck ran on 131 of the die's 651 windows, as the command draws them,
and 83,360 markers in 14 rules that stock blocks also break were not judged.
The kit has no antenna rules. The SRAM timing and power rest on the kit's
typical-only abstract model and are estimates. The IR drop is fed from the
block's M9 pins as ideal sources.
