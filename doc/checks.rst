.. ----------------------------------------------------------------------------
.. checks.rst : the project's own checks and what CI runs
.. ----------------------------------------------------------------------------

=======================================
Radar map-matching engine: own checks
=======================================

The sign-off command judges each configuration against its locked limits.
The project's own checks measure the targets that it does not, hold each
layout to its floorplan, pins and spare cells, prove the flow's netlists
equal to their RTL and guard the stages of the metal ECO. ``make signoff``
runs them with the sign-off of each configuration, and ``make ci`` runs
most of them on every landing, as section 7 states.

1 Simulation checks
===================

``make own-tests`` runs the four simulation checks of release 1.0, which
the table below lists.

=================  ==============================================================
Check              What it runs
=================  ==============================================================
tests/xstate       four-state reset check
tests/latency      latency from FIFO entry to update, in every lane
tests/xmodel       the bench, which must fail on an SRAM model without read-data
                   hold
tests/scan         a shift through every chain of the final netlist
=================  ==============================================================

The table below gives the simulation checks of the other configurations.

================================  ==============================================================
Target                            What it runs
================================  ==============================================================
``make eco-own-tests``            the four-state check on the patched RTL of release 1.1 and
                                  the scan shift through the ECO's final netlist
``make grade-own-tests``          the four checks on the grade's RTL and final netlist
``make compact-own-tests``        the four checks on the derivative's final netlist
``make compact-eco-own-tests``    the four-state check on the patched RTL, the change's bench
                                  cases (tests/compact_eco) on the ECO's final netlist, where
                                  they must pass, and on the base's, where they must fail, and
                                  the scan shift through the ECO's final netlist
``make compact-grade-own-tests``  the four checks on the compact grade's final netlist
``compact-grade-eco-own-tests``   the same as ``make compact-eco-own-tests``, on release 1.6's
                                  patched RTL and the ECO's and the grade's final netlists, at
                                  the grade's period of 0.625 ns
``make grade-xstate-ready``       four-state case of an unknown ``m_res_tready``
================================  ==============================================================

2 Layout checks
===============

The layout checks read the placed or final layout and its reports. The
table below lists the scripts.

==============================  ================================================================
Script                          What it checks
==============================  ================================================================
scripts/check_floorplan.tcl     the floorplan and scan targets on a saved layout, among them
                                the core utilization and the scan chains
scripts/region_density.tcl      placed cell density by floorplan region
scripts/clock_report.tcl        insertion delay, skew and slew of the clock trees
scripts/check_route.py          router violations and corner slack of the routed block
scripts/vt_mix.py               the Vt mix, counting flip-flops and clock gates by threshold
                                apart
scripts/compare_pins.py         every pin and the die against a reference layout
scripts/check_pin_plan.py       every pin's side, the layer of its side (M4 west and east, M5
                                south), its order and its scaled place against release 1.0
scripts/check_spares.py         the spare cells, listed by kind and region, with the largest
                                distance from a placed cell to a group
==============================  ================================================================

The spare check fails a spare output on a net, a spare input off its
group's tie-low net, a spare clock off the ``clk`` tree and a spare flop in
a chain. The view read-back reads the hand-off views back with the router
and the timer.

Each derived layout runs its layout checks under one target, which the
table below lists.

=============================  =================================================================
Target                         What it runs
=============================  =================================================================
``make grade-checks``          the grade's clock trees in both modes at each corner, the
                               floorplan check on its final layout and the comparison of every
                               pin and the die with release 1.0 (scripts/compare_pins.py)
``make compact-checks``        the derivative's clock trees in both modes at each corner, the
                               floorplan check on its final layout against the derived outline,
                               the pin plan check and the spare check
``make compact-grade-checks``  the compact grade's clock trees in both modes at each corner, the
                               floorplan check on its final layout, every pin and the die
                               against the compact base's final layout (scripts/compare_pins.py)
                               and the spare check
=============================  =================================================================

3 Equivalence proofs
====================

The targets in the table below prove the flow's netlists equal to their
RTL.

==============================  ================================================================
Target                          What it proves
==============================  ================================================================
``make equiv-final``            release 1.0's final netlist equal to the RTL
``make eco-equiv``              the ECO's final netlist equal to the patched RTL
``make grade-equiv``            the grade's final netlist equal to its RTL
``make compact-equiv``          the derivative's final netlist equal to its RTL
``make compact-eco-equiv``      the metal ECO's final netlist equal to the patched RTL
``make compact-grade-equiv``    the compact grade's final netlist equal to its RTL
``make gr1-proof``              the grade's reduction unit equal to release 1.1's
==============================  ================================================================

``make gr1-proof-cases`` plants four faults in the grade's review proof.

4 Derivations
=============

The derivations retime or measure a released layout before a new one is
built from it. The table below lists them.

==================================  ============================================================
Target                              What it gives
==================================  ============================================================
``make grade-derivation``           the released layout retimed at 1.6 GHz, by class
``make compact-derivation``         density and routing demand by region, release 1.0 against
                                    the derivative's trial
``make compact-grade-derivation``   the compact base retimed at 625 ps, by class, and the stream
                                    inputs' trade between setup at SS and hold at FF
                                    (scripts/port_padding.tcl and scripts/port_padding.py)
==================================  ============================================================

The class tables of both grade derivations come from
scripts/retime_paths.tcl. ``make port-padding-cases`` shows the padding
trade failing on lists whose endpoints differ, on a short line and on a
list without its header.

5 Metal ECO
===========

The metal ECO's stage fails where the spare map (scripts/spare_map.py)
finds a tapped net with wiring on V5 or above, and where its route leaves
a net unrouted, a shape above M5 or a router violation. It also fails
where the compare of its layout with the base
(scripts/metal_eco_compare.py) finds a component moved or a shape changed
on V5 or M6 to M9, or a net rerouted that the patch does not change.
``make compact-eco-masks`` reads the masks that the ECO changes from both
streams and fails where a held mask differs.

Release 1.6's metal ECO on the compact grade (``make compact-grade-eco``)
runs the same steps and four of its own. After the edit, and before the
route, the edited layout is timed in the grade's tree with the grade's
constraints, setup at SS and hold at FF on placement estimates
(flow/rmm_compact_1600/metal_eco_timing.tcl), and the stage stops on any
negative slack on a new or tapped net, or on a slew, load or fanout limit
missed on one. Before the scratch route, scripts/metal_eco_keepout.py
adds routing blockages beside the clock roots' wires near the changed
nets, so that the router keeps their non-default spacing, which the
splice checks again. After the final database is read from the spliced
DEF, flow/rmm_compact_1600/metal_eco_marks.tcl carries the grade's netlist
area and dont_touch marks over, and fails where a marked cell or net is
missing. ``make compact-grade-eco-timing`` times every endpoint of the
grade and of the ECO layout with their extracted parasitics
(scripts/endpoint_slacks.tcl) and fails on a negative slack or an
endpoint in one list only (scripts/slack_moves.py), and compares the two
layouts' Liberty models arc by arc (scripts/compare_port_models.py),
failing on an arc apart by more than 0.5 ps outside the ports that the
ECO is known to move. ``make compact-grade-eco-checks`` runs the
floorplan check on the final layout and the spare check with the spares
taken listed apart (``--taken``); without that list the spare check must
fail. ``make compact-grade-eco-derivation`` lists the places of the
tapped cells (scripts/cell_places.py), the layers of the tapped nets and
the track use in the change's boxes (scripts/eco_track_use.tcl).

6 Bad-input cases
=================

The case targets below show each check failing on bad inputs.

- ``make spare-cases`` for the spare check, and ``make spare-chain-fault``
  for the floorplan check on a spare flop taken into a chain.
- ``make spare-map-cases`` for the spare map, and ``make metal-eco-cases``
  for the compare of the ECO layout with the base.
- ``make metal-eco-stop-cases`` for the route session on a net left
  unrouted and on a shape above M5, and the final session on an unwired
  net.
- ``make gds-masks-cases`` for the mask compare on a held mask changed and
  on a stream cut short.
- ``make metal-eco-timing-cases`` for the timing stop on a negative
  setup slack at SS, a negative hold slack at FF and a spare driving
  200 fF; ``make slack-moves-cases`` for the endpoint comparison on a
  missing endpoint, a negative slack, a short line and a missing header;
  ``make port-models-cases`` for the model compare on a value moved by
  0.6 ps, a missing pin and a line it cannot read; ``make
  eco-report-cases`` for the place listing on a missing cell and the track
  use on a box without its corners.
- ``make port-padding-cases`` for the padding trade (section 4), and
  ``make gr1-proof-cases`` for the grade's review proof (section 3).
- The bad-input cases of the floorplan, Vt mix, read-back and excerpt
  checks, of the path-class table and the pin comparison, and of the pin
  plan check.

7 Landing checks
================

``make ci`` is the test command of CI. It does not run a whole sign-off.
Beside release 1.0's flow and ``make own-tests`` it runs
scripts/check_floorplan.tcl, scripts/region_density.tcl,
scripts/clock_report.tcl, scripts/check_route.py, the view read-back and
the bad-input cases of the floorplan, Vt mix, read-back and excerpt
checks, and the bench, layout and equivalence of the ECO of release 1.1.
It also runs ``make early``, which judges the constraints and taps on the
placed layout. Each derived layout has its own early check on its placed
layout (``make grade-early``, ``make compact-early`` and ``make
compact-grade-early``), which CI runs with its flow.

Beside the release's flow, once the release's layout is stitched, CI runs
the grade's sign-off checks of lock, design and bench, its flow through
detailed routing and the views with ``make grade-checks``, its early
check, its equivalence proof, its own tests, and the bad-input cases of
the path-class table and the pin comparison, then the grade's review proof
with its planted faults and the four-state cases of the result ready.
Beside them it runs the same steps for the compact derivative, with
``make compact-checks`` and the bad-input cases of the pin plan check.
The spare, spare map, metal ECO, stop and mask cases of section 6 run
with the metal ECO's function, stage, proof and own checks after the
derivative's flow.

CI runs the compact grade's sign-off checks of lock, design and bench, its
flow through detailed routing and the views with its checks, its early
check, its equivalence proof, its own tests, the derivation and the
padding cases, beside the derivative's steps once the compact base is
stitched. After them it runs release 1.6's metal ECO: its sign-off checks
of lock, design and bench, the ECO stage with its timing stop and compare
(``make compact-grade-eco-views``), its equivalence proof, its own tests,
``make compact-grade-eco-checks`` and ``make compact-grade-eco-timing``,
and the cases of its own steps. The mask compare of both ECOs takes
minutes and is left to ``make signoff``.
