.. ----------------------------------------------------------------------------
.. 14_spare_base.rst : spare cells in the compact base and its closure
.. ----------------------------------------------------------------------------

=================================================
Run 14: spare cells in the compact derivative
=================================================

The compact derivative of release 1.3 was built again with spare cells in
its base layers, in the development build of commit 32a5ef1 with 8 threads
(``make compact-final compact-checks``), and signed off whole as run 14b.
Its RTL, constraints, outline, pins and floorplan are release 1.3's.

1 Spare set
===========

The placement stage of the derivative (``flow/rmm_compact/place.tcl``)
sources ``flow/rmm_compact/spare_cells.tcl`` after global placement and
scan stitching, ahead of repair and legalization. The script finds the
floorplan regions from the macros, as the density report does, moves each
region's sides in past the macro halos, and gives each region one group
for every pitch square of its rows. A region whose density after global
placement is 62 % or more gets a pitch of 12.5 um in place of 10.4 um, so
it keeps fewer groups. Each group stands in two rows:

=====  ===================================================================
Row    Cells
=====  ===================================================================
1      SDFHx1, INVx1, INVx1, INVx2, BUFx2
2      NAND2x1, NOR2x1, AOI22x1, OAI22x1, XNOR2x1, TIEHIx1, TIELOx1
=====  ===================================================================

Every input is tied to the group's own tie-low cell. Outputs stay open.
Gates, tie cells and tie nets are dont_touch. The flop is clocked from the
nearest ungated ``clk`` net, so the tree builder builds its branch, and is
left free of dont_touch. It is created after the stitch, so no chain takes
it. The site report of the stage is below::

    region         rows um2  density  pitch groups
    front            3084.9    48.0%   10.4     30
    lane0_bottom     1255.3    59.4%   10.4     12
    lane0_centre      820.9    65.5%   12.5      4
    lane1_top        1255.7    65.3%   12.5      8
    lane2_bottom     1255.3    62.4%   12.5      8
    lane2_centre      820.9    65.7%   12.5      4
    (eleven regions at 10.4 um with 10 or 12 groups each)
    groups 180, cells 2160, area 236.2 um2

The 236.2 um2 are 2.0 % of release 1.3's 12,026.1 um2 of cells. The spare
check (``scripts/check_spares.py`` in ``make compact-checks``) read the
final layout: 180 complete groups, no spare output on a net, every spare
input on its group's tie-low net, every spare clock pin on a ``clk`` tree
net, 15,293 scan flops of which 15,113 are in the 16 chains and 180 are
the spare flops, and every placed cell within 10.02 um of a group (the
farthest is ``lanes[3].lane._6760_``). The check failed as it should on
each case of ``make spare-cases``.

2 Failed first build
====================

The first build (run 14a) stopped at the floorplan check of the placed
layout::

    FAIL scan_chains            180 scan flops on no chain
    FAIL scan_enable            15237 enable pins reached from scan_en, 180 from elsewhere

The check counted the spare flops as scan flops. It now takes the flops
that the derivative's settings name as spare (``spare_*_flop``) apart,
fails a chain that reaches one, and counts their tied enables apart. In
the configurations without spares the check is unchanged. The second
build passed it::

    PASS scan_chains            16 chains of 955 ... 954 954 790 flops, 180 spare flops apart
    PASS scan_enable            15237 enable pins reached from scan_en, 0 from elsewhere, 180 spare flops tied off it

3 Closure
=========

The base closed without a change of setting. The table below sets its
figures beside release 1.3's (run 13). Slack, power, drop, cell area and
placed cells are the sign-off's, the clock figures the project's clock
report at SS on the extracted layout.

==================================  ===============  ===============
Figure                              Release 1.3      Run 14b
==================================  ===============  ===============
Setup, ``func``, SS                 +29.10 ps        +31.95 ps
Hold, ``func``, SS / FF             +21.97 / +9.08   +25.75 / +8.59 ps
Setup, ``shift``, SS                +5,336.0 ps      +5,357.9 ps
Insertion delay, SS                 326.5 ps         348.7 ps
Skew, SS                            46.8 ps          45.4 ps
Clock slew, SS / TT / FF            55.2 / 46.1 /    53.8 / 44.0 /
                                    44.1 ps          40.9 ps
Placed cells                        72,484           73,891
Cell area                           12,026.1 um2     12,198.7 um2
Utilization (sign-off)              76.12 %          76.45 %
Power on the workload, TT           177.43 mW        178.28 mW
Leakage, TT                         2.692 mW         2.690 mW
Clock power, TT                     13.48 mW         14.16 mW
Static IR drop, worst rail          1.61 %           1.38 %
Router violations, DRC markers      0, 0             0, 0
==================================  ===============  ===============

The 180 spare flops add sinks across the whole floor. Insertion delay rose
by 22 ps and the clock power by 0.7 mW, and the clock slew at every tree
pin stayed under the 60 ps of specification section 10.4. The spares'
leakage is within the run-to-run change of the rest of the layout.

Run 14b, the whole sign-off of this build, passed 29 checks. It failed
only ``frozen``, whose start layout is release 1.0's routed layout, which
this build had not made. The sign-off's ``constrained`` and ``clocks``
checks passed, so the spare flops are neither unclocked nor unconstrained
to them, and the groups keep their flip-flop (design review ME-3).
