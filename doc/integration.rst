==============================================
Radar map-matching engine: integration notes
==============================================

The engine is a flat ASAP7 block (``rmm``) with five lanes and 20 SRAM
macros. It takes detections and map tiles on the west edge, sends results on
the east edge and is programmed over AXI4-Lite on the south edge. The
Specification and the Interface specification define its function and ports.
These notes give what the SoC must provide.

The block outline is listed below (Specification, section 10).

================  ==============================================================
Quantity          Value
================  ==============================================================
Die               308.016 x 205.200 um, fixed since RTL freeze
Die area          63,205 um2
Core              301.536 x 200.880 um
Supply pins       VDD and VSS, 14 shapes each on the M9 straps
West edge         ``s_det_*`` (131 pins) and ``s_map_*`` (141 pins) on M4
East edge         ``m_res_*`` (67 pins) on M4
South edge        ``clk`` and ``axil_clk`` at the southwest corner, then
                  ``s_axil_*``, ``rst_n`` and ``axil_rst_n``, then ``scan_*``,
                  all on M5
North edge        no pins
================  ==============================================================

The LEF abstract gives the exact pin places. M1 to M7 are obstructed over
the whole block except a gap around each signal pin, M8 only under the
block's straps, and M9 carries the supply pins, so no SoC signal can cross the
block.

1 Clocks
========

The block needs the two clocks below, from one source. Their rising edges
must coincide at each second rising edge of ``clk``.

============  ===========  ========  =============================
Clock         Period       Rate      Entry
============  ===========  ========  =============================
``clk``       694.4 ps     1.44 GHz  southwest corner
``axil_clk``  1388.8 ps    720 MHz   southwest corner
============  ===========  ========  =============================

Paths between the two clocks are timed as synchronous. The block has no
synchronizer between them and no exception on those paths. The SoC must
therefore deliver the two clocks in phase at the block's pins, because the
uncertainty of 21 ps for setup and 8 ps for hold is the only allowance for an
offset between them. Both clocks enter where the radar clock spine of the SoC
ends. Inside the block, the insertion delay is at most 380 ps and the skew at
most 60 ps across all sinks of both clocks, which matches the balancing with
the neighbouring DSP cluster. The table below gives the figures measured by
scripts/clock_report.tcl on the sign-off parasitics of release 1.0
(runs/04_closure.rst), over all 15,133 sinks with the 20 SRAM clock pins. The
balance target is the mean ``clk`` insertion delay of the block's registers,
to which the DSP cluster must balance its own tree.

======  ==============  =========  =====================
Corner  Insertion (ps)  Skew (ps)  Balance target (ps)
======  ==============  =========  =====================
SS      322.3           37.9       298.8
TT      242.9           26.9       226.1
FF      197.1           21.9       185.1
======  ==============  =========  =====================

The mean ``axil_clk`` insertion delay is 317.1 ps at SS, 18 ps behind that
of ``clk``. Paths between the two clocks are timed with these arrivals.

In scan shift both clock ports are driven at 100 MHz in phase, with
``scan_en`` at 1.

2 Resets
========

Both resets are synchronous and active low, so both clocks must run while a
reset is low. The minimum lengths are 2 ``clk`` cycles for ``rst_n`` and
2 ``axil_clk`` cycles (4 ``clk`` cycles) for ``axil_rst_n``. The two may be
asserted and released in any order.

The sequence below is expected at power-up.

1. Start both clocks and hold both resets low for at least their minimum
   lengths.
2. Release the resets.
3. Load the map tiles, since the memories are not reset and hold no valid
   map after power-up.
4. Write the staging registers and APPLY. APPLY reads 1 until the first pass
   takes the set, and a further APPLY before then replaces the set.
5. Send detections.

A core reset alone keeps the applied parameters, a set still pending with
APPLY at 1, and the map. A pass or result pass that it cuts is lost, so the
detection source and the result sink should restart at a pass boundary. A sink
that is not reset with the core must drop a result pass that ends without its
last beat. An AXI4-Lite reset alone returns the parameters to their reset
values with APPLY at 0, and software must write them and APPLY again. An
AXI4-Lite master should share ``axil_rst_n``, since accesses in progress at
the reset end without a response. A write whose handshake falls on the first
edge of the reset is ignored, while a write accepted earlier has taken effect
even when the reset drops its response.

3 Memory contract
=================

The block is built and verified with the project's model of
``fakeram_256x128``, which follows the contract below. Any memory that
replaces the abstract one must meet the same contract.

=================================  ====================================================
Cycle at the macro                 Behaviour required
=================================  ====================================================
``ce_in`` = 1, ``we_in`` = 0       ``rd_out`` shows the addressed word after the edge
``ce_in`` = 1, ``we_in`` = 1       the whole 128-bit word is replaced, ``rd_out`` shows the old word
``ce_in`` = 0                      ``rd_out`` holds its value
=================================  ====================================================

The hold of ``rd_out`` while ``ce_in`` is low is essential. The block holds
the SRAM enables during a stall and uses the SRAM output as a pipeline
register, so a memory whose output changes or becomes unknown while disabled
corrupts the scores. ``tests/xmodel`` shows this with a model that drives X
after a disabled cycle. The enables are low while ``scan_en`` is 1.

The timing and power figures of the macro come from the kit's abstract model
and are estimates. These are a clock-to-output delay of 218 ps (240 ps with
the 10% derate of a typical-only view) and 2.5 mW at one read per cycle. A
replacement memory must be timed again with its own views.

4 Scan
======

The block has full scan in 16 chains, stitched by location after global
placement. The RTL ties ``scan_out`` low, so only the final netlist holds the
chains. The chains of release 1.0 (runs/04_closure.rst) are listed below.

==========  ============  ==========  ===============================
Chains      Clock         Length      Content
==========  ============  ==========  ===============================
0 to 12     ``clk``       955         core flip-flops
13 and 14   ``clk``       954         core flip-flops
15          ``axil_clk``  790         register slave flip-flops
==========  ============  ==========  ===============================

The scan flops have only an inverting output, so each chain inverts once per
flip-flop, and the tester must take the chain length into account. A chain's
length can change with each layout, and the netlist that is handed off is the
one to read it from. ``scan_en`` is the test enable of
each clock gate and forces the SRAM enables low. Shift runs at 100 MHz with a
4 ns external budget on all ports. Capture uses the functional clocks. In
release 1.0 the ``shift`` mode has 5,398 ps of setup slack at SS and 22.9 ps
and 8.5 ps of hold at SS and FF, and tests/scan shifts a pattern through each
of the 16 chains of the final netlist.

5 Power
=======

The block is fed over its M9 pins, VDD and VSS with 14 strap shapes each.
M8 and M9 carry a power mesh and signals route on M2 to M7, which leaves no
layer free for SoC signals over the block. The static IR drop inside the
block is limited to 3% of the supply on each rail.

The table below gives the power and drop of release 1.0 on the testbench's
workload at TT, from the sign-off run of runs/04_closure.rst. Of the
178.4 mW, the sign-off's power check gives 130.9 mW to the 20 SRAM macros
and the remaining 47.5 mW to the logic and the clock. The SRAM share has two
parts. The Liberty of the kit's abstract model gives 80.9 mW at the
workload's activity, and the sign-off adds the requirements' 2.5 mW per macro
at one read per cycle, 50.0 mW in all. The Liberty charges its access energy
at every clock edge, so the two parts likely count the same access power
twice and the SRAM share is high. These figures are estimates, because the
SRAM model is abstract and typical-only, and the drop takes the M9 pins as
ideal sources.

==================================  ===============
Figure                              Value
==================================  ===============
Total power                         178.4 mW
SRAM macros, abstract model         80.9 mW
SRAM macros, 2.5 mW each            50.0 mW
Registers                           17.3 mW
Combinational logic                 16.3 mW
Clock network                       13.9 mW
Leakage, included above             2.7 mW
Static drop on VDD                  1.09 % (7.6 mV)
Static drop on VSS                  1.26 % (8.8 mV)
==================================  ===============

The groups above add up to the total. Of the leakage, 2.6 mW is the SRAMs'.

In the SoC the drop of the SoC grid adds to the block's, so the SoC's share
of the drop budget must allow for the block's 1.3%, and for at most 3% if a
later layout uses the whole limit.

6 Port timing
=============

The port budgets count from the mean clock arrival at the port registers, with
``BUFx4_ASAP7_75t_L`` driving each input and 5 fF on each output.

=================================  ===========  ====================
Ports                              Clock        External delay (max)
=================================  ===========  ====================
``s_det_*``                        clk          280 ps
``s_map_*``                        clk          350 ps
``m_res_*``                        clk          350 ps
``s_axil_*``                       axil_clk     625 ps
``rst_n``                          clk          350 ps
``axil_rst_n``                     axil_clk     350 ps
``scan_en``, chains 0 to 14        clk          350 ps
chain 15                           axil_clk     350 ps
=================================  ===========  ====================

The AXI4-Lite slave has no AWPROT or ARPROT input. The master's protection
outputs are left unconnected at the block.

7 Hand-off views
================

``make handoff`` builds the views below from the final database of a clean
checkout into ``build/rmm/views`` and reads them back. The abstract and the
models are read by the router and by the timer, and the final netlist is
linked against the kit's LEFs and read with both SPEFs. A missing or empty
file, or an error in any read, fails the target. The views of release 1.0 are
those of run 04 at commit bb71d7b. None of them is kept in the repository.

==========================  ==========================  ==========================================
View                        File                        Content
==========================  ==========================  ==========================================
GDS                         ``rmm.gds``                 final layout merged with the kit's cells
LEF abstract                ``rmm.lef``                 pins on their edges, obstructions on M1 to
                                                        M8, supply pins on the M9 straps
Liberty, SS and FF          ``rmm_slow.lib``,           port timing from the extracted layout,
                            ``rmm_fast.lib``            each corner written in its own session
Netlist                     ``rmm.v``                   final netlist with the scan chains
Netlist with supplies       ``rmm_power.v``             the same with VDD and VSS on every cell
SPEF, SS and FF             ``rmm_slow.spef``,          extracted parasitics of the final layout
                            ``rmm_fast.spef``
SDC                         ``rmm_func.sdc``,           constraints of the two modes
                            ``rmm_shift.sdc``
Timing reports              ``timing_MODE_CORNER.rpt``  summaries, worst paths by group and port
                                                        timing by interface, SS and FF
Vt mix report               ``rmm_vt_mix.rpt``          cells and area by threshold voltage,
                                                        fails above 35 % SLVT
Clock reports               ``build/rmm/reports/``      insertion, skew, slew and balance target
                            ``clock_tree_6_final_*``    at SS, TT and FF
==========================  ==========================  ==========================================

The Liberty models are written from the constraints without their driving
cells, since a driving cell would count into every arc of the model. Their
timing, and all paths through the SRAMs, rest on the kit's typical-only SRAM
view derated by 10%, and are estimates for that reason. The timing reports of
the views come from the flow's own extraction. The sign-off's figures of
section 1 and of the README differ from them by a few picoseconds (FF hold
8.5 ps in the sign-off against 10.1 ps in the flow).

8 Programming
=============

Software writes VX, VY, THRESHOLD, BONUS and the four pose registers of each
lane in any order and then writes APPLY. APPLY reads 1 from the write's
response until the first detection of a pass takes that set, and reads 0
after it. Staging writes after APPLY reach only the set of the next APPLY, so
software may prepare the next set while a pass runs. A second APPLY before a
pass start replaces the pending set, and APPLY stays 1 until a pass takes the
second set. The Interface specification, sections 4.2 and 5, gives the
outcome where an APPLY write and a pass start meet.

9 Speed grade at 1.6 GHz
========================

The 1.6 GHz grade has the outline, pins, pin order, supply pins, ports,
registers and function of the block above, and drops into the same place
in the SoC. Only its clocks and timing differ. ``clk`` runs at 625.0 ps and
``axil_clk`` at 1250.0 ps, still in phase every second ``clk`` cycle, and
scan shift stays at 100 MHz. The port budgets of section 6 are unchanged in
picoseconds, so the AXI4-Lite budget of 625 ps is half the ``axil_clk``
period. The grade's hand-off views are written by the same make targets
into ``build/rmm_1600/build/rmm/views``.

The table below gives the grade's port timing by interface against these
budgets, from the views of run 09 (setup at SS, hold at FF, extracted
parasitics of the flow).

=========  =========  =========  =======  ===========  ==========
Interface  Direction  Clock      Budget   Setup, SS    Hold, FF
=========  =========  =========  =======  ===========  ==========
s_det\_    input      clk        280 ps   +9.5 ps      +12.5 ps
s_det\_    output     clk        280 ps   +121.9 ps    +41.1 ps
s_map\_    input      clk        350 ps   +4.9 ps      +5.8 ps
s_map\_    output     clk        350 ps   +82.1 ps     +34.6 ps
m_res\_    input      clk        350 ps   +14.2 ps     +16.7 ps
m_res\_    output     clk        350 ps   +55.5 ps     +34.8 ps
s_axil\_   input      axil_clk   625 ps   +70.5 ps     +18.2 ps
s_axil\_   output     axil_clk   625 ps   +193.7 ps    +42.7 ps
=========  =========  =========  =======  ===========  ==========

The map input keeps the least at both corners. Its paths must meet hold at
FF and setup at SS over the same cells, with the clock tree's 5% derate on
both sides of the budget's reference, so an SoC that drives ``s_map_*``
later than its 350 ps budget or earlier than 0 ps would break the grade
first.

From the release of ``rst_n`` on, ``m_res_tready`` must be driven to a
known 0 or 1 at every rising edge of ``clk``. Its value while ``rst_n`` is
low does not matter. The grade's RTL selects on ``m_res_tready`` last in
the next state of the reduction unit's commit and select registers. In
four-state simulation of that RTL, an unknown ready at an edge where
``m_res_tvalid`` is 1 and the next result beat waits to be committed makes
``commit_index`` and ``select_index`` unknown from that edge on, and
``m_res_tvalid`` from the following edge. The release 1.1 RTL keeps these
registers known in the same case, but its ``m_res_tvalid`` is unknown while
the ready is, and it sends no further beat in the 60 cycles simulated. The
difference lies in four-state simulation of the RTL only: the grade's
sign-off proves its netlists equal to the release 1.1 RTL register by
register. tests/xstate_ready shows both cases, and every commit and select
register and result output known on both RTLs while the ready is known.

The table below gives the power on the testbench's workload at TT and the
static drop of both grades, from the sign-off of runs 04 and 09. The SRAM
power figure of the grade is 2.78 mW a macro, 2.5 mW scaled to one read per
cycle at 1.6 GHz. As for the 1.44 GHz block, both are estimates on the
kit's abstract SRAM model.

==================================  ===============  ===============
Figure                              1.44 GHz         1.6 GHz
==================================  ===============  ===============
Total power                         178.4 mW         198.9 mW
SRAM macros                         130.9 mW         145.0 mW
Clock network                       13.9 mW          17.0 mW
Leakage, included above             2.7 mW           2.7 mW
Static drop, worst rail             1.26 %           1.26 %
==================================  ===============  ===============

The grade's power is 11.5% above the 1.44 GHz block's, close to the
11% of the clock ratio. The SoC's drop budget must allow for the grade's
1.26% as for the block's 1.26%.

10 Compact outline at 1.44 GHz
==============================

The compact derivative has the ports, registers, function, clocks, port
budgets and supply pins of the block above in a die of 288.576 x 192.240 um
(55,476 um2), against 308.016 x 205.200 um. The SoC places it in its
smaller slot with the same pin plan: each pin keeps its side, its layer
(M4 on the west and east edges, M5 on the south edge) and its order on
that side, and its centre moves with its edge by 0.93684 on the west and
east edges and 0.93689 on the south edge, to the nearest track, never
less than two tracks after the pin before it. No pin moves more than
0.287 um from its scaled place. Both clocks enter on M5 at the south edge,
3.9 um (``clk``) and 4.9 um (``axil_clk``) from the west die edge. The
block is fed over its M9 straps at the pitch of the release, 13 supply pins
each for VDD and VSS against 14. The
derivative's hand-off views are written by the same make targets into
``build/rmm_compact/build/rmm/views``.

The table below gives the port timing of the derivative's base by
interface against the budgets of section 6, from the views of run 16
(release 1.4, with spare cells), with setup at SS, hold at FF and the
flow's extracted parasitics. The ECO layout of release 1.4 reads within
7 ps of these figures on every interface.

=========  =========  =========  =======  ===========  ==========
Interface  Direction  Clock      Budget   Setup, SS    Hold, FF
=========  =========  =========  =======  ===========  ==========
s_det\_    input      clk        280 ps   +34.1 ps     +14.8 ps
s_det\_    output     clk        280 ps   +166.2 ps    +46.9 ps
s_map\_    input      clk        350 ps   +31.7 ps     +14.4 ps
s_map\_    output     clk        350 ps   +110.4 ps    +45.5 ps
m_res\_    input      clk        350 ps   +43.1 ps     +26.7 ps
m_res\_    output     clk        350 ps   +74.5 ps     +32.5 ps
s_axil\_   input      axil_clk   625 ps   +115.5 ps    +18.0 ps
s_axil\_   output     axil_clk   625 ps   +438.9 ps    +55.3 ps
=========  =========  =========  =======  ===========  ==========

The table below gives power on the testbench's workload at TT and the
static drop of the derivative's base against release 1.0 and release 1.3,
from the sign-off of runs 04, 12 and 16. All are estimates on the kit's
abstract SRAM model.

==================================  ===============  ===============  ===============
Figure                              Release 1.0      Release 1.3      Release 1.4 base
==================================  ===============  ===============  ===============
Total power                         178.4 mW         177.4 mW         178.3 mW
SRAM macros                         130.9 mW         130.9 mW         130.9 mW
Clock network                       13.9 mW          13.5 mW          14.2 mW
Leakage, included above             2.7 mW           2.7 mW           2.7 mW
Static drop, worst rail             1.26 %           1.61 %           1.38 %
==================================  ===============  ===============  ===============

The SoC's drop budget must allow for 1.61 % if it takes release 1.3, and
for 1.38 % with release 1.4. The spare flops add 0.7 mW of clock power.

11 Metal revision and RCS class 15
==================================

Release 1.4 changes the compact derivative in metal only, with the ports,
registers, outline, pins, supply pins, clocks and port budgets of section
10. On that layout (``rmm_compact_eco``) a detection of RCS class 15, which
the SoC's radar DSP marks as a multipath ghost, is dropped at the gate
exactly as one outside the threshold. It is counted in DETECTIONS and not
in INLIERS, and no lane scores it. ID bits 7:4 hold the metal revision REV,
which is 1 on that layout and 0 on every base layout and earlier release
(Interface specification, section 4.4).

Software must read REV before relying on the class-15 drop. With REV = 0
a detection of class 15 is scored like any other, and the engine has no
other way of telling a ghost from a target. Where ghosts must not be
scored on such a layout, the detection source must leave them out of the
stream. ID is constant for a layout and no reset changes it, so one read
after power-up is enough.

12 Speed grade at 1.6 GHz in the compact outline
================================================

The compact 1.6 GHz grade (``rmm_compact_1600``) has the ports, registers,
function and supply pins of the block, the clocks and port budgets of the
grade of section 9, and the die and every pin of the compact derivative of
section 10 as released in release 1.4: each pin at the same position, on
the same layer and in the same order, and both clocks entering on M5 at
the south edge, 3.9 um (``clk``) and 4.9 um (``axil_clk``) from the west
die edge. It takes the SoC's smaller slot in place of the 1.44 GHz
derivative where the radar clock spine runs at 1.6 GHz. ID reads REV = 0,
so a detection of RCS class 15 is scored like any other (section 11). The
grade's hand-off views are written by the same make targets into
``build/rmm_compact_1600/build/rmm/views``.

The table below gives the grade's port timing by interface against the
budgets of section 9, from the views of run 19 (setup at SS, hold at FF,
extracted parasitics of the flow).

=========  =========  =========  =======  ===========  ==========
Interface  Direction  Clock      Budget   Setup, SS    Hold, FF
=========  =========  =========  =======  ===========  ==========
s_det\_    input      clk        280 ps   +14.4 ps     +19.6 ps
s_det\_    output     clk        280 ps   +113.8 ps    +46.2 ps
s_map\_    input      clk        350 ps   +8.4 ps      +4.0 ps
s_map\_    output     clk        350 ps   +89.2 ps     +37.7 ps
m_res\_    input      clk        350 ps   +7.5 ps      +6.4 ps
m_res\_    output     clk        350 ps   +41.8 ps     +22.8 ps
s_axil\_   input      axil_clk   625 ps   +88.7 ps     +15.1 ps
s_axil\_   output     axil_clk   625 ps   +308.3 ps    +47.6 ps
=========  =========  =========  =======  ===========  ==========

As in the grade of section 9, the map input keeps the least at both
corners, and ``m_res_tready`` little more, so an SoC that drives either
later than its 350 ps budget or earlier than 0 ps would break this layout
first. The note of section 9 on driving ``m_res_tready`` to a known value
holds for this layout too, since it carries the same RTL patch.

The table below gives the power on the testbench's workload at TT and the
static drop of the compact grade beside the other layouts, from the
sign-off of runs 04, 09, 16 and 19. The SRAM power figure of both grades
is 2.78 mW a macro. All are estimates on the kit's abstract SRAM model.

==================================  ===========  ===========  ============  =============
Figure                              Release 1.0  1.6 GHz      Compact base  Compact grade
                                                 grade        (1.4)
==================================  ===========  ===========  ============  =============
Total power                         178.4 mW     198.9 mW     178.3 mW      200.1 mW
SRAM macros                         130.9 mW     145.0 mW     130.9 mW      145.0 mW
Clock network                       13.9 mW      17.0 mW      14.2 mW       17.3 mW
Leakage, included above             2.7 mW       2.7 mW       2.7 mW        2.7 mW
Static drop, worst rail             1.26 %       1.26 %       1.38 %        1.51 %
==================================  ===========  ===========  ============  =============

The SoC's drop budget must allow for 1.51 % with the compact grade. Its
power is 12.2 % above the compact base's, against 11.5 % between the two
grades in release 1.0's outline: the denser floor's clock network and the
spare flops' clock pins take 0.3 mW more than in the grade of section 9.

13 Metal revision of the compact grade
======================================

Release 1.6 changes the compact grade of section 12 in metal only, with its
ports, registers, outline, pins, supply pins, clocks and port budgets. On
that layout (``rmm_compact_1600_eco``) a detection of RCS class 15 is
dropped at the gate, and ID reads REV = 1, as on the layout of section 11;
the note of section 11 on reading REV holds for it. The ECO's hand-off
views are written by the same make targets into
``build/rmm_compact_1600_eco/layout/views``.

The Liberty models of the two layouts, from which the SoC times the block,
agree within 0.5 ps on every arc at SS and at FF but two groups, and the
``m_res_`` arcs within 0.01 ps. The read address setup arcs move by up to
29.6 ps at SS and 11.4 ps at FF, since ``s_axil_araddr[11:2]`` feed the
word-0 decode that the REV gate taps, and read data bit 10's clock to
output moves by 1.21 ps at SS and 0.52 ps at FF, from the coupling of that
decode's new wiring (runs/21_compact_grade_eco.rst, section 4).

The table below sets the port timing of the two layouts' views by
interface against the budgets of section 9, setup at SS and hold at FF.
Each layout's budgets count from the register nearest its own mean clock
arrival, and the two layouts choose different ones (design review item
RF-17), which moves the single-bit stream outputs by up to 25.5 ps; the
models above are the figures to time against.

=========  =========  =========  =======  ===========  ===========  ==========  ==========
Interface  Direction  Clock      Budget   Setup, SS    Setup, SS    Hold, FF    Hold, FF
                                          grade        ECO          grade       ECO
=========  =========  =========  =======  ===========  ===========  ==========  ==========
s_det\_    input      clk        280 ps   +14.4 ps     +14.8 ps     +19.6 ps    +19.8 ps
s_det\_    output     clk        280 ps   +113.8 ps    +139.3 ps    +46.2 ps    +52.9 ps
s_map\_    input      clk        350 ps   +8.4 ps      +8.7 ps      +4.0 ps     +4.3 ps
s_map\_    output     clk        350 ps   +89.2 ps     +114.6 ps    +37.7 ps    +44.5 ps
m_res\_    input      clk        350 ps   +7.5 ps      +7.7 ps      +6.4 ps     +6.7 ps
m_res\_    output     clk        350 ps   +41.8 ps     +37.7 ps     +22.8 ps    +23.1 ps
s_axil\_   input      axil_clk   625 ps   +88.7 ps     +64.3 ps     +15.1 ps    +14.7 ps
s_axil\_   output     axil_clk   625 ps   +308.3 ps    +307.2 ps    +47.6 ps    +47.2 ps
=========  =========  =========  =======  ===========  ===========  ==========  ==========

The AXI4-Lite inputs lose 24.4 ps of setup through the REV gate and keep
+64.3 ps. The table below gives the power on the workload at TT and the
static drop of the two layouts, from the sign-off of run 19 and of run 21e,
estimates on the kit's abstract SRAM model.

==================================  =============  =============
Figure                              Compact grade  Compact grade
                                                   ECO
==================================  =============  =============
Total power                         200.1 mW       200.1 mW
SRAM macros                         145.0 mW       145.0 mW
Clock network                       17.3 mW        17.3 mW
Leakage, included above             2.7 mW         2.7 mW
Static drop, worst rail             1.51 %         1.50 %
==================================  =============  =============

The SoC's budgets for the compact grade hold for its metal revision.
