.. ----------------------------------------------------------------------------
.. 20_compact_grade_eco_derivation.rst : derivation of release 1.6's metal ECO
.. ----------------------------------------------------------------------------

=================================================================
Run 20: class 15 and REV on the compact grade, before the route
=================================================================

Release 1.6 makes release 1.4's change (a detection of RCS class 15 is
dropped at the gate, and ID bits 7:4 read REV = 1) on the routed layout of
the compact 1.6 GHz grade, run 19's, as a metal-only ECO on its spare
cells. Run 20 is the derivation before the route, in the development build
that became commit 45e7aea: the patched RTL synthesized as the grade is,
the taps found in the grade's final netlist, the places and layers read,
the spares chosen and the edit session's timing. The make targets are
``compact-grade-eco-synth``, ``compact-grade-eco-derivation`` and the first
steps of ``compact-grade-eco-apply`` (``flow/rmm_compact_1600/compact_1600_eco.mk``).

1 Patched RTL
=============

The design of ``rmm_compact_1600_eco`` is release 1.1's RTL and bench with
release 1.4's patches (``eco/rtl.patch``, ``eco/bench.patch``,
``eco/compact/rtl.patch`` and ``eco/compact/bench.patch``) in
``build/rmm_compact_1600_eco/src``. Its netlist is the synthesis of a second
copy, ``build/rmm_compact_1600_eco/synth_src``, with the grade's
cycle-keeping patch (``rmm_1600/rtl.patch``) added, made in the grade's
tree with the grade's constraints. It has 58,875 cells and 36,886.0 um2
against the grade's 58,923 cells and 36,911.3 um2.

In the resynthesized netlist the gate's inlier register takes an AND4 of
the four class bits of lane 0's stage-3 copy (``lanes[0].lane.carry_save_rcs``,
through the inverters after their QN pins) into the same OR4 as the gate's
stage-3 valid, the stall and the reset, as in release 1.4. Read data bit 4
takes the word-0 decode inside its read value, ahead of the OA33 that
selects between read value and held data.

2 Taps in the grade's final netlist
===================================

The grade's final netlist has the same structure apart from the new terms.
The table below gives the cells that the change taps, with their places
read from the grade's final DEF (``derive/places.rpt``).

========================================  ============  =============  ======================================
Cell                                      Master        Place (um)     Role
========================================  ============  =============  ======================================
``lanes[0].lane.carry_save_rcs[0..3]``    SDFHx1        34.51 to       lane 0's stage-3 class flops
                                                        36.18, 96.66
                                                        to 98.01
``lanes[0].lane._6796_`` to ``_6799_``    INVx1         35.86 to       class bits, the inverters after the
                                                        37.80, 96.39   flops' QN pins (taps)
                                                        to 98.01
``gate.valid_stage3``                     SDFHx1        22.36, 90.18   the gate's stage-3 valid, QN net
                                                                       ``gate._0330_`` (tap)
``gate._3711_``                           AND3x1        21.22, 89.64   inlier AND, valid on pin A from the
                                                                       inverter ``gate._3710_``
``gate.gate_inlier``                      SDFHx1        34.67, 89.91   inlier register behind the stall hold
``registers._3498_``                      OA33x2        50.33, 79.11   read data bit 4: read value on B2 and
                                                                       B3, held data on the A pins
``registers._3487_``                      OR5x1         49.73, 78.03   read value term on B3,
                                                                       ``registers._0921_`` (tap)
``registers._3257_``                      INVx1         46.98, 66.96   word-0 decode ``registers._0691_``
                                                                       (tap)
``registers._3256_``                      OR2x2         48.17, 66.69   its complement ``registers._0690_``
========================================  ============  =============  ======================================

The word-0 decode was found by evaluation: of the nets in the cones of read
data bits 0, 2 and 4 whose support is the ten word-address bits
``s_axil_araddr[11:2]``, ``registers._0691_`` is true at word 0 alone and
``registers._0690_`` is its complement. Neither reaches V5 in the grade, so
the patch takes the one with three pins (``_0690_`` has nine), which is
rerouted whole once it gains a pin. The inverted valid ``gate._2154_`` also
feeds the valid's own hold (``gate._3714_``), so only the AND's pin A moves.

Lane 0's class flops lie in lane 0's centre channel, above its first macro
column, and the inlier AND at the front strip's edge. The run from the
class bits to the AND is about 15 um east to west and 8 um north to south,
about 23 um, far below the 60 um past which design review item EG-2 asks
for explicit aims and a spare BUFx2. The spare map therefore aims each gate
at the mean of its pins, and no buffer is used. The read value's gates lie
in lane 0's west pin channel, 12 um from the decode.

3 Patch and spares
==================

The patch (``eco/compact_1600/spare_patch.txt``) is six gates. Two NAND2
and a NOR2 make class 15 from the four bits, and a NOR2 of the valid's QN
and that term replaces the valid on the inlier AND's pin A. The grade keeps
no inverted copy of either read value term, so REV is a NOR2 of the OR5's
output and the word-0 decode with an inverter after it, which replaces the
OR5 on the OA33's pin B3. The table below gives the spares that
``scripts/spare_map.py`` chose, the nearest free one of each kind to the
mean of its pins (``work/spare_map.rpt``).

=============  =====  ==============  ================  ================  =========
Gate           Kind   Spare           Place (um)        Aim (um)          Off (um)
=============  =====  ==============  ================  ================  =========
class_low      NAND2  spare_45_nand   36.45, 100.17     37.17, 97.40      2.86
class_high     NAND2  spare_44_nand   36.77, 92.34      37.73, 96.59      4.36
class_ghost    NOR2   spare_44_nor    36.45, 92.34      36.61, 96.25      3.92
scored         NOR2   spare_42_nor    26.24, 92.61      26.59, 90.57      2.07
revision_n     NOR2   spare_40_nor    47.57, 75.60      48.44, 73.26      2.50
revision       INV    spare_40_inv1   48.28, 75.60      48.95, 77.35      1.88
=============  =====  ==============  ================  ================  =========

The patch reroutes 18 nets: the six new nets, the seven tapped nets (the
four class bits, the valid's QN, the OR5's output and the decode), the
inverted valid that loses the AND's pin and the tie nets of the four spare
groups. None of the tapped or moved nets reaches V5 or above
(``derive/layers.rpt``: M4 at most), so the ``nets_rerouted`` goal of
``signoff/rmm_compact_1600_eco.toml`` is 18.

4 Track use
===========

The track use on M2 to M5 was read on the grade's global route in the two
boxes that the change's nets cross (``scripts/eco_track_use.tcl``,
``derive/track_use.rpt``), by the method of the region report, with each
guide cut at the box's edges. The table below gives it in percent of the
capacity left by the global router's adjustments.

==========================================  =====  =====  =====  =====
Box (um)                                    M2     M3     M4     M5
==========================================  =====  =====  =====  =====
class, 20 to 39 by 88 to 101                85     86     85     22
revision, 45 to 52 by 65 to 81              145    181    90     87
==========================================  =====  =====  =====  =====

The read value's box lies among the read multiplexer's cells, and its
figures on M2 and M3 exceed the adjusted capacity, as a small box's may
where short pin-access guides count their whole routing cell. Its M4 and
M5, the layers that run east to west and north to south above the cells,
stand at 90 and 87 %. The route of run 21 found room for every changed net
with no violation.

5 Edit session
==============

The stage connects the spares on the grade's routed database with release
1.4's edit script and then times the edited layout in the grade's tree,
with the grade's constraints and propagated clocks, on placement estimates
(``flow/rmm_compact_1600/metal_eco_timing.tcl``, design review item EG-1):
setup at SS in one session and hold at FF in another, with the slack, slew
and load of every new and tapped net, and the libraries' slew, load and
fanout limits over the layout. Any negative slack, or any limit missed on
one of these nets, stops the stage before the route. The table below gives
its report (``work/edit_timing_slow.rpt`` and ``edit_timing_fast.rpt``).

========================  ======  ===============  ===============  ============
Net                       Kind    Setup SS (ps)    Hold FF (ps)     Slew SS (ps)
========================  ======  ===============  ===============  ============
class_low                 new     +192.9           +101.3           40.4
class_high                new     +250.6           +97.5            27.0
class_ghost               new     +192.9           +97.5            40.0
scored                    new     +192.9           +86.0            36.6
revision_n                new     +57.6            +61.8            24.3
revision                  new     +57.6            +61.8            24.4
class bits (4)            tapped  +192.9 to        +26.8 to         42.4 to 46.2
                                  +252.7           +43.3
``gate._0330_``           tapped  +288.5           +21.6            66.9
``registers._0921_``      tapped  +57.6            +74.2            28.3
``registers._0691_``      tapped  +102.4           +61.8            63.3
========================  ======  ===============  ===============  ============

No limit is missed on any of them, and the largest load is 4.2 fF at FF
on the decode. The worst path through the REV gate runs from
``s_axil_araddr`` into read data bit 4 at +57.6 ps, inside the +88.7 ps
that the grade's worst AXI4-Lite input path has at SS. Release 1.4's own
estimate, which the same edit script still writes
(``work/timing_estimate.rpt``), reads ideal clocks and setup only, and is
kept for comparison. The stage's stop on a negative figure is seen to work
on a layout of a few cells (``make metal-eco-timing-cases``): a clock too
short for the patch stops it at SS (setup -80.3 ps), an output that asks
for more hold at FF (hold -214.2 ps), and a spare inverter driving 200 fF
on a new net misses its slew and load limits.
