.. ----------------------------------------------------------------------------
.. 15_metal_eco.rst : derivation and route of release 1.4's metal ECO
.. ----------------------------------------------------------------------------

=======================================================
Run 15: RCS class 15 and REV as a metal-only ECO
=======================================================

Release 1.4 drops RCS class 15 at the gate and reads REV = 1 in ID bits
7:4, as a change in metal on the compact base of run 14. The RTL, model
and bench change as patches in ``eco/compact/``, and the ECO stage
(``make compact-eco-apply``) works on the routed base database. Run 15a
is the derivation before the spares were chosen, run 15b the ECO stage and
run 15c the whole sign-off of ``rmm_compact_eco``, all in the development
build of commit dee1746.

1 Run 15a: derivation
=====================

The patched RTL was synthesized as the base is (``make
compact-eco-synth``). In its netlist the gate's inlier register takes an
AND4 of the four class bits of lane 0's stage-3 copy
(``lanes[0].lane.carry_save_rcs``, through the inverters after their QN
pins) into the same OR as the gate's stage-3 valid, the stall and the
reset, and read data bit 4 takes the word-0 decode inside its read value,
ahead of the select between read value and held data. The base's final
netlist has the same structure apart from the new terms:

- the class bits are the outputs of the four inverters
  ``lanes[0].lane._6784_`` to ``_6787_``, beside the class flops at
  x = 15.7 to 17.8 um, y = 102.3 to 103.4 um, in the front strip;
- the stage-3 valid enters the inlier AND ``gate._3726_`` (at x = 17.4,
  y = 50.2 um) on pin C, from the inverter after its flop, whose QN net
  ``gate._0330_`` also reaches that inverter;
- read data bit 4 is an OA33 ``registers._3444_`` whose B terms are the
  read value and whose A terms the hold, with the word-0 decode
  ``registers._0690_`` and its inverted copy ``registers._0691_`` nearby.

The patch (``eco/compact/spare_patch.txt``) is five gates: two NAND2 and a
NOR2 make class 15 from the four bits, a NOR2 of the valid's QN and that
term replaces the valid on the AND's pin C, and a NAND2 of the inverted
decode and the inverted read value replaces the read value on the OA33's
pin B3. The table below gives the spares that ``scripts/spare_map.py``
chose, the nearest free one of each kind to the mean of its pins.

=============  =====  ==============  ================  ================  =========
Gate           Kind   Spare           Place (um)        Aim (um)          Off (um)
=============  =====  ==============  ================  ================  =========
class_low      NAND2  spare_23_nand   15.50, 108.81     16.09, 103.21     5.63
class_high     NAND2  spare_22_nand   14.31, 96.93      17.02, 103.55     7.15
class_ghost    NOR2   spare_22_nor    13.99, 96.93      14.90, 102.87     6.01
scored         NOR2   spare_20_nor    14.69, 71.01      16.21, 73.08      2.57
revision       NAND2  spare_32_nand   47.20, 19.71      50.52, 18.22      3.64
=============  =====  ==============  ================  ================  =========

The first patch took the decode's own net ``registers._0690_`` into a NOR2
and an inverter. The map refused it::

    FAIL net registers._0690_ has wiring on M6, V5
    SPARE MAP FAIL

A net that gains a pin is routed whole, and that net could not be routed
below M6 (design review ME-2). The inverted decode and the read value's
inverter input carry no wiring above M5, and a NAND2 of the two is the
same OR with one gate less. Every net of the final patch reads M5 or lower
in the base (``spare_map.rpt``).

With the spares connected and their wires not yet drawn, the edit session
reported on placement estimates at SS, in ``timing_estimate.rpt``::

    Startpoint: lanes[0].lane.carry_save_rcs[0]$_DFF_P_
    Endpoint: gate.gate_inlier$_SDFFE_PP0P_
                                 285.6   slack (MET)
    Startpoint: rst_q$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: registers.s_axil_rdata[4]$_DFFE_PP_
                                 158.7   slack (MET)

so no repair was needed, and the spare buffers and inverters stayed
unused. Lane 0's class copy lies in the front strip with the gate, so the
class net runs about 30 um north to south and crosses no channel. The
centre channel's track use was read all the same on the base's global
route (``scripts/route_demand.tcl``): 89 % on M2 and 76 % on M4.

2 Run 15b: ECO stage
====================

The stage connects the spares on the base database and takes the wiring
off the 18 changed nets (``flow/rmm_compact/metal_eco_edit.tcl``), writes
a scratch DEF in which every other net is special wiring with its shapes
(``scripts/metal_eco_def.py scratch``), routes the changed nets alone on
M2 to M5 (``flow/rmm_compact/metal_eco_route.tcl``), splices their
wiring into the patched DEF, reads it back as the final database and
compares it with the base (``scripts/metal_eco_compare.py``). Two faults
stopped the first tries:

- The lists named nets without the DEF's escapes, and the DEF scripts
  did not find ``lanes[0].lane._4475_``. They now take either form.
- The read value's old net ``registers._0904_`` keeps only its driver,
  so the route session counted it as unrouted and the splice found no
  wiring to carry over. A changed net with one pin is now reported as
  without load and carries no wire.

The route then gave, in 7.5 s on 4 threads::

    nets held                     78653
    nets routed                      17
    nets without load                 1
    shapes above M5                   0
    router violations                 0
    antenna violations                0

and the compare passed with every shape on V5, M6, V6, M7, V7, M8, V8 and
M9 unchanged, exactly the 18 changed nets differing, and every component
in its place. The stream of the ECO layout, XORed with the base's layer by
layer (``make compact-eco-masks``), differs on M1 to M5 and V1 to V4 only.
The views of the ECO layout were made and read back as the base's are.
Its final netlist was proved equal to the resynthesized RTL (``make
compact-eco-equiv``), the four new bench cases passed on it and failed on
the base's final netlist, and the 16 scan chains shifted (``make
compact-eco-own-tests``).

The patched bench first listed the change's cases as four runs of their
own, 16 in all, and the sign-off's design check refused more than twelve.
The runs of ``stall``, ``apply`` and ``edges`` now go on into the ghost
cases under the forced stall, the held read and the revision read, and the
ghost cases beside other classes and at the ends of passes. The runs stay
the release's twelve. All of them fail on the base's RTL with the patched
bench, and the planted fault (``tests/cases/compact_eco_no_drop.patch``)
fails ``edges``.

3 Run 15c: sign-off
===================

The whole sign-off of ``rmm_compact_eco`` passed 30 checks and failed
``record``, since runs/signoff.csv had no row for the configuration yet.
The rows were then recorded from this build. Its figures beside the base's
(run 14b) are below.

==================================  ===============  ===============
Figure                              Run 14b (base)   Run 15c (ECO)
==================================  ===============  ===============
Setup, ``func``, SS / FF            +31.95 / +161.1  +32.05 / +161.1 ps
Hold, ``func``, SS / FF             +25.75 / +8.59   +25.75 / +8.59 ps
Cells added, removed, resized,      -                0, 0, 0, 0
moved
Nets rerouted                       -                18
Signal wire length                  681,983 um       682,071 um
Power on the workload, TT           178.28 mW        178.23 mW
Router violations, DRC markers      0, 0             0, 0
==================================  ===============  ===============

The frozen check held ports, pins, pin order, outline, base layers and
clock tree to the base, and the layers M6 to M9 and V5 to V8.
