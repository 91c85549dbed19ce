.. ----------------------------------------------------------------------------
.. 21_compact_grade_eco.rst : release 1.6's metal ECO stage and its sign-off
.. ----------------------------------------------------------------------------

==============================================================
Run 21: the metal ECO on the compact grade, route to sign-off
==============================================================

Run 21 takes the edits of run 20 through the route, the splice, the views,
the proofs and the own checks (``make compact-grade-eco``), and then signs
the layout off (``signoff run signoff/rmm_compact_1600_eco.toml``), in the
development build whose content became commit 45e7aea. Runs 21a to 21d
are the stage's tries, the failed ones too, and run 21e the whole
sign-off.

1 Runs 21a to 21c: route and splice
===================================

The stage routes the 18 changed nets alone on M2 to M5 in a scratch
session, with every other net held as special wiring, and splices their
wiring into the edited layout, with release 1.4's scripts run in the
grade's tree on folders of its own.

Run 21a. The route gave 0 violations, and the splice stopped::

    splice: registers._0921_ on M5 is 24 from clknet_1_0_0_axil_clk, whose rule asks 48
    metal_eco_def splice: 1 routed wires come closer to a clock root than its rule's spacing

The scratch session sees the clock roots as plain special wiring and keeps
only the layer's spacing from them, so the read value's net took the M5
track beside ``axil_clk``'s root, which its non-default rule keeps free.
Release 1.4's route met no such case, and its splice check caught this one.

Run 21b. A routing blockage over each ruled wire on M2 to M5, grown by the
rule's spacing, was added to the scratch DEF: 173 blockages over 26 clock
nets. The route reported 516 violations, none of them on a changed net:
every one lay between a held wire and a blockage that now covered it or
its neighbours at the rule's spacing.

Run 21c. The blockages became bands beside each ruled wire, from the
layer's spacing out to the rule's, so that neither the ruled wire nor a
held neighbour at the rule's spacing meets one, and only within 5 um of a
changed net's pins (``scripts/metal_eco_keepout.py``): 72 blockages beside
7 clock nets. The route took 6.2 s on 4 threads and gave::

    nets held                     79533
    nets routed                      18
    nets unrouted                     0
    cells added                       0
    shapes above M5                   0
    router violations                 0
    antenna violations                0

The splice found every routed wire at least its rule's spacing from the
clock roots, and the compare with the grade passed with the outline,
every component, pin, rule and via definition, and every shape on V5 to M9
unchanged, and exactly the 18 changed nets differing.

2 Run 21d: views and checks
===========================

The floorplan check of the ECO layout first failed on its utilization
item, since the final database, read from the spliced DEF, carried no
netlist area. A step of the stage now carries the base database's netlist
area and its dont_touch marks (2,546 cells, the spare cells among them,
and 194 tie nets) over to the ECO's final database
(``flow/rmm_compact_1600/metal_eco_marks.tcl``), and the check passed with
72.78 % of the frozen core, as for the grade. Release 1.4's ECO database
still lacks these marks; the sign-off reads the DEF and the GDS.

With that step the whole target passed in 15.5 minutes on 4 threads:

- the views at SS and FF, read back by the router and the timer;
- the final netlist proved equal to the synthesis copy's RTL by way of the
  resynthesized netlist (both steps EQUIVALENT);
- the four-state check of the patched RTL, the change's four bench cases
  at 0.625 ns passing on the ECO's final netlist and all four failing on
  the grade's, and the scan shift through all 16 chains;
- the floorplan check of the final layout, and the spare check with the
  six spares taken listed apart (194 groups, 254.6 um2, largest distance
  9.77 um), which fails when they are not listed;
- the masks compared from both streams: M2 to M5 and V1 to V4 differ, in
  a box from 21.4 to 50.6 um by 66.8 to 100.3 um, and every other layer is
  equal, M1 included.

The table below sets the worst paths through the new nets after the route,
with extracted parasitics and the grade's constraints
(``scripts/endpoint_slacks.tcl``), beside the edit session's estimates.

===============  ====================================  =============  ==============
Net              Worst setup path at SS                Setup SS (ps)  Hold FF (ps)
===============  ====================================  =============  ==============
``scored``       class flop 1 to the inlier register   +220.3         +85.9
``class_low``    class flop 1 to the inlier register   +220.3         +95.0
``class_high``   class flop 2 to the inlier register   +257.6         +98.5
``revision``     ``s_axil_araddr[10]`` to read data    +64.3          +82.8
                 bit 4
===============  ====================================  =============  ==============

3 Slack moved by the ECO
========================

Every endpoint was timed on the grade and on the ECO layout with their
extracted parasitics and the grade's constraints, setup at SS and hold at
FF (``make compact-grade-eco-timing``). Both lists hold the same 33,929
endpoints and no slack is negative. The worst setup endpoint of both is
the scan input of ``ingress.map_delay[1].data[57]``, at +5.30 ps on the
grade and +5.55 ps on the ECO, and the worst hold endpoint word 68 of map
FIFO entry 2, at +3.97 and +4.31 ps. 563 setup and 13 hold endpoints moved
by more than 1 ps; the table below groups them by cause.

==========================================  =========  ================  ==============
Endpoints                                   Count      Change (ps)       Cause
==========================================  =========  ================  ==============
``registers.s_axil_rdata[4]``, setup        1          -27.6, to +64.3   REV gate
``registers.s_axil_rdata[25]``, setup       1          -28.6, to +112.4  decode's load
                                                                         and route
``lanes[0].lane.rotated_rcs[0..3]``,        4          -16.5 to -23.2    class bits'
setup                                                                    loads
``gate.threshold_issue[13]`` scan input,    1          -25.5, to +461.3  valid's load
setup
Other AXI4-Lite read data and registers,    473        -1.0 to -2.2      port budgets'
map words, setup                                                         reference
Output ports, setup                         75         -11.4 to +25.5    port budgets'
                                                                         reference
The same class bits, valid and outputs,     13         -2.4 to +8.5      loads and
hold                                                                     reference
==========================================  =========  ================  ==============

The decode ``registers._0691_`` also serves the ID bits that read 1, such as
bit 25, so its new load and longer route slow them. The port budgets count
from the register whose clock arrives nearest the mean, chosen on each
layout when the constraints are read, and the two layouts choose different
ones (``lanes[2].lane.result_zero[114]`` on the grade,
``gate.threshold_copy[2].copy[5]`` on the ECO); that moves every port path
by the difference of their shares of clock path with the launch or capture
register, as design review item RF-17 found for release 1.4. No repair was
needed, so no spare buffer or inverter was used.

4 Port models
=============

The Liberty models of the two layouts, which the SoC times the block from,
were compared arc by arc (``scripts/compare_port_models.py``). Apart from
the read address, every arc agrees within 0.5 ps at SS and at FF, and the
``m_res_`` arcs within 0.01 ps. The read address setup arcs move by up to
29.6 ps at SS and 11.4 ps at FF, since ``s_axil_araddr[11:2]`` feed the
tapped word-0 decode. Read data bit 10's clock to output moves by 1.21 ps
at SS and 0.52 ps at FF. That was traced in the extracted parasitics: the
decode's new wiring couples 0.28 fF onto the bit's register output net and
0.25 fF onto its clock leaf net, which it did not touch in the grade. These
two are the ECO's expected ports in the compare, and the rest passes.

5 Run 21e: sign-off
===================

The whole sign-off of ``rmm_compact_1600_eco`` passed 30 checks and failed
``record``, since runs/signoff.csv had no row for the configuration yet.
Its frozen check held ports, pins, pin order, outline, base layers and
clock tree to the grade's layout, and the layers M6 to M9 and V5 to V8,
with no cell added, removed, resized or moved and 18 nets rerouted. The
fault, this configuration's RTL copy without the drop, failed the run of
pass edges. The rows were then recorded from this build. The table below
sets its figures beside the grade's of run 19.

==================================  =================  =================
Figure                              Run 19 (grade)     Run 21e (ECO)
==================================  =================  =================
Setup, ``func``, SS                 +5.95 ps           +5.93 ps
Hold, ``func``, SS / FF             +12.87 / +4.91 ps  +12.87 / +4.99 ps
Setup, ``shift``, SS                +5,468 ps          +5,447 ps
Clock skew, port registers          40.1, 26.7 ps      40.1, 26.7 ps
Signal wire length                  683,353 um         683,418 um
Power on the workload, TT           200.14 mW          200.08 mW
Static IR drop, worst rail          1.51 %             1.50 %
Router violations, DRC markers      0, 0               0, 0
==================================  =================  =================

The sign-off's worst setup path at SS is still ``scan_in[5]`` to the scan
input of ``ingress.map_delay[1].data[57]``, and the flow's views give that
endpoint +5.55 ps (``views/timing_func_slow.rpt``). Its worst hold path at
FF runs from ``ingress.map_delay[1].data[54]`` to word 97 of map FIFO entry
0 at +4.99 ps, while the views' worst hold endpoint at FF is word 68 of
entry 2 at +4.31 ps. The shift mode's worst setup path now runs through
the REV gate, from ``s_axil_araddr[10]`` to read data bit 4. The bench's
stall share reads 71.56 %, against 73.08 % for the grade, since the patched
bench adds the change's cases to three of its runs.
