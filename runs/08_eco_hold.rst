=====================================================
Run 08: hold repair of the ECO stage, planted miss
=====================================================

The hold-repair branch of ``flow/eco_apply.tcl`` had not run in release 1.1,
since hold met at both corners after the ECO (design review item RF-10). It
was run once on a scratch build with a planted hold miss, from the
development build of commit 969fd85. The released ECO
database and its sign-off were left as they are.

1 Plant and commands
====================

A scratch copy of the functional constraints raises the hold uncertainty of
``axil_clk`` from 8 ps to 24 ps. That is the domain the ECO touches, and it
took 23 of its 1,641 endpoints below zero at FF on the extracted ECO layout,
the worst at -3.5 ps. SS kept 23.3 ps. The stage ran from the project root
with the command line of ``make eco-apply`` on 4 threads, with ECO_START and
ECO_TARGET set to the released start database and target netlist, and
RESULTS_DIR, REPORTS_DIR and SDC_FILE set to the scratch folder and the
scratch constraints. The result was then checked by ``signoff run`` with
``--only frozen`` and a scratch copy of ``rmm_eco.toml`` whose def and gds
name the scratch outputs.

2 Faults found and fix
======================

The first run ended with exit 0 but did not repair hold. The released rows
are full of fill, so the repair found 484 endpoints under the 10 ps margin
and placed no buffer, since it found no free site in the rows.
It still removed the wires of 9 nets, which were routed again, and the saved
layout missed hold at FF by 3.5 ps. With the fill taken out first, a second
run placed 483 buffers but resized 5 released hold buffers from BUFx2 to
BUFx4. The fill put back then overlapped them, and the placement check
stopped the stage.

The branch now takes out every fill cell before the repair and passes the
list to ``place_new_cells``, which puts back each one that no buffer
covers. Released cells are marked do-not-touch during the repair and the
mark is lifted afterwards. The fill check in ``place_new_cells`` compares
each fill cell only with the new cells in its own rows, since the whole
fill of the block is now checked. The released run takes no hold branch,
and the stage without the plant gave a final DEF equal byte for byte to
that of release 1.1, with the same summary lines (1 cell added, 6 nets
routed again, 0 router violations). The check ``frozen`` on that DEF gave
the released figures, ``cells_added=1`` and ``nets_rerouted=6``.

3 Results
-----------

The third run added 488 hold buffers (468 BUFx2 and 20 BUFx4, all RVT). The
repair placed them on legal sites, and detailed placement with every
released cell locked moved none of them. Of the 532,774 fill cells,
531,312 went back under their own names and 365 new ones filled the gaps.
The router took 976 nets again, cleared 29 M2 violations of its first pass
and ended with 0. The stage took 60 s and 2.6 GB. The table below gives
the stage's own slacks under the planted constraints.

==============  ==============  ==============  ==============
Corner          Hold before     Hold after      Setup after
==============  ==============  ==============  ==============
SS              +23.3 ps        +23.3 ps        +22.6 ps
FF              -3.5 ps (23)    +9.8 ps (0)     +158.6 ps
==============  ==============  ==============  ==============

The check ``frozen`` passed all six items with these figures::

    PASS  frozen       6 of 6 items passed
    figures: cells_added=489 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=996

The 996 nets are the stage's 982 and 14 whose pins did not change but whose
wires the router changed while it cleared its violations. The repair aims
every endpoint under the 10 ps margin, not only the 23 that missed, so a
small miss costs hundreds of buffers. The goals of ``rmm_eco`` and the
other checks were not run on this layout.

4 Stop on a hold miss
=====================

The first run showed that the stage ended with exit 0 on a layout that
still missed hold. The stage now ends with an error when hold is negative
at either corner after the ECO. The released ECO meets hold at both
corners, so its result is unchanged.
