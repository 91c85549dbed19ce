=====================================
Run 02: clock tree, routing and views
=====================================

The first pass from the placed database (run 01, R = 5) to the routed GDS and
the hand-off views, at commit 626a23b, with ``make final gds views`` on 8
threads. The whole flow from synthesis takes about four minutes.

Trial tree and its fault
========================

On the trial tree almost all of the 15,132 sinks sat behind the 101 clock
gates, and each gate stood near the root. A gate's clock then arrived about
150 ps before its registers' clock, so its enable lost that time, and the
enable paths from the stall failed by up to 277 ps after the tree.

The tree stage now copies each gate once for every group of at most 24
registers within 20 um, so that the copies sit at leaf level (1,068 copies),
and keeps the gates fixed until the tree is built. The builder then joined
gates up to 100 um apart under one buffer, which gave 80 ps of clock slew at
SS. Tree buffers are now at most 60 um apart, for about 30 ps more insertion.

Results
=======

The table below gives slack in ps at each stage (flow's own timing, SS with
maximum RC and FF with minimum RC, 5 % OCV).

==============================  =============  =======  ========  =======
Stage                           SS setup WNS   SS hold  FF setup  FF hold
==============================  =============  =======  ========  =======
Tree, before repair             -804           -71
After tree repair               +7.3           +11.7    +130.4    +9.8
Global route, after repair      +18.4          +22.3    +145.1    +10.1
Detailed route, extracted       +24.8          +22.3    +153.8    +6.5
==============================  =============  =======  ========  =======

Global routing left no overflow on real capacity, and detailed routing ended
with 0 router violations (6,667 after the first pass). The stall and
broadcast paths meet setup with at least 114 ps to spare and carry no
exception. Of 70,295 cells, 8.5 % are SLVT, 16.6 % LVT and 74.9 % RVT. Cell
area is 40,208 um2, 66 % of the core with the macros.

The clock report over every sink of both clocks, SRAM clock pins included,
on the extracted final layout:

======  ==============  =========  ===============
Corner  Insertion (ps)  Skew (ps)  Worst slew (ps)
======  ==============  =========  ===============
SS      328.6           34.6       55.4
TT      244.9           25.1       43.2
FF      197.8           20.5       38.0
======  ==============  =========  ===============

Open after this run: the fast-corner hold margin is small (6.5 ps here), and
the equivalence of the routed netlist with the RTL had not been proved, since
the copied clock gates are new instances.
