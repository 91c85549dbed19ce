.. ----------------------------------------------------------------------------
.. index.rst : table of the layout and sign-off runs
.. ----------------------------------------------------------------------------

=========
rmm runs
=========

The table below lists every run that decided something. Slack is in ps at
SS with 5 % OCV (hold also at FF), overflow is global-routing overflow on
real capacity, DRC counts router violations, and area is standard-cell area
in the layout.

====  ========  ==================  ==========  =====  ======  ==========  ========  ===  ==========
Run   Commit    Stage reached       Lanes       WNS    TNS     Hold SS/FF  Overflow  DRC  Area (um2)
====  ========  ==================  ==========  =====  ======  ==========  ========  ===  ==========
01    d19f75f   placement (trial)   4           +1.4   0       -4.6 / -    -         -    8,615 [1]
01    d19f75f   placement           5           -1.4   -1.4    -4.6 / -    -         -    10,438 [1]
02    626a23b   routed, views       5           +24.8  0       22.3 / 6.5  0         0    40,208 [2]
03    a9a6610   whole sign-off      5           +32.9  0       21.4 / 4.2  0         0    11,870 [3]
04    bb71d7b   whole sign-off      5           +24.5  0       22.9 / 8.5  0         0    12,052 [3]
05    304e407   ECO, sign-off [4]   5           +24.5  0       22.9 / 8.5  0         0    12,053 [3]
====  ========  ==================  ==========  =====  ======  ==========  ========  ===  ==========

[1] synthesized area with scan flops, before placement. [2] all cells
including taps and fill. [3] the sign-off's cell_area_um2, without fill,
decap and taps. [4] the release 1.1 ECO on the layout of run 04, with the
whole sign-off of both ``rmm`` and ``rmm_eco`` under the release bars.

Records: 01_sizing.rst (first synthesis and the lane count),
02_first_route.rst (clock tree, routing and views), 03_first_signoff.rst
(the first whole sign-off run), 04_closure.rst (the sign-off of a clean
checkout, SIGNOFF PASS), 05_eco.rst (the release 1.1 ECO and the sign-off
of both configurations). Run 04 was built from a clean clone of its commit
with ``make signoff SIGNOFF_FLAGS=--record``, which also wrote signoff.csv.
The rows of ``rmm_eco`` in signoff.csv come from a whole sign-off of the
development build of the same sources with ``--record``, and run 05 was held
to them.

The files in excerpts/ are copied from run 04. Those of the sign-off come
from ``make excerpts`` (scripts/signoff_excerpts.py), the timing and Vt mix
reports from ``make views`` (flow/view_timing.tcl, scripts/vt_mix.py), and
layout.png from ``make layout-picture`` (scripts/layout_picture.py).
