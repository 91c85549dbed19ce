===============================
Run 03: first whole sign-off
===============================

The first whole run of ``signoff run signoff/rmm.toml`` on the routed
layout of run 02, rebuilt at commit a9a6610 (R = 5 as the RTL default),
took 45 minutes on 8 cores. Of 33 checks, 25 passed, 5 had nothing to judge
and 4 failed.

=========  =================================================================
Check      Result
=========  =================================================================
slack      pass, setup +32.9 ps, hold +4.2 ps (FF), 67,648 endpoints
clocks     pass, skew 34.5 ps, latency 317 ps, clock slew 26.5 ps
drc, lvs   pass; 83,716 markers in 14 rules that stock blocks also break
ir, power  pass, 178.4 mW on the workload; SRAM power from the 2.5 mW estimate
mutants    pass, with two survivors (see below)
coverage   pass
gatesim    fail, every run
structure  fail, 16 constant outputs and 66 unread inputs not listed
crossings  fail, 697 paths between clk and axil_clk with no entry
record     fail, no runs/signoff.csv yet
=========  =================================================================

Diagnosis and fixes
===================

gatesim: every gate-level run failed at cycle 0 with "AXI4-Lite B response
without an accepted write". The netlist starts from a random state, and the
bench's response checks ran before the AXI4-Lite reset had been sampled. The
bench now judges outputs only from the fourth cycle of reset on (commits
eaf8964 and the one after). The design was not changed.

structure: the listed items are true of the design. Bits 127:84 of a
detection word carry no field, address bits 1:0 and write data bits 31:16
are not needed by word-aligned registers of at most 16 writable bits, result
bits 31:20 are zero by the format and every response is OKAY. They now stand
under ``[[allow]]`` with these reasons.

crossings: the two clocks come from one source with a fixed phase, and the
specification times every path between them as synchronous. The
configuration now declares them related, and the check then leaves those
paths to timing, where they pass.

record: the next whole run writes runs/signoff.csv with ``--record``.

Mutants: two survived. One holds ``stall_q`` at 0 in the drain counter's
next state (rtl/rmm_ingress.sv), the other holds a lane's ``product_valid``
at 1 (rtl/rmm_lane.sv). Both are being answered with a better bench case.
