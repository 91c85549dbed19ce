==========================================
Radar map-matching engine: specification
==========================================

1 Overview and function
=======================

The radar map-matching engine (module ``rmm``) scores radar detections against
a stored occupancy map for R candidate poses at once. It is a flat ASAP7 block.
The datapath runs on ``clk`` at 1.44 GHz and the register slave on ``axil_clk``
at 720 MHz. The lane count R is the parameter ``LANES``, from 2 to 5 and planned
at 4.

Detections arrive in passes, and a pass ends with ``s_det_tlast``. An
ego-velocity gate first checks each detection against the programmed ego
velocity. Each lane then rotates and translates the detection by its pose
and drops it into a 0.5 m cell of a 128 x 128 cell map window. Sixteen scorers
per lane compare the 4 x 4 cells around that cell with the detection and
accumulate the matches over the pass. At the end of the pass the 16R scores and
the lowest-index maximum leave on the result stream. The engine accepts one
detection per cycle and scores it against 16R hypotheses.

Map tiles arrive on a second stream between passes and are written to the map
replicas of all lanes at once.

1.1 Number formats
------------------

The formats below are used on the streams and in the registers. Signed values
are two's complement.

============  =====  ========  ======================
Quantity      Bits   Type      Unit
============  =====  ========  ======================
x, y          16     signed    1/64 m
Doppler       16     signed    1/256 m/s
VX, VY        16     signed    1/256 m/s
cos, sin      16     signed    Q1.14 (16384 is 1.0)
TX, TY        16     signed    1/64 m
THRESHOLD     16     unsigned  1/256 m/s
BONUS         8      unsigned  score
RCS class     4      unsigned
occupancy     4      unsigned  score
score         20     unsigned  score
============  =====  ========  ======================

A map cell is 0.5 m wide, which is 32 units of x or y.

1.2 Arithmetic
--------------

The results are bit-exact against the reference model, which follows the rules
below. Division is floor division and ``>>>`` is an arithmetic shift.

The gate predicts the Doppler from the ego velocity and marks the detection as
an inlier when the measured Doppler is close enough to the prediction::

    pred   = -floor((VX*cos + VY*sin + 2^13) / 2^14)
    inlier = |doppler - pred| <= THRESHOLD

The prediction needs 18 signed bits and the difference 19. The comparison is
made at full precision and cannot overflow.

Lane l, with pose cos_l, sin_l, TX_l and TY_l, rotates with rounding half up,
translates, saturates and drops to a cell::

    xr = sat16(floor((cos_l*x - sin_l*y + 2^13) / 2^14) + TX_l)
    yr = sat16(floor((sin_l*x + cos_l*y + 2^13) / 2^14) + TY_l)
    cx = xr >>> 5
    cy = yr >>> 5

The sum ahead of ``sat16`` is formed at full precision, and ``sat16`` clamps to
the range -32768 to 32767. The cell coordinates cx and cy lie between -1024 and
1023.

Scorer (dx, dy), with dx and dy each in {-2, -1, 0, +1}, reads cell
(cx + dx, cy + dy). It adds 0 when that cell lies outside 0 to 127 in either
axis or when the detection is not an inlier. Otherwise it adds::

    occupancy + (|rcs_cell - rcs_det| <= 1 ? BONUS : 0)

Each accumulator has 20 bits and saturates at 2^20 - 1. The accumulators start
from 0 at each pass, so the first detection of a pass adds to 0.

Scorer (dx, dy) of lane l gives hypothesis h = 16 l + 4 (dy + 2) + (dx + 2).
The maximum is searched in hypothesis order from h = 0 with a strict
greater-than comparison, so the lowest index wins a tie. With all scores 0 the
maximum is 0 at h = 0.

1.3 Map window
--------------

The 128 x 128 cell window is stored as 32 x 32 patches of 4 x 4 cells. Patch
(px, py) holds the cells x = 4 px + u and y = 4 py + v, with u and v from 0 to
3. It is kept in bank 2 (py mod 2) + (px mod 2) at address
16 (py div 2) + (px div 2). Section 4 describes the banks.

2 Interfaces
============

The block has three AXI4-Stream interfaces, one AXI4-Lite slave and a scan
port. Each port name starts with the prefix of its interface, as listed below.

===========  ================================================  ======  ========
Prefix       Interface                                         Edge    Clock
===========  ================================================  ======  ========
``s_det_``   detection stream in, 128-bit data                 west    clk
``s_map_``   map stream in, 128-bit data, 10-bit patch index   west    clk
``m_res_``   result stream out, 64-bit data                    east    clk
``s_axil_``  AXI4-Lite slave, 12-bit address, 32-bit data      south   axil_clk
``scan_``    16 scan chains and their shift enable             south   shift
===========  ================================================  ======  ========

The clocks enter at the southwest corner and the resets on the south edge.
All outputs are driven from flip-flops, except ``s_axil_bresp`` and
``s_axil_rresp``, which are constant 0. The Interface specification gives
each port, register and word layout, and the outcome of requests that meet on
one resource.

3 Pipeline
==========

The pipeline is counted in clock edges from the issue register, which loads a
detection or map word from the ingress FIFOs at edge 0. A word advances one
stage at each edge at which ``stall_q`` was low in the cycle before. The
stages are listed below by the edge at which their registers load.

====  ==========  ================================================  ===================================
Edge  Stage       Lane                                              Gate
====  ==========  ================================================  ===================================
0     issue       issue register loads the word                     issue register loads the word
1     broadcast   lane operand register loads, wire crosses floor   partial products selected
2     rotate 1    Booth-coded partial products, first compressors   compressor tree
3     rotate 2    compressor tree down to carry-save form           predicted Doppler added
4     rotate 3    rounding, translation, saturation                 difference compared with THRESHOLD
5     address     cell, window flags, bank addresses into SRAMs     inlier bit crosses to the lanes
6     memory      SRAM read data column-selected and registered
7     row select  four rows chosen, RCS compare, increments formed
8     accumulate  sixteen accumulators updated
9     transfer    a pass end copies the accumulators to an entry
====  ==========  ================================================  ===================================

The accumulators update at edge 8 in all lanes, since the lanes have the
same stages and the broadcast reaches all lanes at edge 1. A detection enters
the FIFO two edges before it issues while the FIFO runs at its steady
occupancy, so the latency from the FIFO entry to the accumulator update is 10
cycles. The limit is 11 cycles. Cycles in which the stall holds the pipeline
are not counted.

One stage of the limit is kept in reserve for a second broadcast register,
should placed timing need it. A stage added ahead of the SRAMs is added to the
map path as well, which makes the latency 11 cycles and keeps reads and writes
at the same depth.

A map word leaves the issue register at edge 0 like a detection and passes
through delay registers (the lane receives it at edge 3). The SRAMs sample its
write at edge 5, the same edge at which they sample a read. Words leave the
issue register one per cycle and in order, so a macro never sees a read and a
write in one cycle.

The pose is constant for a pass, so COS, SIN, VX and VY are Booth-coded once
when they load. Each product then takes two stages of selection and
compression before its carry-propagate add.

4 Memories
==========

Each lane holds a replica of the map window in four ``fakeram_256x128``
macros, one per bank, which gives 4R macros (16 at R = 4). A macro has 256
words of 128 bits, measures 16.72 x 84.0 um and has its pins (``clk``,
``ce_in``, ``we_in``, ``addr_in``, ``wd_in``, ``rd_out``) on one long edge on
M4. A word is one patch.

A 4 x 4 window covers at most 2 x 2 patches. Two neighbouring patches differ
in the parity of px or of py, so the patches of a window always lie in four
different banks, and each detection needs one read per bank. A map word is
written to its bank in all lanes at once, so the replicas stay identical.

The design relies on the memory contract below. It is the behaviour of the
output latch of a compiled single-port SRAM.

========================================  ==================================================
Cycle at the macro                        Behaviour required
========================================  ==================================================
``ce_in`` = 1, ``we_in`` = 0              ``rd_out`` shows the addressed word after the edge
``ce_in`` = 1, ``we_in`` = 1              the whole word is replaced, ``rd_out`` shows the old word
``ce_in`` = 0                             ``rd_out`` holds its value
========================================  ==================================================

The SRAM output therefore acts as the register between edges 5 and 6. The SRAM
enable is held low during a stall, and the read data waits at ``rd_out`` until
the column select takes it, so a stall right after a read loses nothing. The
enable is also low while ``scan_en`` is 1.

The kit's abstract model drives X on ``rd_out`` after an edge with ``ce_in``
low, which breaks the contract. The project's own model of the macro
(``model/fakeram_256x128.sv``) follows the contract, and the Integration notes
require it of any memory that replaces the abstract one. The figures taken from
the abstract model are estimates. These are a clock-to-output delay of 218 ps,
240 ps with the 10% derate of a typical-only view, and 2.5 mW per macro at one
read per cycle.

5 Stall
=======

The stall is one register, ``stall_q``, in ``rmm_stall``. It loads
``ingress_empty_flag | queue_full_flag`` at each edge, and both flags are
registers. ``stall_q`` resets to 1. A condition seen in one cycle therefore
sets its flag at the end of that cycle and the stall at the end of the next,
and the stall holds the pipeline in the cycle after that.

The registers held while ``stall_q`` is 1 are listed below.

* the issue register
* the gate and lane pipeline registers from edge 1 to edge 9, with their valid,
  first and last bits
* the stage copies of the parameters
* the map delay registers
* the SRAM enables, ``ce_in = request & !stall_q & !scan_en``

The logic around the pipeline runs free, because holding it could keep the
stall from ever falling. This covers the FIFO write side and both ``tready``
outputs, the two flags and ``stall_q`` itself, the result readout and the
result stream, the AXI4-Lite slave and the counters.

``stall_q`` is placed at the centre of the floor, so that each leg of its path
is about half the die. It drives the enables of the clock gates of the
pipeline register groups and the SRAM enables, not a data multiplexer in front
of each register. The path carries no timing exception.

6 Passes, tiles and ordering
============================

6.1 Issue
---------

The ingress issues a word at an edge at which ``stall_q`` is 0 and it holds an
issuable word. Otherwise it issues an empty slot. It never relies on
``stall_q`` alone to avoid an illegal issue.

A pass runs from its first detection to its ``tlast``, and a tile from its
first map word to its ``tlast``. Map words issue only between passes, and
detections only between tiles. A map word that arrives during a pass waits in
its FIFO until the last detection of the pass has issued. At a boundary with
both streams waiting, the tile goes first.

6.2 Drain
---------

When the last detection of a pass or the last word of a tile issues, a drain
counter loads 9 and counts down at each issue slot. While it is not zero the
ingress issues empty slots when it has no word, and raises neither flag. The
pass end thus reaches its transfer at edge 9, and a pass completes without
waiting for the next one. Words that arrive during the drain issue as usual
and push the pass end along.

6.3 Result queue
----------------

The result queue has two entries. Each lane keeps two entries of 16 scores
beside its accumulators, written in the order 0, 1, 0, 1 from reset. At edge 9
a pass end copies the accumulators into the next entry. The reduction unit
reads the entries in the same order over a 40-bit bus per lane, two scores per
cycle in hypothesis order, tracks the maximum and sends 8R + 1 beats.

Entries are reserved when a pass end issues. The ingress keeps a count of
credits, which is 2 after reset, and issues the last detection of a pass only
when a credit is free. It takes the credit at that issue. The reduction unit
returns the credit with a registered one-cycle pulse (``entry_release``) when
the last beat of an entry has been read out of the lanes. The occupied entries
and the pass ends in flight together cannot exceed two, so the transfer at edge
9 always finds a free entry. An assertion checks this.

A pass end at the head of the FIFO with no free credit is not issuable. While
the drain counter runs, the ingress issues empty slots so that the pass ends
in flight reach their entries. When the counter is zero and the head is still
waiting for a credit, the ingress raises ``queue_full_flag``. Both credits are
then held by occupied entries, whose readout runs free and returns a credit.

6.4 Reason for the reservation
------------------------------

The first design counted the occupied entries and the pass
ends in the last two stages before the transfer against the queue size.
That count fails in three ways. Back-to-back passes of one detection hang the engine. The stall
holds the counted pass ends short of their transfer, so the count still
reaches two after the occupied entry drains. A threshold of 3 avoids the hang
but lets the third pass end overwrite an occupied entry, since two registers
lie between the count and the hold. At R = 4 the same count also stalls
passes of 33 detections, which the throughput target requires to run without
a stall.

The reservation decides at issue. A pass end that waits in the FIFO holds no
entry, and a pass end in flight always owns one. Neither a hang nor an
overwrite can then arise, and the queue stalls the pipeline only when both
entries hold passes not yet read out.

6.5 Throughput
--------------

With the source never idle and ``m_res_tready`` held at 1, passes of at least
8R + 1 detections run at one detection per cycle, without a stall and with
``s_det_tready`` at 1. The readout of one entry takes 8R + 1 cycles, so a
credit returns before the second following pass end needs it.

7 Registers and parameter hand-over
===================================

Software writes VX, VY, THRESHOLD, BONUS and each lane's COS, SIN, TX and TY
into staging registers in the ``axil_clk`` domain and then writes APPLY.

7.1 APPLY
---------

The APPLY write copies all staging registers into a pending set in the same
``axil_clk`` cycle and toggles ``apply_toggle``. The core keeps
``taken_toggle`` in the ``clk`` domain. APPLY reads back
``apply_toggle != taken_toggle``.

When the first detection of a pass issues, the issue-stage copy of the
parameters loads from the pending set, and ``taken_toggle`` loads
``apply_toggle``. Both take the values from before that edge. Each pass start
reloads the pending set, so a core reset loses no parameters.

An APPLY write and a pass start can fall on the same edge. The pass then takes
the previous pending set, and APPLY keeps reading 1 until the next pass start
takes the new set. Staging writes after APPLY change only the staging
registers and do not reach the pass that APPLY applies to.

A second APPLY write before a pass start has taken the first replaces the
pending set, and the next pass start takes the new values. It also toggles
``apply_toggle`` back, so APPLY reads 0 although a set is pending. Software
must therefore write APPLY only while it reads 0.

7.2 Parameters travelling with the pass
---------------------------------------

Each parameter is read at one stage, as listed below.

============================  ======
Parameter                     Edge
============================  ======
VX, VY                        1
COS, SIN                      2
TX, TY, THRESHOLD             4
BONUS                         7
============================  ======

Each stage keeps a copy of the values that it and later stages read.
The copy loads from the stage before it when the first detection of a pass
enters the stage. A detection therefore meets the parameters of its own pass,
even when passes of one detection follow each other.

7.3 Status and counters
-----------------------

The status bits and counters live in the ``clk`` domain, are reset by
``rst_n`` only, and are read through the synchronous 2:1 crossing. The
counters count passes completed, detections accepted, inliers, map words
written, stall cycles and busy cycles. The stall-cycle counter lets the
testbench measure the forced stall share.

8 Resets
========

Each clock has its own reset, ``rst_n`` for ``clk`` and ``axil_rst_n`` for
``axil_clk``. Both are synchronous and active low, so each flip-flop can be
an ASAP7 scan flop without an asynchronous reset. Each is registered once at
entry (``rst_q``, ``axil_rst_q``) before it fans out. Only control registers
are reset. These are valid bits, pointers, counters, state, flags and
configuration. Datapath registers need no reset, because a valid bit
qualifies each of them.

The minimum lengths are given below. The first edge that samples a reset low
sets the entry register, and the next clears the control registers, so two
edges of the reset's own clock clear the whole domain. The pipeline needs no
more, because its valid bits clear at once.

==============  =========================================  ====================
Reset           Minimum length                             Clears
==============  =========================================  ====================
``rst_n``       2 ``clk`` cycles                           core domain
``axil_rst_n``  2 ``axil_clk`` cycles (4 ``clk`` cycles)   AXI4-Lite domain
==============  =========================================  ====================

Both resets may be longer and may overlap in any way. Both clocks must run
while a reset is low.

A core reset alone clears the FIFOs, the pipeline, the pass state of the
accumulators, the result queue and its credits, the reduction unit and the
result stream, the counters, the core parameter copies and ``taken_toggle``.
``stall_q`` resets to 1. The staging and pending registers keep their values,
so the next pass after the reset uses the last applied set. AXI4-Lite accesses
during a core reset complete normally, and the counters and STATUS read their
reset values. The map memories are not reset and keep their contents.

An AXI4-Lite reset alone clears the staging registers, the pending set,
``apply_toggle`` and the handshake state of the slave. The core runs on, and
passes that start after the reset take the reset values from the pending set.
APPLY may read 1 until the next pass start, because ``taken_toggle`` may be 1.

No port accepts a transfer while the logic behind it is in reset.
``s_det_tready``, ``s_map_tready`` and ``m_res_tvalid`` are 0 from the first
``clk`` edge that samples ``rst_n`` low until the second edge that samples it
high. ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``,
``s_axil_bvalid`` and ``s_axil_rvalid`` are 0 while ``axil_rst_q`` is
asserted.

9 Clocks and modes
==================

The two clocks come from one source and are synchronous at 2:1. Their rising
edges coincide at each second rising edge of ``clk``.

============  ===========  ========  ==========================================
Clock         Period       Rate      Domain
============  ===========  ========  ==========================================
``clk``       694.4 ps     1.44 GHz  everything except the register slave
``axil_clk``  1388.8 ps    720 MHz   AXI4-Lite slave, staging and pending sets
============  ===========  ========  ==========================================

Paths between the two clocks are timed as synchronous, with no synchronizer and
no exception. The next capturing edge of the other clock follows any launching
edge by 694.4 ps, so each crossing path has one ``clk`` period in either
direction. Setup uncertainty is 21 ps and hold uncertainty 8 ps. Timing uses
5% OCV on cells and nets at SS (0.63 V, 100 C) for setup and hold and at FF
for hold. The SRAM, which has a typical view only, takes a 10% derate.

The block has two modes. ``func`` is the functional mode, with ``scan_en`` at
0. ``shift`` is scan shift, in which both clock ports are driven at 100 MHz
(10 ns) in phase and ``scan_en`` is 1. Capture uses the functional clocks.

The port budgets below count from the mean clock arrival at the port
registers. Each port is driven by ``BUFx4_ASAP7_75t_L`` and loaded with 5 fF,
and a budget applies to both directions of its interface.

======================================  ======  ===========  ====================
Ports                                   Mode    Clock        External delay (max)
======================================  ======  ===========  ====================
``s_det_*``                             func    clk          280 ps
``s_map_*``                             func    clk          350 ps
``m_res_*``                             func    clk          350 ps
``s_axil_*``                            func    axil_clk     625 ps
``rst_n``, ``scan_en``, chains 0 to 14  func    clk          350 ps
``axil_rst_n``, chain 15                func    axil_clk     350 ps
every port                              shift   shift clock  4 ns
======================================  ======  ===========  ====================

The minimum external delay is 0 for all ports.

10 Floorplan and clocking
=========================

10.1 Outline
------------

The outline is a rectangle 1.5 times as wide as it is tall, at a starting
utilization of 63%. The core area A is the synthesized cell area with scan
flops, A_cells, plus the macro area, divided by 0.63. The macro area at R = 4
is 16 x 16.72 x 84.0 = 22,472 um2. The core height is H = sqrt(A / 1.5) and
its width W = 1.5 H.

The figures below use the cell area estimated in section 12 (12,000 um2 at
R = 4). They are placeholders, to be fixed at RTL freeze from the measured
area.

================================  =========================================  ==============
Quantity                          Derivation                                 Placeholder
================================  =========================================  ==============
Cell area with scan flops         to be measured at RTL freeze               12,000 um2
Macro area                        16 x 16.72 x 84.0                          22,472 um2
Core area A                       (12,000 + 22,472) / 0.63                   54,717 um2
Core height H                     sqrt(A / 1.5)                              191.0 um
Core width W                      1.5 H                                      286.5 um
Centre channel                    H - 2 x 84.0                               23.0 um
================================  =========================================  ==============

The centre channel must be at least 14 um plus the macro halos on both sides,
so H must reach 182 um plus two halos. It changes by dH = 1 / (2 x 0.63 x 1.5
x H), about 2.8 um per 1,000 um2 of cell area. Without halos the arrangement
needs at least 1.5 x 182^2 x 0.63 - 22,472 = 8,830 um2 of cells at R = 4, and
the halos raise that figure. The arrangement is checked against the measured
area before R is chosen.

10.2 Macro arrangement and channels
-----------------------------------

Data flows from west to east. A front-end strip (FE) on the west edge holds
the ingress, the gate and the register slave. R lane columns follow, and a
reduction strip (BE) lies on the east edge.

The top macro row, banks 2 and 3 of each lane, is flush with the top core
edge. The bottom row, banks 0 and 1, is flush with the bottom core edge. In
each lane column the two macros of a row face each other across a pin channel
of about 25 um. The left macro is mirrored (MY) and the right one placed in
R0, so that the pins of both face the channel. The column select of a bank
pair and its output registers are placed in its pin channel, next to the pins.

The rotators, the address generators, the broadcast and the map bus run east
in the centre channel. The row select, the scorers and the result entries
fill the mouths of the pin channels on either side of it, since the centre
channel alone cannot hold a lane's logic. ``stall_q`` sits at the centre.

The strip widths follow from each unit's placed cell area at about 60% local
density, and the width saved goes to the pin channels. The width of the core
is shared as W = w_FE + w_BE + R (2 x 16.72 + c), with c the pin channel. At
R = 4, with w_BE of about 10 um and c of about 25 um, this leaves about 43 um
for the FE strip. A lane column then offers 58.4 x 191.0 - 4 x 1,404.5 =
5,540 um2 outside its macros before halos. That holds the 3,000 to
3,400 um2 of a lane's placed cells at 54 to 61%. All these widths are to be
fixed at RTL freeze.

Each macro keeps a halo, and channels narrower than 14 um are blocked. The
floorplan script places the macros by query from R and the core size.

10.3 Pins
---------

The port sides follow the data flow, as listed below.

===========  ==========================================================  =====
Side         Ports                                                       Pins
===========  ==========================================================  =====
west         ``s_det_*`` (131), ``s_map_*`` (141)                        272
east         ``m_res_*``                                                 67
south        ``s_axil_*`` (106), ``scan_*`` (33), resets (2)             141
southwest    ``clk``, ``axil_clk``                                       2
===========  ==========================================================  =====

The west edge carries 272 pins over 191 um, or one pin per 0.70 um, which
leaves the edge far from pin-limited. The AXI4-Lite pins are placed on the
south edge next to the register slave in the southwest corner of the FE
strip.

10.4 Clock tree
---------------

The clock enters at the southwest corner, where the radar clock spine of the
SoC ends. ``clk`` runs up the FE strip to the centre channel and then east
along it as a spine on M6 and M7, at double width and spacing. The spine has a
tap for each lane column, the FE and the BE. Below each tap the tree builder
balances the flip-flops and clock gates. All gated nets are listed when the
tree is built, and the clock gates stand at the same depth below each tap.

The SRAM clock pins are taken off before the tree is built and hung on the
register tree after it, because the builder otherwise gives the macros a tree
of their own that arrives early. ``axil_clk`` is balanced to the same
insertion delay as ``clk``.

The limits below apply across all sinks of both clocks, SRAM clock pins
included, and come from balancing with the neighbouring DSP cluster.

=================  =======
Quantity           Limit
=================  =======
Insertion delay    380 ps
Skew               60 ps
=================  =======

The farthest sinks lie about 95 + 287 + 84 = 466 um of route from the entry,
which puts the estimated insertion at 340 to 410 ps, close to the limit. A
trial tree is therefore built on the first placement and measured.

10.5 Power grid
---------------

M8 and M9 carry a power mesh. Straps on M5 to M7 join it to the M1 and M2
rails and, over the macros, to their M4 supply pins. The block is fed over its
M9 pins. Static IR drop is limited to 3% of the supply on each rail (18.9 mV
at 0.63 V). The power figure of each SRAM is 2.5 mW at one read per cycle,
40 mW for 16 macros, which is an estimate on the abstract model. The
standard-cell power comes from the activity of the workload run and is to be
measured.

10.6 Routing layers
-------------------

Signals route on M1 to M7. M8 and M9 carry only power. The macros use M1 to
M4 internally and have their pins on M4.

11 Scan
=======

The design has full scan in 16 chains of ASAP7 scan flops. Chains 0 to 14
hold the ``clk`` flip-flops, balanced in length, and chain 15 holds the
``axil_clk`` flip-flops. The scan flops have only a QN output, so the data
inverts at each flip-flop of a chain. The chains are stitched by location after global
placement, and ``scan_out`` is tied low in the RTL until then. ``scan_en``
gets a buffer tree.

Clock gating uses the kit's integrated clock gate behind ``rmm_clock_gate``,
whose test enable (``SE``) is ``scan_en``, so the gated flip-flops are clocked
during shift. The SRAM enables are low while ``scan_en`` is 1. The chain
lengths are to be measured after stitching.

12 Sizing parameter R
=====================

The first synthesis at R = 4 counts the cells. R is then set, within 2 to 5,
to the value whose placed count comes nearest 85,000 cells among the values
whose floorplan closes, and the floorplan is scaled with it. The sign-off
command fits up to about 110,000 synthesized cells in one level, and R may go
below its range if trial synthesis exceeds that.

The estimate at R = 4 is 11,000 to 13,000 cells per lane, of which about
2,400 are flip-flops, and about 8,000 outside the lanes. That is 55,000 to
60,000 synthesized and 75,000 to 90,000 placed after scan, the clock tree and
repair. The synthesized cell area is expected near 12,000 um2. The macro area
scales with R as 4R x 1,404.5 um2. The table below is filled from the
synthesis runs.

===  ======  ==========  ==================  ==================  ==============
R    Macros  Macro area  Synthesized cells   Cell area           Core outline
===  ======  ==========  ==================  ==================  ==============
2    8       11,236 um2  to be measured      to be measured      to be derived
3    12      16,854 um2  to be measured      to be measured      to be derived
4    16      22,472 um2  to be measured      to be measured      to be derived
5    20      28,090 um2  to be measured      to be measured      to be derived
===  ======  ==========  ==================  ==================  ==============

Two cases constrain the choice. At R = 3 the core comes out about 167 um tall,
below two macro rows of 84 um, and needs another arrangement. At R = 5 the pin
channels narrow to about 20 um.

13 Timing budget
================

A scan flop's clock-to-output (77 to 94 ps for SDFHx1 in LVT at SS), its setup
(about 23 ps), 21 ps of uncertainty and about 30 ps of OCV leave
694.4 - 94 - 23 - 21 - 30 = 526 ps, about 530 ps, of logic and wire in each
``clk`` cycle. The budget per stage is given below.

====  ==========  =====================================================  =========================
Edge  Stage       Content                                                Budget
====  ==========  =====================================================  =========================
0     issue       FIFO read, arbitration, credit check                   530 ps
1     broadcast   buffered wire to every lane, up to about 250 um        530 ps
2     rotate 1    Booth selection, first compressor levels               530 ps
3     rotate 2    compressor tree to carry-save form                     530 ps
4     rotate 3    carry-propagate add, rounding, translation, clamp      530 ps
5     address     cell, window flags, bank addresses, SRAM setup         530 ps
6     memory      SRAM clock-to-output, column select (about 180 ps)     694.4 - 240 - 74 = 380 ps
7     row select  row choice, RCS compare, increments                    530 ps
8     accumulate  16 saturating 20-bit adds                              530 ps
====  ==========  =====================================================  =========================

The memory stage starts from the SRAM's clock-to-output, 240 ps with the 10%
derate of its typical-only view, instead of a flip-flop. After setup,
uncertainty and OCV (74 ps in total) it leaves 380 ps, which holds the column
select and about 200 ps of wire. Both figures rest on the abstract model and
are estimates.

The broadcast and the stall path are wire-dominated. The stall path runs from
``stall_q`` at the centre to each clock gate and SRAM enable, about half the
die on each leg. It must reach each clock gate's enable within one period less
the gate's setup and the difference in clock arrival between ``stall_q`` and
the gate.

The port budgets of section 9 leave the following time inside the block,
after uncertainty and setup or clock-to-output:

* ``s_det_*`` inputs, 694.4 - 280 - 21 - 23 = 370 ps to the first register
* ``s_map_*`` inputs, 694.4 - 350 - 21 - 23 = 300 ps
* ``m_res_*`` outputs, 694.4 - 350 - 21 - 94 = 229 ps from the output register
* ``s_axil_*``, 1388.8 - 625 - 21 - 23 = 720 ps in and 649 ps out

LVT is the base threshold. SLVT is used only on critical paths, within 35% of
the cells.

14 Verification and sign-off
============================

The reference model is a SystemVerilog package (``rmm_model_pkg``) that the
testbench calls. The self-checking top-level testbench is written from this
specification and the Interface specification, and compares each result beat
with the model. Its runs are listed below.

==================  ==================================================================
Run                 Content
==================  ==================================================================
``test=workload``   sustained passes, source never idle, results always ready, prints
                    ``FIGURE throughput_pct`` and gives the activity for power
``test=stall``      the stall forced on at random for at least 30% of cycles, stalls
                    right after reads, prints ``FIGURE stall_pct``
``test=reset``      each reset alone and both together in mid-traffic, at minimum
                    length, in each cycle of a transfer, and an access in the first
                    cycle after each reset
``test=tiles``      a tile right after a pass and a pass right after a tile, a map
                    word arriving mid-pass
``test=edges``      source pausing mid-pass, a detection in the first stalled cycle,
                    a pass whose results leave with no further traffic
``test=queue``      back-to-back one-detection passes against a stopped result stream
``test=apply``      a new parameter set before every pass, APPLY during idle with
                    staging writes after it, APPLY meeting a pass start
==================  ==================================================================

``throughput_pct`` is 100 times the detections accepted over the cycles from
the first acceptance to the last, with the map loaded first. ``stall_pct`` is
taken from the STALL_CYCLES counter over the traffic window of the run. The
specification's goals are at least 100% and at least 30%.

The project's checks below cover what the sign-off command does not measure.

* ``tests/xmodel`` runs the stall workload with a macro model that drives X
  after a disabled cycle. It must fail, which shows the dependence on the
  memory contract.
* ``tests/latency`` measures the latency from the FIFO entry to the
  accumulator update in each lane.
* A scan shift simulation passes a pattern through each chain.
* A short four-state simulation shows that no control output is unknown after
  reset.
* The floorplan check script holds the placed design to the outline,
  utilization, keep-outs, pin sides, macro orientation, chains and routing
  layers, and reports the density of each floorplan region.
* The clock-tree report script measures insertion delay and skew over every
  sink of both clocks, on the trial tree and on the final layout.

The block is flat, with no partitions, so there is no hierarchy to time flat.
Sign-off runs on the level ``rmm`` in the modes ``func`` and ``shift``, with
extracted parasitics at SS and FF. No measured figure exists yet. The results
are to be measured and recorded with the run that made them.
