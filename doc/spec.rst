==========================================
Radar map-matching engine: specification
==========================================

1 Overview and function
=======================

The radar map-matching engine (module ``rmm``) scores radar detections against
a stored occupancy map for R candidate poses at once. It is a flat ASAP7 block.
The datapath runs on ``clk`` at 1.44 GHz and the register slave on ``axil_clk``
at 720 MHz. The lane count R is the parameter ``LANES``, which the requirements
allow from 2 to 5. It is set to 5 by the floorplan rule of section 12, so the
block holds 20 SRAM macros and scores 80 hypotheses.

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

On the layout of release 1.4's ECO (section 20) the gate also drops every
detection of RCS class 15, which the SoC's radar DSP marks as a multipath
ghost::

    inlier = rcs != 15 and |doppler - pred| <= THRESHOLD

Such a detection is dropped exactly as one outside the threshold. It is
counted in DETECTIONS and not in INLIERS, and no lane scores it. The base
layouts and every release before 1.4 score class 15 like any other class.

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
same stages and the broadcast reaches all lanes at edge 1. The latency from
the issue register to the accumulator update is therefore 8 cycles. A
detection issues at the first edge after its acceptance at which ``stall_q``
was 0 in the cycle before and no word waits ahead of it. A detection accepted
at edge a thus issues at edge a + 2 after an idle time and at the steady
occupancy of a never-idle source, and at edge a + 1 when it reaches an empty
FIFO while the pipeline advances, as in a drain or after a gap in the stream.
It updates the accumulators 8 edges after its issue, at most at edge a + 10.
The limit is 11 cycles. Cycles in which the stall holds the pipeline are not
counted. ``tests/latency`` measures 10 cycles in each of the five lanes with a
never-idle source.

One stage of the limit was kept in reserve for a second broadcast register.
Placed and routed timing did not need it (runs/02_first_route.rst), so it is
not built. A stage added ahead of the SRAMs would go into the map path as
well, to keep reads and writes at the same depth.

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
macros, one per bank, which gives 4R macros (20 at R = 5). A macro has 256
words of 128 bits, measures 16.72 x 84.0 um and has its pins (``clk``,
``ce_in``, ``we_in``, ``addr_in``, ``wd_in``, ``rd_out``) on one long edge on
M4. A word is one patch.

A 4 x 4 window covers at most 2 x 2 patches. Two neighbouring patches differ
in the parity of px or of py, so the patches of a window always lie in four
different banks, and each detection needs at most one read per bank. A bank
is enabled only when the window touches one of its patches inside the map. A
map word is written to its bank in all lanes at once, so the replicas stay
identical.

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
registers. ``stall_q`` resets to 1. The empty flag is computed from the state
after the edge of the FIFO that may issue next (the detection FIFO during a
pass, the map FIFO during a tile, either between them), including a word
accepted at that edge, so a detection that arrives after an idle time clears
the flag at the edge that accepts it. A condition seen in one cycle therefore
sets its flag at the end of that cycle and the stall at the end of the next,
and the stall holds the pipeline in the cycle after that.

The registers held while ``stall_q`` is 1 are listed below.

* the issue register
* the gate and lane pipeline registers from edge 1 to edge 8, with their valid,
  first and last bits, and the result entries written at edge 9
* the stage copies of the parameters
* the map delay registers
* the SRAM enables, ``ce_in = request & !stall_q & !scan_en``

The logic around the pipeline runs free, because holding it could keep the
stall from ever falling. This covers the FIFO write side and both ``tready``
outputs, the two flags and ``stall_q`` itself, the result readout and the
result stream, the AXI4-Lite slave and the counters.

``stall_q`` is placed at the centre of the core before global placement and
kept there, so that each leg of its path is about half the die. It drives the enables of the clock gates of the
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
the last score beat of an entry has been read out of the lanes and loaded
into the result stream register. The credit is free from the edge that ends
the pulse. ``queue_full_flag`` loads at each edge from the head of the FIFO
before the edge and from the credits and the drain counter after it, so it
falls at that same edge, and a pass end that waited issues two edges later.
The occupied entries and the pass ends in flight together cannot exceed two,
so the transfer at edge 9 always finds a free entry. An assertion checks this.

A pass end at the head of the FIFO with no free credit is not issuable, and
the ingress holds it. While the drain counter runs, the ingress issues empty
slots and the pipeline advances, so that the pass ends in flight reach their
entries. ``queue_full_flag`` is raised only when the head waits for a credit
and the drain counter is zero. No pass end is then in flight, both credits are
held by occupied entries, and their readout runs free and returns a credit.

6.4 Reason for the reservation
------------------------------

The first design counted the occupied entries and the pass ends in the last
two stages before the transfer against the queue size. That count fails in
three ways. Back-to-back passes of one detection hang the engine. The stall
holds the counted pass ends short of their transfer, so the count still
reaches two after the occupied entry drains. A threshold of 3 avoids the hang
but lets the third pass end overwrite an occupied entry, since two registers
lie between the count and the hold. The same count also stalls passes of
8R + 1 detections, which the throughput target requires to run without a
stall.

The reservation decides at issue. A pass end that waits in the FIFO holds no
entry, and a pass end in flight always owns one. Neither a hang nor an
overwrite can then arise, and the queue stalls the pipeline only when both
entries hold passes not yet read out. The first draft of the reservation
raised the full flag as soon as the head waited for a credit. The stall then
held the pass ends in flight before their transfer, so no entry was written,
none was read out and no credit returned. Raising the flag only after the
drain removes that deadlock.

6.5 Throughput
--------------

With the source never idle and ``m_res_tready`` held at 1, passes of at least
8R + 1 detections run at one detection per cycle, without a stall and with
``s_det_tready`` at 1. The readout of one entry takes 8R + 1 cycles (41 at
R = 5), so a credit returns before the second following pass end needs it.
After a beat that waited for ``m_res_tready``, the next beat can follow up to
two cycles late, so a sink that is ready on every other cycle takes one beat
in four cycles.

7 Registers and parameter hand-over
===================================

Software writes VX, VY, THRESHOLD, BONUS and each lane's COS, SIN, TX and TY
into staging registers in the ``axil_clk`` domain and then writes APPLY.

7.1 APPLY
---------

The APPLY write copies all staging registers into a pending set at the
``axil_clk`` edge that accepts the write. APPLY reads back the pending flag
``apply_pending``, which lives in the ``clk`` domain and tells whether the
set of the latest APPLY write still waits for a pass.

When the first detection of a pass issues, the issue-stage copy of the
parameters loads from the pending set, with the values from before that edge.
Each pass start reloads the pending set, so a core reset loses no parameters.

The flag is set at the first ``clk`` edge after the edge E that accepts the
APPLY write. A pass start clears it when it takes the set of that write,
which is the case for a pass start at E + 1 or later. At E + 1 the set and
the clear meet, and the clear wins, because that pass start already takes
the new set. A pass start at E, or earlier, takes the previous pending set
and leaves the flag set, so APPLY keeps reading 1 until the next pass start
takes the new set. APPLY thus reads 1 from the write's response until a pass
start has taken the latest set. Staging writes after APPLY change only the
staging registers and do not reach the pass that APPLY applies to.

A second APPLY write before a pass start has taken the first replaces the
pending set. APPLY keeps reading 1, and the next pass start takes the values
of the second write, so the set of the first write reaches no pass.

An AXI4-Lite reset clears the flag, and the pending set returns to its reset
values, which the next pass start takes while APPLY reads 0. An APPLY write
whose handshake falls on the first edge of that reset loads nothing
(section 8). A core reset leaves the flag and the pending set unchanged, and
no pass start takes a set while ``rst_q`` is asserted. After a core reset
APPLY therefore reads 1 only while a set is pending, and the first pass after
the reset takes that set.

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
``rst_n`` only, and are read through the synchronous 2:1 crossing. They read 0
while ``rst_q`` is asserted. The
counters count passes completed, detections accepted, inliers, map words
written, stall cycles and busy cycles. The stall-cycle counter lets the
testbench measure the forced stall share.

7.4 Identification
------------------

The read-only ID register holds 0x524D ("RM") in bits 31:16, the metal
revision REV in bits 7:4 and R in bits 3:0. REV is 0 on every base layout as
released (``rmm``, ``rmm_eco``, ``rmm_1600``, ``rmm_compact`` and
``rmm_compact_1600``) and 1 on the layouts of the metal-only ECOs of
release 1.4 (``rmm_compact_eco``) and release 1.6
(``rmm_compact_1600_eco``). ID therefore reads 0x524D_0005 on the base
layouts and 0x524D_0015 after either ECO. Software
tells from REV whether detections of RCS class 15 are dropped at the gate
(section 1.2).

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
result stream, the counters and the core parameter copies. ``stall_q`` resets
to 1. The staging and pending registers and the APPLY pending flag keep their
values, so the next pass after the reset uses the last applied set. AXI4-Lite
accesses during a core reset complete normally. The counters and STATUS read 0
while ``rst_q`` is asserted, and STATUS reads 0x0000_0004 after the reset
until traffic starts, because ``stall_q`` is 1. The map memories are not reset
and keep their contents.

An AXI4-Lite reset alone clears the staging registers, the pending set, the
APPLY pending flag and the handshake state of the slave. The core runs on,
and passes that start after the reset take the reset values from the pending
set. APPLY reads 0 after the reset.

No port accepts a transfer while the logic behind it is in reset. The ready
and valid registers of each port take the reset port itself into their next
state, besides the entry register, so they clear at the first edge that
samples the reset low and rise no earlier than one cycle after the entry
register releases. ``s_det_tready``, ``s_map_tready`` and ``m_res_tvalid``
are 0 from the first ``clk`` edge that samples ``rst_n`` low until the second
edge that samples it high. ``s_axil_awready``, ``s_axil_wready``,
``s_axil_arready``, ``s_axil_bvalid`` and ``s_axil_rvalid`` are 0 from the
first ``axil_clk`` edge that samples ``axil_rst_n`` low until the second edge
that samples it high.

A handshake can still take place at that first edge, because the ready was
set in the cycle before. The slave's write handshake therefore also takes
``axil_rst_n`` itself, so a write at that edge changes no staging register,
loads no pending set and sets no pending flag, and it gets no response. A
pass that starts before the reset values load, up to the next ``axil_clk``
edge, takes the pending set as it stood before the reset. Release 1.0 let
such a write take effect (design review item RF-6).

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
flops, A_cells, plus the macro area, divided by 0.63. The core height is
H = sqrt(A / 1.5), snapped to 2.16 um (eight rows), and the width W = 1.5 H,
snapped to 0.432 um. The die adds 3.24 um on the west and east sides and
2.16 um on the south and north sides, which keeps it at 1.5:1.

The table below gives the outline derived from the frozen RTL at R = 5, with
the cell area of the synthesized netlist of runs/01_sizing.rst and every flop
counted at the area of its scan twin. The floorplan script writes these
figures into its report.

================================  =========================================  ==============
Quantity                          Derivation                                 Value
================================  =========================================  ==============
Cell area with scan flops         synthesized netlist, 15,112 flops          10,438.4 um2
Macro area                        20 x 16.72 x 84.0                          28,089.6 um2
Core area A                       (10,438.4 + 28,089.6) / 0.63               61,156 um2
Core height H                     sqrt(A / 1.5), snapped                     200.880 um
Core width W                      1.5 H, snapped                             301.536 um
Die                               W + 6.48 by H + 4.32                       308.016 x 205.200 um
Die area                                                                     63,205 um2
Utilization                       (cells + macros) / (W x H)                 63.61 %
Centre channel                    H - 2 x 84.0                               32.880 um
================================  =========================================  ==============

The outline is fixed from RTL freeze on, so the floorplan script takes the
die above as given rather than deriving it again, and the floorplan check
fails when the die or the core differ from it. A later RTL change moves only
the utilization. The netlist with the APPLY pending flag (section 7.1) has
10,444.5 um2 of cells with scan flops, which fills 63.62 % of the frozen core
(runs/04_closure.rst).

The centre channel must hold at least 14 um of rows between the halos of
2.16 um on either side, which needs 18.3 um. At R = 4 the measured cell area
gives a core 181 um tall and a centre channel of 13.4 um, so the arrangement
fails there (runs/01_sizing.rst). At R = 5 it leaves 28.6 um of rows.

10.2 Macro arrangement and channels
-----------------------------------

Data flows from west to east. A front strip on the west edge holds the
ingress, the gate and the register slave. The five lane columns follow. A
strip is sized from its units' cell area at 60% density plus one halo, and is
left out when its units need less than 7 um of width. The reduction unit needs
about 175 um2, so it has no strip of its own and is placed at the east end of
the centre channel, and its width goes to the lanes. The front units need
1,726 um2, which gives a strip of 16.8 um. The lane columns take equal widths
on the 0.432 um grid, and the front strip takes the remainder.

The table below gives the widths of the built floorplan.

=================  ==========  =================================================
Region             Width       Content
=================  ==========  =================================================
Front strip        18.576 um   ingress, gate, register slave
Lane column        56.592 um   four macros of one lane, its pin channel
Pin channel        23.152 um   column select of each bank pair, lane logic
Centre channel     32.880 um   rotators, address generators, broadcast, map bus,
                               the reduction unit at its east end
Back strip         none
Macro halo         2.16 um     on every side of each macro
=================  ==========  =================================================

The bottom row, banks 0 and 1 of each lane, is flush with the bottom core
edge. The top row, banks 2 and 3, stands 0.024 um (half an M4 pitch) below
the top core edge, because a flipped macro puts its pins that far off the M4
tracks. In each lane column the two macros of a row face each other across the
pin channel. The macro pins lie on the macro's west edge, and the address,
enable and clock pins at its top end. The top row is therefore flipped upside
down, so that these pins face the centre channel, where the addresses and the
stall arrive. The orientations are listed below.

====  ======  =====  ===========
Bank  Row     Side   Orientation
====  ======  =====  ===========
0     bottom  left   MY
1     bottom  right  R0
2     top     left   R180
3     top     right  MX
====  ======  =====  ===========

Any gap between a macro and a neighbour or the core edge that leaves less than
14 um of rows between halos is blocked. The built floorplan has no such gap.
``stall_q`` is fixed at the centre of the core. The floorplan script finds the
macros by query and derives every figure above from the netlist, so it
stops with an error when a channel would be too narrow.

10.3 Pins
---------

The port sides follow the data flow, as listed below. The west and east pins
are on M4 and the south pins on M5.

===========  ==========================================================  =====
Side         Ports                                                       Pins
===========  ==========================================================  =====
west         ``s_det_*`` (131), ``s_map_*`` (141)                        272
east         ``m_res_*``                                                 67
south        ``s_axil_*`` (106), resets (2), ``scan_*`` (33)             141
southwest    ``clk``, ``axil_clk``                                       2
===========  ==========================================================  =====

The west edge carries 272 pins over 200.9 um, or one pin per 0.74 um, so it is
not pin-limited. The AXI4-Lite and reset pins take the south edge from the
front strip to the right-hand macro of lane 0, next to the register slave.
The scan pins take the rest of the south edge. Both clocks enter on M5 at the
south edge, 1 and 2 um inside the west core edge.

10.4 Clock tree
---------------

The clocks enter at the southwest corner, where the radar clock spine of the
SoC ends. The tree is built in the steps below.

1. The SRAM clock pins are taken off the clock net, because the tree builder
   otherwise gives the macros a tree of their own that arrives early.
2. Each clock gate is copied once for every group of at most 24 registers
   within 20 um, and each copy is placed at the middle of its group. The copies
   then stand at leaf level, so a gate's clock arrives with its registers' and
   its enable keeps the whole cycle. The gates are locked while the tree is
   built, because the builder otherwise moves them away from their registers.
3. The tree builder balances the registers and gate copies of each clock, with
   a BUFx12f root buffer, BUFx4 to BUFx12f in the tree, sink clusters of at
   most 30 um, tree buffers at most 60 um apart and a target slew of 35 ps at
   SS. Clock nets route on M4 to M7.
4. Each SRAM clock pin gets a BUFx8 of its own beside the macro, fed from the
   net that feeds the nearest leaf buffer of the same clock, since a macro's
   clock pin loads as much as about forty register pins. A macro that still
   arrives more than 15 ps after the registers' mean is fed one level further
   up.
5. ``axil_clk``, with few registers, comes out early. BUFx4 delay buffers are
   added at its root until its mean latency is within 7.5 ps of that of
   ``clk``.

The buffer spacing was bound after the first tree, on which single wires ran
100 um to a gate and the clock slew reached 80 ps at SS. On the first tree each
gate also stood near the root, and the enable paths from the stall failed by
up to 277 ps (runs/02_first_route.rst). The final layout has 1,068 gate copies.

The insertion and skew limits apply across all sinks of both clocks, SRAM
clock pins included, and come from balancing with the neighbouring DSP
cluster. The requirements and the constraints set no clock slew limit. The
slew is held to 60 ps at every pin of the tree, the bar that the sign-off
command's clock check sets for clock pins at TT on this kit, and the tree is
built to its 35 ps target at SS so that it meets 60 ps at every corner. The
clock report script measures the slew at every tree pin at SS, TT and FF.
The shift mode runs on the same clock ports and the same tree, at a longer
period that changes no slew, so its figures are those of the functional
mode. The table below gives the limits and the figures that the clock report
script measured over all 15,132 sinks of the extracted final layout
(runs/02_first_route.rst).

======  ==============  =========  ===============
Corner  Insertion (ps)  Skew (ps)  Worst slew (ps)
======  ==============  =========  ===============
Limit   380             60         60
SS      328.6           34.6       55.4
TT      244.9           25.1       43.2
FF      197.8           20.5       38.0
======  ==============  =========  ===============

10.5 Power grid
---------------

M8 and M9 carry a power mesh, and the block is fed over its M9 pins. Straps on
M5 to M7 join it to the M1 and M2 rails and, over the macros, to their M4
supply pins, which the M5 straps cross. The straps are listed below.

=====  ==========  ============  ==========  ===========
Layer  Width (um)  Spacing (um)  Pitch (um)  Offset (um)
=====  ==========  ============  ==========  ===========
M1/M2  0.018       rails         0.54        rows
M5     0.120       0.072         5.40        0.300
M6     0.288       0.096         5.40        0.513
M7     0.544       0.128         10.80       1.200
M8     1.600       1.600         21.60       3.000
M9     1.600       1.600         21.60       3.000
=====  ==========  ============  ==========  ===========

The via arrays from M6 up use cut pitches of 0.078 um (M6 to M8) and
0.114 um (M8 to M9), because the default arrays break the cut spacing rules.
Static IR drop is limited to 3% of the supply on each rail (18.9 mV at
0.63 V). The power figure of each SRAM is 2.5 mW at one read per cycle, 50 mW
for the 20 macros, which is an estimate on the abstract model. The
standard-cell power comes from the activity of the workload run. The sign-off
of run 04 gave 178.4 mW in all, 130.9 mW of it for the 20 macros, and a
static drop of 1.09 % on VDD and 1.26 % on VSS (section 16). The integration
notes give the split.

10.6 Routing layers
-------------------

Signals route on M2 to M7, and M1 is left to the cells. M8 and M9 carry only
power. The macros use M1 to M4 internally and have their pins on M4.

11 Scan
=======

The design has full scan in 16 chains of ASAP7 scan flops. Every flop of the
synthesized netlist is swapped for its scan twin before placement. The chains
are stitched by location after global placement, in vertical stripes 4 um
wide, up one stripe and down the next. Chains 0 to 14 hold the ``clk``
flip-flops and chain 15 the ``axil_clk`` flip-flops, as listed below for the
layout of runs/02_first_route.rst.

========  ============  =====================
Chains    Clock         Flip-flops per chain
========  ============  =====================
0 to 11   ``clk``       955
12 to 14  ``clk``       954
15        ``axil_clk``  790
========  ============  =====================

The scan flops have only a QN output, so the data inverts at each flip-flop of
a chain. ``scan_out`` is tied low in the RTL, and only the final netlist holds
the chains. ``scan_en`` gets a buffer tree.

Clock gating uses the kit's integrated clock gate behind ``rmm_clock_gate``,
whose test enable (``SE``) is ``scan_en``, so the gated flip-flops are clocked
during shift. The SRAM enables are low while ``scan_en`` is 1.
``tests/scan/run.sh`` shifts a pattern through each chain of the final netlist.

12 Sizing parameter R
=====================

The first synthesis was made at R = 4 and R = 5 (runs/01_sizing.rst). R is
set, within 2 to 5, to the value whose placed count comes nearest 85,000 cells
among the values whose floorplan closes. The sign-off command fits up to about
110,000 synthesized cells in one level, which both values stay well below. The
table below gives the measured figures and the outline of each value.

===  ======  ==========  ==================  ==========  =============================
R    Macros  Macro area  Synthesized cells   Cell area   Outline at 63%
===  ======  ==========  ==================  ==========  =============================
2    8       11,236 um2  not synthesized                 core below two macro rows
3    12      16,854 um2  not synthesized                 core below two macro rows
4    16      22,472 um2  48,444              8,615 um2   centre channel 13.4 um, fails
5    20      28,090 um2  58,670              10,438 um2  centre channel 32.9 um, closes
===  ======  ==========  ==================  ==========  =============================

A lane came out at about 9,700 cells, of which 2,312 are flip-flops, against
an earlier estimate of 11,000 to 13,000, so the cell area at R = 4 is about
70% of the 12,000 um2 first assumed. Extrapolated from the measured area per
lane (about 1,820 um2), R = 3 gives a core about 158 um tall and R = 2 about
131 um, both lower than the 168 um of two macro rows. R is therefore set to
5, with 20 macros. The placed count at R = 5 is 63,684 cells before the clock tree and
repair, and 70,295 in the final layout.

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
1     broadcast   buffered wire to every lane, up to about 270 um        530 ps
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

Synthesis maps to LVT and uses SLVT only on critical paths. The layout steps
may also size cells to RVT. SLVT is limited to 35% of the cells.

The table below gives the slack of the extracted final layout
(runs/02_first_route.rst), with 5% OCV and the port budgets above.

=========================  ===========
Check                      Slack (ps)
=========================  ===========
SS setup                   +24.8
SS hold                    +22.3
FF setup                   +153.8
FF hold                    +6.5
=========================  ===========

The stall and broadcast paths meet setup with at least 114 ps to spare and
carry no exception. Of the 70,295 cells, 8.5% are SLVT, 16.6% LVT and 74.9%
RVT.

14 Verification and sign-off
============================

The reference model is a SystemVerilog package (``rmm_model_pkg``) that the
testbench calls. The self-checking top-level testbench is written from this
specification and the Interface specification, and compares each result beat
with the model. Its runs are listed below, by the plusarg that selects them.

====================  ====================================================================
Run                   Content
====================  ====================================================================
``test=workload``     sustained passes, source never idle, results always ready, prints
                      ``FIGURE throughput_pct`` and gives the activity for power
``test=stall``        the stall forced on at random for at least 30% of cycles, stalls
                      right after reads, prints ``FIGURE stall_pct``
``test=apply``        APPLY during idle with staging writes after it, two APPLY writes
                      before a pass start with APPLY polled across it, APPLY accepted 1
                      to 4 edges after a pass's first detection enters the FIFO, so
                      one edge before, at and one edge after the pass start, byte
                      enables of the APPLY write
``test=params``       a new parameter set before every pass, with back-to-back and
                      one-detection passes
``test=tiles``        a tile right after a pass and a pass right after a tile, both
                      streams waiting at a boundary, a map word arriving mid-pass
``test=edges``        window edges, rounding, saturation, gate thresholds, ties,
                      one-detection passes under back-pressure, score saturation
``test=queue``        back-to-back one-detection passes against a stopped result stream,
                      a pass end beside a tile end, full rate at 8R + 1 detections
``test=pause``        source pausing mid-pass and mid-tile, status while waiting, a last
                      pass with no traffic after it
``test=random``       random mixed traffic with back-pressure
``test=reset_core``   core resets alone in mid-traffic at minimum length, starting and
                      ending at both ``clk`` phases against ``axil_clk``, around APPLY,
                      with an APPLY set pending, after a taken APPLY with an odd and an
                      even number of APPLY writes, acting first at a pass start with a
                      set pending, with a pass end in the issue register, and an access
                      in the first cycle after the reset
``test=reset_axil``   AXI4-Lite resets alone in mid-traffic and around APPLY, with APPLY
                      taken before the reset and after it. From release 1.1 also an
                      APPLY write at the first edge that samples ``axil_rst_n`` low,
                      with a pass start one and two ``clk`` edges later, and an APPLY
                      write one ``axil_clk`` edge before the reset, with a pass start
                      from the edge before the reset to two edges after it
``test=reset_both``   both resets at minimum length on schedules that assert and release
                      them in either order
====================  ====================================================================

``throughput_pct`` is 100 times the detections accepted over the cycles from
the first acceptance to the last, with the map loaded first. ``stall_pct`` is
taken from the STALL_CYCLES counter over the traffic window of the run. The
goals are at least 100% and at least 30%. The RTL also carries assertions
that no result entry is written while occupied, that no macro sees a read and
a write in one cycle and that the credit count stays within 0 to 2. The
simulator checks them in every run.

The project's checks below cover what the sign-off command does not measure.

================================  ============================================================
Check                             Content
================================  ============================================================
``tests/xmodel``                  the stall run with a macro model that drives X after a
                                  disabled cycle, which must fail and so shows the dependence
                                  on the memory contract
``tests/latency``                 latency from the FIFO entry to the accumulator update in
                                  each lane, 10 cycles in all five
``tests/xstate``                  a short four-state simulation from an unknown state in which
                                  no control output is unknown after both resets, with the RTL
                                  assertions on from the first edge that samples the core
                                  reset, and which fails on any message of the simulator
``tests/scan/run.sh``             a pattern shifted through each of the 16 chains of the
                                  final netlist
``scripts/check_floorplan.tcl``   outline, utilization, keep-outs, pin sides, macro
                                  orientation, supply pins, routing layers, taps and chains
                                  of the placed design
``scripts/region_density.tcl``    cell density of each floorplan region
``scripts/clock_report.tcl``      insertion delay, skew and slew over every sink of both
                                  clocks at each corner
================================  ============================================================

The block is flat, with no partitions, so there is no hierarchy to time flat.
Sign-off runs on the level ``rmm`` in the modes ``func`` and ``shift``, with
extracted parasitics at SS and FF. The release of section 16 is signed off.

15 RTL freeze
=============

The RTL is frozen at commit a9a6610, which sets the lane count to five. The
freeze figures are listed below, and the outline of section 10.1 is fixed by
them.

================================  ==========================
Figure                            Value at freeze
================================  ==========================
Lanes                             5 (20 macros)
Synthesized cells                 58,670
Cell area with scan flops         10,438.4 um2
Macro area                        28,089.6 um2
Core                              301.536 x 200.880 um
Die                               308.016 x 205.200 um
Die area                          63,205 um2
Utilization                       63.61 %
================================  ==========================

A later change to the RTL needs a reason from a report, a review or a failing
test, which is recorded with the change. One change was made before release
1.0. Commit b8ef454 replaces the APPLY toggle comparison by the pending
flag of section 7.1, because the toggles misread APPLY after two writes and
after a core reset (design review item RF-1). It adds 16 cells and keeps the
outline. After release 1.0 the RTL in ``rtl/`` stays as released, and a
change is made as an ECO on the released layout (section 17).

16 Release 1.0
==============

Release 1.0 is the design of commit bb71d7b. Later commits change its
documents and run records and add the ECO of release 1.1, which leaves the
RTL, bench, constraints and flow of release 1.0 as they are, so that
``make`` still rebuilds its database. A clean clone of bb71d7b, built by
``make signoff SIGNOFF_FLAGS=--record``, gave SIGNOFF PASS with 28 checks
passed and 6 with nothing to judge, and every own check passed in the same
run (runs/04_closure.rst). The figures of that run are listed below.

==================================  ==========================
Figure                              Release 1.0
==================================  ==========================
Setup slack, ``func``, SS           +24.5 ps
Hold slack, ``func``, SS and FF     +22.9 ps, +8.5 ps
Setup slack, ``shift``, SS          +5,398 ps
Insertion delay, skew at SS         322.3 ps, 37.9 ps
SLVT share of cells                 10.2 %
Static IR drop, VDD and VSS         1.09 %, 1.26 %
Power on the workload, TT           178.4 mW
Synthesized cells                   58,666
Placed cells                        72,639
Die                                 308.016 x 205.200 um
Utilization of the frozen core      63.62 %
==================================  ==========================

The power, the drop and every path through an SRAM rest on the kit's
typical-only abstract SRAM model and are estimates.

17 Release 1.1
==============

Release 1.1 is release 1.0 with the write strobe of section 8, made as an
ECO on the released routed database (design review item RF-6). The RTL and
bench changes stand as patches in ``eco/``, which make applies to a copy in
``build/rmm_eco/src``. The patched RTL is synthesized, and its changed
registers' input cones are copied into the released final netlist by
``scripts/eco_cones.py``. The ECO stage ``flow/eco_apply.tcl`` brings the
released database to that netlist with the released cells locked, places
the new cells, routes only the nets whose pins changed and would repair hold
if a corner missed. Its sign-off configuration ``signoff/rmm_eco.toml``
(name ``rmm_eco``) uses the same locked limits, the patched bench and the
resynthesized netlist, and holds the ports, pins, pin order, outline,
placement and clock tree to the released layout. The targets below are
derived from the change's size in runs/05_eco.rst.

================================  ==========  ==========
Figure                            Target      Release 1.1
================================  ==========  ==========
Cells added                       1           1
Cells removed, moved or resized   0           0
Nets routed again                 6           6
================================  ==========  ==========

A clean clone of commit 304e407, built by ``make signoff
SIGNOFF_FLAGS=--release``, rebuilt release 1.0 and the ECO and gave SIGNOFF
PASS for ``rmm`` and ``rmm_eco`` under the release bars (runs/05_eco.rst).
The ECO moved the setup slack at SS by 0.01 ps, to +24.47 ps, left hold,
the clock tree, the drop and the power of section 16 as they were, and adds
one cell to the 72,639 placed cells of release 1.0.

18 Speed grade at 1.6 GHz
=========================

The 1.6 GHz grade is the block of release 1.1 for the SoC's faster grade,
whose radar clock spine runs at 40 times the 40 MS/s ADC clock. It keeps
the function of release 1.1 cycle for cycle, R = 5 with its 20 macros, the
outline and every pin of release 1.0, and every limit of the 1.44 GHz
block but the clocks. Its locked limits are
``signoff/rmm_1600.limits.toml`` and its sign-off configuration is
``signoff/rmm_1600.toml`` (name ``rmm_1600``), which reads the release 1.1
RTL and bench as its design.

18.1 Clocks and ports
---------------------

The table below gives the clocks of the grade. ``clk`` and ``axil_clk``
stay synchronous at 2:1, and scan shift stays at 100 MHz on both clock
ports. Uncertainty (21 ps setup, 8 ps hold), the 5% OCV derates and the
port budgets in picoseconds are those of section 13, so the AXI4-Lite
budget of 625 ps is now half the ``axil_clk`` period.

==========  ===========  ===========  =========
Clock       Period       Frequency    Mode
==========  ===========  ===========  =========
clk         625.0 ps     1.6 GHz      func
axil_clk    1250.0 ps    800 MHz      func
both        10 ns        100 MHz      shift
==========  ===========  ===========  =========

The grade's constraints, ``constraints/rmm_1600/``, are the release's with
only the two periods changed.

18.2 Implementation
-------------------

The grade builds in a tree of its own, ``build/rmm_1600``, with the
release's make files and scripts and with these differences, each derived
from a report (runs/06_derivation.rst and runs/07_grade_closure.rst).

1. The RTL patch ``rmm_1600/rtl.patch`` forms every next state and clock
   gate enable of the reduction unit that depends on ``m_res_tready`` for
   both values of the ready and selects with the ready last (design review
   items SG-2 and GR-1). No register or cycle changes.
2. Every signal pin takes the layer, shape and place of release 1.0's
   layout.
3. Behind the clock tree, leaf nets near the slew limit are split, the
   clock gates whose enable an input of the streams reaches take the SLVT
   master, and those whose registers stay near the mean get a clock buffer
   of their own. The flip-flops at the ends of the stream inputs take the
   LVT master (SG-3), and the port buffers are kept from later changes.
4. Hold is repaired to 5 ps of margin, and the ECO stage repairs setup
   before hold on the extracted routed layout.

18.3 Figures
------------

The figures of the grade's sign-off are those of run 09 (runs/09_release_1_2.rst):
the sign-off gave +3.97 ps of setup at SS and +4.19 ps of hold at FF,
198.9 mW on the workload at TT (145.0 mW of it in the SRAM
macros) and 1.26% of static drop on the worst rail. The clock tree's
insertion delay is 327.6 ps and its skew 43.7 ps over every sink at SS, and
the clock slew at most 53.3 ps at SS, 41.0 ps at TT and 35.9 ps at FF. 7.8%
of the cells are SLVT; of the 15,113 flip-flops 353 are SLVT, 2,299 LVT and
12,461 RVT. The design review items SG-1 to SG-4 and GR-1 give the cover of
each finding of the plan. The power, the drop and every path through an
SRAM rest on the kit's typical-only abstract SRAM model and are estimates.

19 Compact outline at 1.44 GHz
==============================

The compact derivative is the block of release 1.1 for the SoC's next
revision, which gives the engine a die of at most 56,000 um2 at 1.5:1. It
keeps the function of release 1.1 cycle for cycle, R = 5 with its 20
macros, the clocks, constraints and port budgets of section 13, every limit
of the 1.44 GHz block but the die area, the pin sides, the pin layer of
each side and the order of the pins on each side. Its locked limits are
``signoff/rmm_compact.limits.toml`` and its sign-off configuration is
``signoff/rmm_compact.toml`` (name ``rmm_compact``), which reads the
release 1.1 RTL and bench as its design. Release 1.4 changes the function
of this derivative in metal only (section 20), and its base layout keeps
the function of release 1.1.

19.1 Outline
------------

With the die margins of section 10.1 and rows on 2.16 um, the tallest core
whose die stays within the goal at 1.5:1 is 187.92 um tall. The table below
gives the outline (runs/10_compact_derivation.rst).

================================  ============================  ======================
Quantity                          Derivation                    Value
================================  ============================  ======================
Core                              187.92 um tall, W = 1.5 H     282.096 x 187.920 um
Die                               W + 6.48 by H + 4.32          288.576 x 192.240 um
Die area                          at most 56,000 um2            55,476 um2
Utilization of the netlist        (10,445.0 + 28,089.6) / W H   72.69 %
Front strip                       units at 60 % plus a halo     18.576 um
Lane column                                                     52.704 um
Pin channel, rows between halos   52.704 - 2 x 16.72            19.264 um, 14.944 um
Centre channel                    H - 2 x 84.0                  19.920 um
================================  ============================  ======================

The macros keep the arrangement of section 10.2, placed by the same
floorplan script from the outline. The centre channel keeps half the rows
of release 1.0, so the register slave, the reduction unit, the ingress and
part of the rotator and address logic stand in the front strip and the
mouths of the pin channels. Density is budgeted on rows net of the halos:
about 54 % on average, at most 62 % in the centre channel.

19.2 Pins and clocks
--------------------

Each signal pin keeps the side, layer, shape and order of release 1.0's
layout. Its centre is release 1.0's centre times the new edge length over
the old, 0.93684 on the west and east edges and 0.93689 on the south edge,
snapped to the nearest track of its layer and kept at least two tracks
after the pin before it. The table below gives the sides.

===========  ========================================  =====  =====  ==============
Side         Ports                                     Layer  Pins   Span (um)
===========  ========================================  =====  =====  ==============
west         ``s_det_*``, ``s_map_*``                  M4     272    1.9 to 190.5
east         ``m_res_*``                               M4     67     2.2 to 104.8
south        ``s_axil_*``, resets, ``scan_*``          M5     141    5.9 to 283.7
southwest    ``clk``, ``axil_clk``                     M5     2      3.9, 4.9
===========  ========================================  =====  =====  ==============

The west edge carries one pin per 0.69 um. Both clocks enter on M5 at the
south edge, 3.9 and 4.9 um from the west die edge, beside the front strip.

19.3 Implementation
-------------------

The derivative builds in a tree of its own, ``build/rmm_compact``, with the
release's make files, scripts and constraints and with these differences.

1. The outline and the placer's target density of 0.68 (section 19.1).
2. The pins of release 1.0, scaled with their edges (section 19.2).
3. Behind the clock tree, each leaf net whose slowest pin passes 55 ps at
   SS on placement estimates is split between its buffer and a twin, since
   the denser floor spreads the loads of one leaf net further
   (runs/11_compact_closure.rst).

The input hold buffers and the leaf-level clock-gate copies stay, and no
step removes cells to recover area.

19.4 Figures
------------

The derivative's sign-off gave +29.10 ps of setup at SS and +9.08 ps of
hold at FF in the functional mode, 177.4 mW on the workload at TT (130.9 mW
of it in the SRAM macros) and 1.61 % of static drop on the worst rail
(run 12, equal to run 11c). The clock tree's insertion delay is 326.5 ps and its skew 46.8
ps over every sink at SS, and the clock slew at most 55.2 ps at SS, 46.1 ps
at TT and 44.1 ps at FF. 10.2 % of the cells are SLVT. The power, the drop
and every path through an SRAM rest on the kit's typical-only abstract SRAM
model and are estimates.

20 Release 1.4
==============

Release 1.4 takes one functional change on the compact derivative of
section 19 as a metal-only ECO. The SoC's radar DSP now marks the
detections that it takes for multipath ghosts with RCS class 15, and the
engine must not score them. The change has two parts.

1. A detection of RCS class 15 is dropped at the ego-velocity gate exactly
   as one outside the threshold (section 1.2). It is counted in DETECTIONS
   and not in INLIERS, and no lane scores it. Its place in the pass, and a
   pass end that it carries, are kept as for any other dropped detection.
2. ID bits 7:4 become the metal revision REV (section 7.4), which reads 1
   after the ECO, so that software can tell whether class 15 is dropped.

The table below gives REV and the treatment of class 15 for each
configuration. The base layouts and every earlier release read REV = 0.

=====================  ==========================================  ===  =====================
Configuration          Layout                                      REV  RCS class 15
=====================  ==========================================  ===  =====================
``rmm``                release 1.0                                 0    scored like any class
``rmm_eco``            release 1.1                                 0    scored like any class
``rmm_1600``           1.6 GHz grade, release 1.2                  0    scored like any class
``rmm_compact``        compact derivative, base as released        0    scored like any class
``rmm_compact_eco``    compact derivative after release 1.4's ECO  1    dropped at the gate
``rmm_compact_1600``   1.6 GHz grade in the compact outline        0    scored like any class
``rmm_compact_1600_``  compact grade after release 1.6's ECO       1    dropped at the gate
``eco``
=====================  ==========================================  ===  =====================

The gate decides at edge 4 from the difference loaded at edge 3 and has no
class input of its own, and the class bits of the issue register belong to
a detection three edges behind. The gate therefore takes the class from
lane 0's stage-3 copy of the RCS class, which loads under the same advance
and valid as the gate's difference and so holds the same detection. The
decode of class 15 stands beside lane 0's registers, and one net runs to
the gate. The not-class-15 term is ANDed with the gate's stage-3 valid in
front of the hold of the inlier register, so a stall holds the gate's
decision as it holds any other. REV enters the read value ahead of the
hold of the AXI4-Lite read data, so a read response that waits for
``s_axil_rready`` keeps its data whatever address follows.

The base layout of ``rmm_compact`` carries spare cells in its base layers
from release 1.4 on, and the change is mapped onto them. The table below
gives the spare set of run 14.

============================  ==================================================
Item                          Value
============================  ==================================================
Groups                        180, one per 10.4 um square of rows net of
                              halos, one per 12.5 um square in regions at
                              62 % density or more after global placement
Cells of a group              SDFHx1, INVx1 (2), INVx2, BUFx2, NAND2x1,
                              NOR2x1, AOI22x1, OAI22x1, XNOR2x1, TIEHIx1,
                              TIELOx1
Area                          236.2 um2, 2.0 % of the cell area
Farthest cell from a group    10.02 um
Inputs, outputs               tied to the group's tie-low cell, open
Spare flop                    clocked from the nearest ungated ``clk`` net,
                              off the scan chains
============================  ==================================================

As for release 1.1, the RTL and bench changes stand as patches that make
applies to a copy, and the design in ``rtl/`` stays as released. The sign-off
configuration ``rmm_compact_eco`` uses the locked limits of the compact
derivative, reads the patched RTL and bench as its design and the
resynthesized patched RTL as its netlist, and holds the ports, pins, pin
order, outline, base layers and clock tree to the routed base layout of
``rmm_compact``. Its frozen layers are M6 to M9 and V5 to V8, so the ECO
changes only the masks up to M5 and V4. No cell is added, removed, resized
or moved, and only the nets that the patch needs are routed again. The
base's netlist must fail the patched bench on a detection of class 15.

21 Speed grade at 1.6 GHz in the compact outline
================================================

The SoC revision whose radar clock spine runs at 1.6 GHz also has the
smaller slot, so the 1.6 GHz grade of section 18 is laid out again in the
outline and pins of the compact derivative of section 19. Its locked
limits are ``signoff/rmm_compact_1600.limits.toml``, those of the grade
with the die-area goal of the compact derivative, and its sign-off
configuration is ``signoff/rmm_compact_1600.toml`` (name
``rmm_compact_1600``).

21.1 What binds
---------------

The grade keeps the function of release 1.1 cycle for cycle, and its
design is the release 1.1 RTL, which it synthesizes with the grade's patch
(section 18.2, item 1). The clocks, constraints and port budgets are those
of section 18.1, and uncertainty, derates, corners, the insertion delay,
skew and clock slew limits, the Vt mix, the IR-drop limit and the routing
layers are those of the block. The SRAM power used for the drop is 2.78 mW
a macro. The outline is that of section 19.1, 288.576 x 192.240 um, and
every pin keeps the position, layer and order that it has in the compact
base of release 1.4, with both clocks entering at the southwest corner, so
the grade drops into the SoC's smaller slot in place of the 1.44 GHz
derivative. The sign-off holds the ports, the pins, their order and the
outline to the routed layout of ``rmm_compact``. The layout carries the
spare set of section 20 by the same rules, so that a metal-only change can
be made on it later; no such change is part of the grade, and ID reads
REV = 0.

21.2 Implementation
-------------------

The grade builds in a tree of its own, ``build/rmm_compact_1600``. Its
stage scripts and settings are gathered from three folders in order, each
later one taking precedence: the compact outline's (floorplan, density,
spare cells, leaf-net split), the grade's of section 18.2 (pins kept from a
layout, port clock gates, port flip-flops and buffers, 5 ps of hold
margin, setup repair on the extracted routed layout) and its own. Its own
settings take the pins from the compact base's layout after scan
stitching, and its one step of its own sizes clock gates: a gate whose
output net has a pin above 55 ps of slew at SS on placement estimates
takes the next drive of its threshold, since the grade's placement takes
some of lane 0's registers to the middle of the die, away from their gates
(runs/18_compact_grade_closure.rst).

21.3 The stream-input trade
---------------------------

The stream inputs are where setup at SS and hold at FF meet on the same
paths. Retimed at 625 ps, the compact base's worst map path reads -37.7 ps
at SS, through six padding cells worth 197.0 ps at SS and 81.8 ps at FF,
while it keeps +48.8 ps of hold at FF (runs/17_compact_grade_derivation.rst).
A port launch has no clock to output, so a faster capture flip-flop gains
little, and the capture register is clocked about 50 ps early against the
budget's reference in the setup check at SS and about 32 ps late in the
hold check at FF, mostly from the tree's derates. What gives setup back is
therefore the padding itself. The padding cells give 2.42 to 2.47 ps at SS
for each ps at FF in RVT and 2.10 to 2.16 in SLVT, derates included, and
trimming each map path's padding to 5 ps of hold at FF predicts +41.5 ps
for the class. The grade's repair of setup before hold on the extracted
routed layout took the worst map path to three padding cells and +8.4 ps
at SS, with the class's hold at FF down to +4.9 ps on other words.

21.4 Figures
------------

The grade's sign-off in the release run of release 1.5 (run 19, equal to
run 18b) gave +5.95 ps of setup at SS and +4.91 ps of hold at FF in the
functional mode, 200.1 mW on the
workload at TT (145.0 mW of it in the SRAM macros) and 1.51 % of static
drop on the worst rail. The clock tree's insertion delay is 323.2 ps and
its skew 40.5 ps over every sink at SS, and the clock slew at most 54.1 ps
at SS, 45.0 ps at TT and 42.6 ps at FF, in both modes. 10.0 % of the cells
are SLVT. The 194 spare groups hold 254.6 um2 of cells, 2.07 % of the cell
area, and every placed cell lies within 9.77 um of one. The power, the
drop and every path through an SRAM rest on the kit's typical-only abstract
SRAM model and are estimates.

22 Metal revision of the compact grade
======================================

Release 1.6 makes the change of section 20 on the compact 1.6 GHz grade
of section 21, as a metal-only ECO on the grade's spare cells. Its sign-off
configuration is ``signoff/rmm_compact_1600_eco.toml`` (name
``rmm_compact_1600_eco``), which includes the grade's locked limits and
modes. ID reads REV = 1 on this layout, and a detection of RCS class 15 is
dropped at the gate as in section 20.

22.1 What binds
---------------

The function is that of section 20, cycle for cycle: the design is release
1.1's RTL and bench with release 1.4's patches, and the netlist is the
synthesis of that RTL with the grade's cycle-keeping patch (section 18.2,
item 1). The clocks, constraints, port budgets and every limit are those of
section 21.1. The sign-off holds the ports, pins, pin order, outline, base
layers and clock tree to the grade's routed layout, and every shape on V5
to V8 and M6 to M9, so the change respins the masks M2 to M5 and V1 to V4
alone. No cell is added, removed, resized or moved, and at most 18 nets are
routed again.

22.2 What changed in metal
--------------------------

The change takes six of the grade's 2,328 spare cells, all at their lowest
drive. The table below gives them.

======================  =================  ==========================================
Spare                   Function           Connection
======================  =================  ==========================================
NAND2, NAND2, NOR2      class 15           lane 0's stage-3 class bits, from the
                                           inverters after their flops
NOR2                    scored valid       the gate's stage-3 valid cleared by class
                                           15, onto the inlier AND ahead of the stall
                                           hold
NOR2 and inverter       REV bit 4          the word-0 decode ORed into one term of
                                           read value bit 4, ahead of the read-accept
                                           hold
======================  =================  ==========================================

Lane 0's class flops lie about 23 um from the gate's inlier AND in the
grade, so no spare buffer is needed on the class net. The class path keeps
+220.3 ps at SS and the REV gate's worst path, from the read address,
+64.3 ps, on extracted parasitics. The tie nets of the four spare groups
taken are routed again, and the remaining 188 groups are as in the grade.
