=====================================
Run 01: first synthesis and lane count
=====================================

The first synthesis of the whole design was made at the planned R = 4 and
again at R = 5, with the project's synthesis script at SS, LVT base, registers
kept, and the instantiated clock gates kept. Each count below is the tool's
cell report by unit (build/rmm/synth/units.txt).

The table below gives the counts of one lane and of the whole block.

=============================  ==========  ==========
Figure                         R = 4       R = 5
=============================  ==========  ==========
Cells of one lane              9,671       9,663
Flip-flops of one lane         2,312       2,312
Cells outside the lanes        9,760       10,355
Synthesized cells              48,444      58,670
Standard-cell area, with scan  8,615 um2   10,438 um2
Macro area                     22,472 um2  28,090 um2
Centre channel at 63 %         13.4 um     32.9 um
Placed cells (3_place)         52,738 [1]  63,684
=============================  ==========  ==========

[1] on a trial outline at 58.6 % utilization, since 63 % does not close.

Diagnosis
=========

The lanes came out near 9,700 cells against the plan's 11,000 to 13,000, so
the standard-cell area is about 70 % of the planned 12,000 um2. At 63 %
utilization and 1.5:1 the core of R = 4 is 181 um tall, and two 84 um macro
rows leave a centre channel of 13.4 um, under the 14 um plus halos that the
floorplan rule of the design review (DR-5) asks for. The outline rule therefore
fails at R = 4 whatever the halos.

At R = 5 the core is 301.5 x 200.9 um, the centre channel 32.9 um and the pin
channels 23.2 um, and every floorplan check passes. Its placed count of 63,684
is also the nearest to the 85,000 of the plan among the values whose floorplan
closes (R = 2 and 3 fail the macro rows outright).

Decision
========

R is set to 5, with 20 macros, which the requirements accept (2 to 5 lanes, 8
to 20 macros). The planned size is corrected to the measured one: about
59,000 synthesized and 64,000 placed cells before the clock tree and repair.
No function was added or removed.

Placed timing at SS, R = 5 (3_place, ideal clocks, placement parasitics):
setup WNS -1.4 ps, TNS -1.4 ps, hold -4.6 ps before repair, utilization
63.6 % with scan flops. The trial clock tree (4_cts) gave 327.2 ps of insertion
and 40.4 ps of skew over all 15,132 sinks of both clocks, SRAM clock pins
included.
