=====================================================
Radar map-matching engine: interface specification
=====================================================

1 Ports
=======

The block ``rmm`` has the ports below. R is the parameter ``LANES``, which
defaults to 5, the value that is built. A clock of "shift" means the shift clock of the scan mode. A reset entry of
(a) or (b) refers to the reset rules after the table.

==================  ===  =====  ========  =========  ============================================================
Port                Dir  Width  Clock     Reset      Description
==================  ===  =====  ========  =========  ============================================================
``clk``             in   1                           core clock, 694.4 ps
``axil_clk``        in   1                           register clock, 1388.8 ps, rises with each second ``clk`` rise
``rst_n``           in   1      clk                  core reset, synchronous, active low
``axil_rst_n``      in   1      axil_clk             register reset, synchronous, active low
``s_det_tdata``     in   128    clk                  detection word (section 2.1)
``s_det_tvalid``    in   1      clk
``s_det_tlast``     in   1      clk                  last detection of a pass
``s_det_tready``    out  1      clk       0 (a)      1 while the detection FIFO can take a word
``s_map_tdata``     in   128    clk                  map word, one patch (section 2.2)
``s_map_tuser``     in   10     clk                  patch index 32 py + px
``s_map_tvalid``    in   1      clk
``s_map_tlast``     in   1      clk                  last word of a tile
``s_map_tready``    out  1      clk       0 (a)      1 while the map FIFO can take a word
``m_res_tdata``     out  64     clk       undefined  result beat (section 2.3)
``m_res_tvalid``    out  1      clk       0 (a)
``m_res_tlast``     out  1      clk       0          last beat of a pass
``m_res_tready``    in   1      clk
``s_axil_awaddr``   in   12     axil_clk             write byte address, bits 1:0 ignored
``s_axil_awvalid``  in   1      axil_clk
``s_axil_awready``  out  1      axil_clk  0 (b)
``s_axil_wdata``    in   32     axil_clk
``s_axil_wstrb``    in   4      axil_clk             byte enables, honoured
``s_axil_wvalid``   in   1      axil_clk
``s_axil_wready``   out  1      axil_clk  0 (b)
``s_axil_bresp``    out  2      axil_clk  0          constant 0 (OKAY)
``s_axil_bvalid``   out  1      axil_clk  0 (b)
``s_axil_bready``   in   1      axil_clk
``s_axil_araddr``   in   12     axil_clk             read byte address, bits 1:0 ignored
``s_axil_arvalid``  in   1      axil_clk
``s_axil_arready``  out  1      axil_clk  0 (b)
``s_axil_rdata``    out  32     axil_clk  undefined  read data, valid with ``s_axil_rvalid``
``s_axil_rresp``    out  2      axil_clk  0          constant 0 (OKAY)
``s_axil_rvalid``   out  1      axil_clk  0 (b)
``s_axil_rready``   in   1      axil_clk
``scan_en``         in   1      shift                scan shift enable, 0 in functional mode
``scan_in``         in   16     shift                chain inputs, chain 15 holds the ``axil_clk`` flip-flops
``scan_out``        out  16     shift                chain outputs, tied low in the RTL until the chains are stitched
==================  ===  =====  ========  =========  ============================================================

Reset rule (a). The output is 0 from the first ``clk`` edge that samples
``rst_n`` low until the second edge that samples it high.

Reset rule (b). The output is 0 from the first ``axil_clk`` edge that samples
``axil_rst_n`` low until the second edge that samples it high.

In both rules the output register takes the reset port itself into its next
state, so it clears one cycle before the registered reset (``rst_q`` or
``axil_rst_q``) acts, and it can rise one cycle after the registered reset
releases.

The block has no AWPROT or ARPROT input and ignores protection. All outputs
are driven from flip-flops, except the two constant response fields.

2 Streams
=========

All three streams follow AXI4-Stream. A transfer takes place at a ``clk`` edge
that samples ``tvalid`` and ``tready`` both at 1. ``s_det_tready`` and
``s_map_tready`` do not depend on ``tvalid``. On the result stream,
``m_res_tvalid`` stays 1 and ``m_res_tdata`` and ``m_res_tlast`` stay stable
until the beat is taken, except in a core reset.

2.1 Detection stream
--------------------

A detection word has the fields below. ``s_det_tlast`` marks the last
detection of a pass, and the next detection starts a new pass. A pass of one
detection is legal.

=======  =========  ======================================
Bits     Field      Format
=======  =========  ======================================
15:0     x          signed, 1/64 m
31:16    y          signed, 1/64 m
47:32    doppler    signed, 1/256 m/s
63:48    cos        signed Q1.14, azimuth cosine
79:64    sin        signed Q1.14, azimuth sine
83:80    rcs        unsigned RCS class
127:84   ignored
=======  =========  ======================================

The RCS class takes part in the bonus of each scorer (Specification,
section 1.2). On the layouts of the ECOs of releases 1.4 and 1.6, which
read REV = 1 in ID (section 4.4), class 15 marks a detection that the SoC's
radar DSP takes for a multipath ghost. The gate drops such a detection exactly as one
outside the threshold. It is counted in DETECTIONS and not in INLIERS, no
lane scores it, and an ``s_det_tlast`` that it carries still ends the pass.
The base layouts, which read REV = 0, score class 15 like any other class.

2.2 Map stream
--------------

A map word is one patch of 4 x 4 cells, and ``s_map_tuser`` gives its patch
index. A tile is any number of words, and ``s_map_tlast`` marks its last word.
The fields are given below for cell (u, v) of the patch, with k = 4 v + u.
The cell lies at x = 4 px + u and y = 4 py + v of the 128 x 128 window.

==================  ===================  ==================================
Bits                Field                Format
==================  ===================  ==================================
8k + 3 : 8k         occupancy of cell k  unsigned, 0 to 15
8k + 7 : 8k + 4     RCS class of cell k  unsigned
tuser 4:0           px                   patch column, 0 to 31
tuser 9:5           py                   patch row, 0 to 31
==================  ===================  ==================================

The word is written to bank 2 (py mod 2) + (px mod 2) at address
16 (py div 2) + (px div 2) in all lanes. A later word to the same patch
replaces the earlier one.

2.3 Result stream
-----------------

Each pass gives 8R + 1 beats, 41 at R = 5, and covers hypotheses 0 to 16R - 1
(0 to 79). Beat j, for j from 0 to 8R - 1, carries two
scores as listed below. Hypothesis h belongs to lane h div 16 and to scorer
dx = (h mod 4) - 2, dy = ((h div 4) mod 4) - 2, so beats 8l to 8l + 7 carry
lane l.

======  =======  ======================================
Bits    Field    Content
======  =======  ======================================
19:0    score    score of hypothesis 2j
31:20            0
51:32   score    score of hypothesis 2j + 1
63:52            0
======  =======  ======================================

The last beat (j = 8R) has ``m_res_tlast`` at 1 and the fields below.

======  ===========  ===================================================
Bits    Field        Content
======  ===========  ===================================================
19:0    max_score    the maximum score of the pass
31:20                0
40:32   max_index    lowest hypothesis index with that score, below 16R
47:41                0
63:48   pass         pass number
======  ===========  ===================================================

The pass number counts the passes whose results were sent before this one
since the core reset, modulo 2^16. The first pass after a core reset is
pass 0. Results leave in the order of the passes.

3 AXI4-Lite slave
=================

The slave uses 32-bit data and a 12-bit byte address, of which bits 1:0 are
ignored. It takes a write when ``s_axil_awvalid`` and ``s_axil_wvalid`` are
both 1, and then raises ``s_axil_awready`` and ``s_axil_wready`` together in
one cycle. It handles one write at a time, and the B response follows. It
takes a read when ``s_axil_arvalid`` is 1, and the R response follows. The
number of cycles to each response is free but at most 3 ``axil_clk`` cycles.
All responses are OKAY.

Writes honour ``s_axil_wstrb``, so a byte with its strobe at 0 keeps its
value. Reads of unmapped addresses return 0. Writes to unmapped or read-only
addresses are ignored. Register bits outside the fields read 0 and ignore
writes. Lane registers for l >= R are unmapped.

4 Registers
===========

The register map is given below. A reset value with R depends on the
parameter. ID reads 0x524D_0005 at R = 5 on the base layouts and
0x524D_0015 on the layout of release 1.4's ECO (section 4.4).

==================  ============  =======  ===========  ==========================================
Address             Name          Access   Reset        Fields
==================  ============  =======  ===========  ==========================================
0x000               ID            RO       see 4.4      31:16 0x524D ("RM"), 7:4 REV, 3:0 R
0x004               STATUS        RO       0x0000_0004  4:3 RESULTS, 2 STALL, 1 TILE_ACTIVE, 0 PASS_ACTIVE
0x008               APPLY         W1 / R   0x0000_0000  0 APPLY
0x010               VX            RW       0x0000_0000  15:0 signed, 1/256 m/s
0x014               VY            RW       0x0000_0000  15:0 signed, 1/256 m/s
0x018               THRESHOLD     RW       0x0000_FFFF  15:0 unsigned, 1/256 m/s
0x01C               BONUS         RW       0x0000_0000  7:0 unsigned
0x040               PASSES        RO       0x0000_0000  31:0 count
0x044               DETECTIONS    RO       0x0000_0000  31:0 count
0x048               INLIERS       RO       0x0000_0000  31:0 count
0x04C               MAP_WORDS     RO       0x0000_0000  31:0 count
0x050               STALL_CYCLES  RO       0x0000_0000  31:0 count
0x054               BUSY_CYCLES   RO       0x0000_0000  31:0 count
0x100 + 0x10 l      COS[l]        RW       0x0000_4000  15:0 signed Q1.14, pose cosine of lane l
0x104 + 0x10 l      SIN[l]        RW       0x0000_0000  15:0 signed Q1.14, pose sine of lane l
0x108 + 0x10 l      TX[l]         RW       0x0000_0000  15:0 signed, 1/64 m
0x10C + 0x10 l      TY[l]         RW       0x0000_0000  15:0 signed, 1/64 m
==================  ============  =======  ===========  ==========================================

The RW registers are staging registers. A read returns the staging value,
which is not necessarily the value in use by a pass.

4.1 STATUS
----------

STATUS has the fields below. It reads 0 while the core reset is asserted
(``rst_q``). After the reset it reads 0x0000_0004, with STALL at 1, because
``stall_q`` resets to 1 and stays 1 while the ingress is empty.

=====  ===========  ========================================================
Bits   Field        Meaning
=====  ===========  ========================================================
0      PASS_ACTIVE  a pass has issued its first detection but not its last
1      TILE_ACTIVE  a tile has issued its first word but not its last
2      STALL        the value of ``stall_q``
4:3    RESULTS      result-queue entries holding a pass not yet read out, 0 to 2,
                    each counted from the second ``clk`` edge after its write
                    (edge 11 after its pass end issues) until the edge that
                    loads its last score beat into the result stream register
=====  ===========  ========================================================

STATUS at 0x0000_0004 does not by itself show that no pass is in flight.

4.2 APPLY
---------

A write with ``s_axil_wstrb[0]`` and bit 0 both at 1 copies all staging
registers into the pending set at the ``axil_clk`` edge that accepts the
write. Any other write to APPLY does nothing. A read returns the pending flag
``apply_pending`` in bit 0.

The core takes the pending set at the ``clk`` edge at which the first
detection of a pass issues. The flag is set at the first ``clk`` edge after
the edge that accepts the APPLY write. It is cleared at a pass start that
takes the set of the latest APPLY write, which is any pass start from that
first ``clk`` edge on. A pass start at the edge that accepts the write, or
earlier, takes the previous pending set and leaves the flag set. APPLY
therefore reads 1 from the write's response until a pass start has taken the
set of the latest APPLY write, and then reads 0.

An AXI4-Lite reset clears the flag and returns the pending set to its reset
values, so APPLY reads 0 after it, although the next pass start takes those
reset values. An APPLY write whose handshake falls on the edge that first
samples ``axil_rst_n`` low loads nothing (section 5). A core reset leaves the
flag and the pending set unchanged, and no pass start takes a set while the
core reset is asserted. After a core reset APPLY thus reads 1 only while a
set is pending, and the first pass after the reset takes that set. Section 5
gives the outcomes of APPLY against other requests.

4.3 Counters
------------

The counters live in the ``clk`` domain, are cleared by the core reset only,
read 0 while it is asserted, and wrap at 2^32. Each event is registered once
before it is counted, so a counter lags its event by one ``clk`` cycle. A
read returns the value at one ``clk`` edge within the read's handling. Each
counter counts the events below.

============  ============================================================================
Counter       Counts
============  ============================================================================
PASSES        result beats taken with ``m_res_tlast`` at 1
DETECTIONS    transfers on the detection stream
INLIERS       detections that pass the gate, decided at edge 4
MAP_WORDS     map words issued (edge 0), each of which is written at edge 5
STALL_CYCLES  ``clk`` cycles with ``stall_q`` at 1, idle cycles included
BUSY_CYCLES   ``clk`` cycles in which the issue register or a pipeline register of edges 1
              to 8 holds a detection, or a register of edges 0 to 4 holds a map word (a
              lone detection counts 9 cycles, a lone map word 5; empty slots do not count)
============  ============================================================================

INLIERS, MAP_WORDS and BUSY_CYCLES are exact against a model once the
pipeline is empty.

4.4 ID
------

ID is read-only and constant for a given layout. Its fields are given
below. REV is the metal revision of the layout, so that software can tell
a layout changed in metal from its base.

======  ======  ===============================================================
Bits    Field   Value
======  ======  ===============================================================
3:0     R       lane count, 5 as built
7:4     REV     0 on every base layout as released (``rmm``, ``rmm_eco``,
                ``rmm_1600``, ``rmm_compact`` and ``rmm_compact_1600``), 1
                after release 1.4's ECO (``rmm_compact_eco``) and release
                1.6's ECO (``rmm_compact_1600_eco``)
15:8            0
31:16           0x524D ("RM")
======  ======  ===============================================================

The table below gives the ID value and REV of each layout.

==========================  ===============================================  ===========  ===
Layout                      Description                                      ID           REV
==========================  ===============================================  ===========  ===
``rmm``                     release 1.0                                      0x524D_0005  0
``rmm_eco``                 release 1.1                                      0x524D_0005  0
``rmm_1600``                1.6 GHz grade, release 1.2                       0x524D_0005  0
``rmm_compact``             compact derivative, base with spares             0x524D_0005  0
``rmm_compact_eco``         compact derivative after release 1.4's ECO       0x524D_0015  1
``rmm_compact_1600``        1.6 GHz grade in the compact outline             0x524D_0005  0
``rmm_compact_1600_eco``    compact grade after release 1.6's ECO            0x524D_0015  1
==========================  ===============================================  ===========  ===

REV = 1 means that the gate drops detections of RCS class 15 (section 2.1).
With REV = 0 they are scored like any other detection. A read response
that waits for ``s_axil_rready`` keeps its data whatever address follows,
as for every register.

5 Concurrent requests
=====================

The outcome of each case in which requests can meet on one address or
resource is given below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - APPLY write and pass start at the same ``clk`` edge
     - The pass takes the previous pending set, and APPLY keeps reading 1
       until the next pass start takes the new set. A pass that starts at
       the next ``clk`` edge or later takes the new set and clears APPLY.
   * - APPLY write while APPLY still reads 1
     - The new write replaces the pending set. APPLY keeps reading 1, and
       the next pass start takes the values of the new write. The set of
       the earlier write reaches no pass.
   * - Staging write after APPLY, before the pass start
     - Only the staging register changes, and a read returns the new value.
       The pass takes the set copied by APPLY. The new value reaches a pass
       only through a later APPLY.
   * - Tile and pass both waiting at a boundary
     - The tile goes first. A boundary is the time after a reset, after the
       last detection of a pass issues or after the last word of a tile
       issues. A source that sends tiles without a break delays the passes.
   * - Map word arriving during a pass
     - The word is accepted while the map FIFO has space and issues after the
       last detection of the pass.
   * - Detection arriving during a tile
     - The detection is accepted while the detection FIFO has space and
       issues after the last word of the tile.
   * - Map write and detection read on one memory
     - They never meet in one cycle, because both reach the memories at
       edge 5 in issue order. A pass that issues after a tile reads all
       words of that tile.
   * - Reuse of a result-queue entry
     - The entry is released, and its credit returned, only after the last of
       its scores has been read out of the lanes. A pass end that takes the
       credit issues in a later cycle and writes the entry 9 edges after its
       issue, so a write cannot meet a readout of the same entry. Entries
       are written and read in the order 0, 1, 0, 1.
   * - Register read during a core reset
     - The read completes normally. The counters and STATUS read 0, and the
       RW registers return their staging values. APPLY returns the pending
       flag, which the core reset leaves unchanged.
   * - Register write during a core reset
     - The write completes normally. An APPLY write loads the pending set
       and sets the pending flag, and the first pass after the reset takes
       that set and clears the flag.
   * - AXI4-Lite write and read in the same cycle
     - The slave may accept them in either order or together, and both
       complete. When both address one register, the read returns the value
       before the write. A read accepted after a write's handshake returns
       the written value.
   * - Two writes, or two reads, to one register
     - The slave takes one write and one read at a time, so they complete
       in the order of their handshakes.
   * - Core reset during a stream transfer
     - A word taken at the edge that first samples ``rst_n`` low is accepted
       and then discarded by the reset. The FIFOs, the pipeline and the
       result queue are emptied, and a pass cut by the reset is lost. The
       next detection after the reset starts a new pass, and the pass number
       restarts at 0. Map words already written stay in the memories. A
       result pass cut by the reset ends without its last beat.
   * - AXI4-Lite reset during a transfer
     - A write whose handshake falls on the edge that first samples
       ``axil_rst_n`` low has no effect. It changes neither the staging
       registers, the pending set nor the pending flag, and it gets no
       response. An access in progress at that edge also ends without a
       response, although a write accepted at an earlier edge has taken
       effect. The staging registers and the pending set then return to
       their reset values at the next ``axil_clk`` edge, and APPLY reads 0
       after the reset. A pass that starts up to that edge takes the pending
       set as it stood before the reset. The core runs on, and a pass in
       progress keeps the parameters that it took. Release 1.0, which can
       still be built, let a write at that first edge change the staging
       registers and load the pending set, which a pass that started in the
       next two ``clk`` cycles then took.
   * - Core reset during an AXI4-Lite transfer
     - The transfer completes normally, as for any register access during a
       core reset.
   * - Both resets at once
     - Each domain behaves as for its reset alone. The two may be asserted and
       released in either order.
   * - Access in the first cycle after a reset
     - ``s_det_tready`` and ``s_map_tready`` rise at the second ``clk`` edge
       that samples ``rst_n`` high, so the first stream transfer can take
       place at the next edge. ``s_axil_awready`` and ``s_axil_arready``
       rise no earlier than the second ``axil_clk`` edge that samples
       ``axil_rst_n`` high, so the first AXI4-Lite handshake can take place at
       the edge after it. An access presented in the first cycle after a
       reset waits for the ready and then completes.

6 Resets
========

A reset is at least 2 cycles of its own clock long (``rst_n`` 2 ``clk``
cycles, ``axil_rst_n`` 2 ``axil_clk`` cycles). The resets may overlap in any
way, and both clocks must run while either is low. No port accepts a transfer
while the logic behind it is in reset, following reset rules (a) and (b) of
section 1. A handshake can still take place at the first edge that samples a
reset low, because its ready was set in the cycle before. A stream word taken
there is discarded by the reset, and an AXI4-Lite access taken there is
ignored and gets no response (section 5).

A core reset alone leaves the staging registers, the pending set, the APPLY
pending flag and the memory contents as they were. An AXI4-Lite reset alone
clears the APPLY pending flag and leaves the core running, and passes that
start after it take the reset values of the pending set.
