==============================================
Radar map-matching engine: integration notes
==============================================

The engine is a flat ASAP7 block (``rmm``) with five lanes and 20 SRAM
macros. It takes detections and map tiles on the west edge, sends results on
the east edge and is programmed over AXI4-Lite on the south edge. The
Specification and the Interface specification define its function and ports.
These notes give what the SoC must provide.

The block outline is listed below (Specification, section 10).

================  ==========================
Quantity          Value
================  ==========================
Die               308.016 x 205.200 um
Die area          63,205 um2
Core              301.536 x 200.880 um
Supply pins       VDD and VSS on M9
Signal pins       M4 on the west and east edges, M5 on the south edge
================  ==========================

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
the neighbouring DSP cluster. The table below gives the figures measured on
the extracted layout of runs/02_first_route.rst, over all 15,132 sinks.

======  ==============  =========
Corner  Insertion (ps)  Skew (ps)
======  ==============  =========
SS      328.6           34.6
TT      244.9           25.1
FF      197.8           20.5
======  ==============  =========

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
the reset end without a response.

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
chains. The chains of the layout of runs/02_first_route.rst are listed below.

==========  ============  ==========  ===============================
Chains      Clock         Length      Content
==========  ============  ==========  ===============================
0 to 11     ``clk``       955         core flip-flops
12 to 14    ``clk``       954         core flip-flops
15          ``axil_clk``  790         register slave flip-flops
==========  ============  ==========  ===============================

The scan flops have only an inverting output, so each chain inverts once per
flip-flop, and the tester must take the chain length into account. A chain's
length can change with each layout, and the netlist that is handed off is the
one to read it from. ``scan_en`` is the test enable of
each clock gate and forces the SRAM enables low. Shift runs at 100 MHz with a
4 ns external budget on all ports. Capture uses the functional clocks.

5 Power
=======

The block is fed over its M9 pins. M8 and M9 carry a power mesh and signals
route on M2 to M7, which leaves no layer free for SoC signals over the block. The
static IR drop inside the block is limited to 3% of the supply on each rail,
with 2.5 mW per SRAM as an estimate, 50 mW for the 20 macros. In the SoC the drop of the SoC grid adds
to the block's, so the SoC's share of the drop budget must allow for the
block's 3%.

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

The Makefile builds the views below from a clean checkout. They were first
built from the routed layout of runs/02_first_route.rst, which is not signed
off.

====================  ==========================================================
View                  Content
====================  ==========================================================
GDS                   final layout of ``rmm``
LEF                   abstract with pins, obstructions and the M9 supply pins
Liberty               timing model of the block at the slow and fast corners
Netlist               final netlist with scan chains
SPEF                  extracted parasitics of the final layout
SDC                   constraints of the ``func`` and ``shift`` modes
Timing reports        setup and hold at SS and FF
Vt mix report         share of SLVT cells, limited to 35%
====================  ==========================================================
