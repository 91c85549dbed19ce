========================================================
Run 10: compact outline, derivation and trial placement
========================================================

The compact derivative lays the 1.44 GHz block of release 1.1 into a die
of at most 56,000 um2 at 1.5:1. This record derives the outline, the
regions and their cell-area budgets from the goal and from release 1.0's
placement, gives the routing demand of release 1.0 by region and layer,
and records the trial placement and global route at the derived outline,
which was read before the floorplan was committed. Release 1.0's figures
come from its development build of commit bb71d7b (the sources of run 04).
The trial is the development build of the derivative's tree
(``make compact-place`` and ``make compact-global-route``). Its floorplan
and placement equal those of commit f8099ac, whose tree stage adds the
leaf-net split of run 11, and the global-route figures of section 4 are
those of f8099ac's build. The trial's own first global route, before the
split, had +24.4 ps of setup at SS, +10.0 ps of hold at FF and 7 tracks
over capacity at the same place. ``make compact-derivation`` gives the
tables of sections 2 to 4.

1 Outline
=========

With release 1.0's die margins (3.24 um west and east, 2.16 um south and
north), rows on a 2.16 um grid and columns on 0.432 um, the tallest core
whose die stays within the goal at 1.5:1 is 187.92 um. The next row step,
190.08 um, gives a die of 291.600 x 194.400 um (56,687 um2), over the goal.
The table below gives the derivation in the form of the specification,
section 10.1, with the cell area of the derivative's synthesis of the
release 1.1 RTL and every flip-flop counted at its scan twin's area.

================================  =========================================  ==============
Quantity                          Derivation                                 Value
================================  =========================================  ==============
Cell area with scan flops         synthesized netlist, 15,113 flops          10,445.0 um2
Macro area                        20 x 16.72 x 84.0                          28,089.6 um2
Core height H                     tallest on 2.16 um within the goal         187.920 um
Core width W                      1.5 H, snapped up to 0.432 um              282.096 um
Die                               W + 6.48 by H + 4.32                       288.576 x 192.240 um
Die area                          at most 56,000 um2                         55,476 um2
Die aspect                                                                   1.501
Core area                         W x H                                      53,011 um2
Utilization                       (cells + macros) / (W x H)                 72.69 %
Centre channel                    H - 2 x 84.0                               19.920 um
================================  =========================================  ==============

The floorplan script sizes the front strip from its units' area at 60 %
density plus one halo (17.712 um) and gives the lane columns what is left
on the 0.432 um grid, so the front strip takes the remainder of 18.576 um.
The reduction unit needs less than half the shortest tapped row at that
density and has no strip of its own, as in release 1.0. The top macro row
stands 0.024 um below the core edge, which leaves 19.896 um between the
macro rows.

==========================  ======================  ======================
Region                      Release 1.0             Compact
==========================  ======================  ======================
Core                        301.536 x 200.880 um    282.096 x 187.920 um
Front strip                 18.576 um               18.576 um
Lane column                 56.592 um               52.704 um
Pin channel                 23.152 um               19.264 um
Pin channel between halos   18.832 um               14.944 um
Centre channel              32.880 um               19.920 um
==========================  ======================  ======================

The pin channels keep 14.94 um of rows between the halos of 2.16 um,
above the 14 um rule, and the front strip could grow by 4.3 um before they
fall under it.

2 Density budget on rows net of halos
=====================================

The table below gives the row area of each region as the region density
report counts it, net of the rows that the macro halos remove, with the
placed cell area of release 1.0 at placement, and the budget of the compact
floorplan for the same cells. Both sides leave out the tap cells. The
report's cell column leaves out every cell of the kit's well-tap class, and
each density of the table is that column over the rows. The report's own
density column adds the taps back, which gives 25.9 % for release 1.0's
front strip against the 24.7 % below. The budget counts on no recovery of
cell area, so the input hold buffers and the leaf-level clock-gate copies
stay.

============  ==========  ==========  ========  ==========  ==========  ========
Region        Rows 1.0    Cells 1.0   Dens.     Rows        Budget      At
              (um2)       (um2)       1.0       compact     (um2)       budget
============  ==========  ==========  ========  ==========  ==========  ========
Front strip   3,358.3     830.0       24.7 %    3,117.6     1,620       52 %
Pin channels  15,787.5    5,504.9     34.9 %    12,521.0    6,510       52 %
Centre        8,394.5     4,498.8     53.6 %    4,340.5     2,700       62 %
All           27,540.3    10,833.7    39.3 %    19,979.1    10,830      54 %
============  ==========  ==========  ========  ==========  ==========  ========

The centre channel keeps about half its rows, and at release 1.0's share
of the cells it would stand at 104 %. The budget gives it 62 %, the
placer's usual ceiling, so about 1,800 um2 must leave it, and spreads the
rest over the pin channels and the front strip at one density, 52 %. The global placer's target density
is 0.68, above the 54 % average, so that the average can meet it and the
regions can differ.

This section first said that release 1.0's densities counted taps and the
budget's did not (design review item RF-16), and the table is restated on
that point only. Its figures were net of taps on both sides and stand as
they were. The region density reports regenerated from the placements of
run 13's build by ``scripts/region_density.tcl``, run as ``make density``
runs it (for the derivative in its own tree, as ``make compact-place``
does), give every figure of the table. The single-region densities of
section 4 had been read from the report's density column, which counts
taps, and are restated net of taps.

3 Routing demand
================

Demand is read from the global router's guides. Each guide holds one track
of its layer through one routing cell, so a region's demand is the length
of its guides and its capacity the length of its tracks less the router's
layer adjustment. The measure counts a pin-access guide on M2 and M3 as a
whole track and so runs above the router's own usage figure, which is
18.7 % for release 1.0 and 22.3 % for the trial over all layers. The table
below gives usage by region and layer for release 1.0, for release 1.0's
demand set against the compact region's capacity, and for the trial.

==============  ======  ======  ======  ======  ======  ======
Region, case    M2      M3      M4      M5      M6      M7
==============  ======  ======  ======  ======  ======  ======
Centre, 1.0     82 %    91 %    73 %    31 %    41 %    25 %
Centre, scaled  146 %   161 %   131 %   56 %    73 %    45 %
Centre, trial   90 %    96 %    76 %    34 %    43 %    25 %
Pins, 1.0       45 %    65 %    42 %    28 %    18 %    23 %
Pins, scaled    55 %    78 %    51 %    34 %    22 %    28 %
Pins, trial     65 %    93 %    56 %    42 %    23 %    37 %
Front, 1.0      31 %    37 %    24 %    8 %     6 %     7 %
Front, trial    52 %    68 %    41 %    20 %    9 %     18 %
Macros, trial   0 %     0 %     0 %     2 %     14 %    4 %
==============  ======  ======  ======  ======  ======  ======

Release 1.0's centre-channel wiring does not fit the compact centre on any
layer up to M4, which confirms that its logic must move. In the trial the
centre channel carries 0.59 times release 1.0's M3 demand, and the pin
channels, which carry the map write data to all 20 macros and the column
select behind each SRAM read, take 1.19 times theirs. M5 to M7 keep more
than half their tracks in every region.

4 Trial placement and global route
==================================

The trial placement at the derived outline gave the region densities
below. The committed floorplan is the trial's: release 1.0's arrangement
with its halos of 2.16 um and its macro orientations. Neither rotated
macros nor a third macro row was tried, since the trial met the budget
and its global route left overflow only beside one macro.

============  ==========  ==========  ========
Region        Rows (um2)  Cells       Density
============  ==========  ==========  ========
Front strip   3,117.6     1,464.0     47.0 %
Pin channels  12,521.0    6,662.2     53.2 %
Centre        4,340.5     2,707.9     62.4 %
============  ==========  ==========  ========

The picture below shows the trial placement (``scripts/layout_picture.py``
on the placed layout), in the style of the release's picture.

.. image:: trial_compact.png
   :width: 640

The densest single regions are lane 0's share of the centre (67.7 %) and
lane 2's (66.2 %), and the sparsest is lane 4's bottom pin channel
(30.1 %). The units that left the centre channel are the register slave
(360 to 1 um2), the reduction unit (167 to 30 um2), the ingress (128 to 3
um2) and the rotator and address logic of lanes 0, 2 and 4 (2,055 to 847
um2), which moved into the mouths of their pin channels. Lane 0 puts 435
um2 into the front strip beside it. Lanes 1 and 3 keep 652 and 1,097 um2 in
the centre.

The trial's global route ends with 8 tracks over capacity in 7 of its
170,522 routing cells (4 on M2 and 4 on M6), each by one or two tracks.
All 7 lie at the south edge between x = 57.0 and 58.1 um and below y = 7
um, where the last AXI4-Lite pins meet the halo of lane 0's bottom-right
macro. The router puts 0.3 % of the die above what detailed routing can
fill, the tightest cell being at the top edge near x = 163 um (106 %).
The router's usage is 22.3 % against
18.7 % for release 1.0. Setup at SS was -20.2 ps at placement and +14.8 ps
after repair on the global routes, with hold +10.1 ps at FF. Release 1.0
had -66.6 ps and +24.4 ps at the same points.

5 Expected and measured figures
===============================

The die is 6.3 % narrower and 6.3 % lower, so the stall, broadcast and
clock spines shorten by about 6 %. The table below gives the estimate
made from release 1.0's figures and what the trial and the routed layout
of run 11 measured.

====================================  ====================  ====================  ====================
Figure                                Release 1.0           Estimate              Compact
====================================  ====================  ====================  ====================
Insertion delay, SS, project script   320.9 ps              about 310 ps          326.5 ps (run 11b)
Skew over every sink, SS              37.7 ps               under 40 ps           46.8 ps (run 11b)
Stall to SRAM enables, SS             +87.9 ps              about +95 ps          +141.9 ps (run 11b)
Stall to clock-gate enables, SS       +94.1 ps              about +100 ps         +103.9 ps (run 11b)
Operand broadcast, SS                 +131.8 ps             about +135 ps         +133.3 ps (run 11b)
Static IR drop                        1.26 %                about 1.3 %           see run 11
====================================  ====================  ====================  ====================

Insertion delay and skew came out above the estimate. The denser floor
spreads the clock gates of one leaf net further, and the leaf-net split of
run 11 adds a buffer beside the driver of the nets it splits. Both stay
within their limits of 380 ps and 60 ps.
