==========================================
Radar map-matching engine: design review
==========================================

The architecture was reviewed against the requirements before design work,
by working concrete cases through it. A second review of the fix for DR-1
added DR-12, and DR-13 is a fault of the first draft of that fix. RF-1 to RF-5
were found after RTL freeze, RF-1 in the APPLY status of the RTL and the
others in the checks and records that come with the layout. RF-6 to RF-8
were found after release 1.0, RF-6 in the AXI4-Lite reset of the RTL and the
others in the README and the run records. SG-1 to SG-4 were found in the
plan of the 1.6 GHz speed grade before its first run, and RF-9 and RF-10
in the records and the ECO flow of release 1.1. GR-1 is the grade's one
RTL change, reviewed by an engineer other than its author. CO-1 to CO-4
were found in the plan of the compact outline before its first run, and
RF-11 to RF-14 in the records, proofs and scripts of release 1.2, and
RF-15 and RF-16 in the records of release 1.3. ME-1 to ME-4 were found in
the plan of release 1.4's spare cells and metal-only ECO before its first
run. CG-1 and CG-2 were found in the plan of the 1.6 GHz grade in the
compact outline before its first run, and RF-17 to RF-19 in the views,
checks and records of release 1.4. EG-1 to EG-3 were found in the plan of
release 1.6's metal-only ECO on the compact grade before its first run, and
RF-20 and RF-21 in the README and records of release 1.5. The table below
gives each
fault with its failing case, its severity, the fix and the test or run that
covers it. Every cover listed has been run. A bench run
is named by its plusarg.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-1
     - Two one-detection passes back to back reach a full result queue
       behind the two registers of the full flag and the stall, and one
       result overwrites another.
     - serious
     - Result-queue entries are reserved by credits when a pass end issues
       (Specification, section 6.3). This replaced the first fix, a count of
       pass ends in flight (DR-12).
     - ``test=queue``, with the assertions that no entry is written while
       occupied and that the credit count stays within 0 to 2
   * - DR-2
     - With one parameter copy loaded at the next pass start, the last
       detections of a pass meet the next pass's TX, THRESHOLD or BONUS.
     - serious
     - Each stage keeps a copy, loaded when the first detection of a
       pass enters it (Specification, section 7.2).
     - ``test=params``, a new set before every pass, with back-to-back and
       one-detection passes, and ``test=apply``
   * - DR-3
     - The kit's SRAM model drives X after an edge with the enable low, so a
       stall right after a read turns the read data into X.
     - serious
     - The memory contract (read data holds while disabled) is stated in the
       wrapper, followed by the project's macro model and required of any
       replacement (Specification, section 4). A skid register of 512
       flip-flops per lane was rejected.
     - ``test=stall`` with stalls right after reads, and ``tests/xmodel``,
       which fails as required with an X-on-disable model
   * - DR-4
     - A spare stage on the read path alone lets a map word write in the
       cycle in which the detection issued before it reads.
     - minor
     - A stage added ahead of the SRAMs goes into both paths
       (Specification, section 3).
     - ``test=tiles``, with the assertion that no macro sees a read and a
       write in one cycle
   * - DR-5
     - By the outline rule R = 3 gives a core about 167 um tall, lower than
       two 84 um macro rows, and R = 5 leaves under 6 um for the reduction
       strip.
     - serious
     - The arrangement is checked against the measured cell area before R
       is chosen, with a centre channel of at least 14 um plus halos. The
       rule chose R = 5, since R = 4 leaves a 13.4 um centre channel. The
       reduction unit needs no strip and sits at the east end of the centre
       channel (Specification, sections 10.1, 10.2 and 12).
     - runs/01_sizing.rst, and ``scripts/check_floorplan.tcl`` on the placed
       design at R = 5
   * - DR-6
     - One rotator stage of partial products and an 8-level compressor tree
       needs 645 to 765 ps against about 530 ps of logic per cycle at SS.
       The gate has the same tree.
     - serious
     - Three rotator stages, Booth coding of the constant operands when they
       load, and a four-stage gate (Specification, sections 3 and 13).
     - Placed timing at SS, -1.4 ps before repair (runs/01_sizing.rst),
       routed timing (runs/02_first_route.rst), and the sign-off's slack
       check
   * - DR-7
     - Gated branches under a separate trunk balance coarsely (84 ps with 72
       gates), scattered SRAMs get an early tree of their own (165 ps
       spread), and sinks about 460 um from the entry estimate 340 to 410 ps
       of insertion against 380 ps.
     - serious
     - SRAM clock pins are hung on the register tree after it is built, the
       clock gates are copied next to their registers, tree buffers are at
       most 60 um apart, and ``axil_clk`` is balanced to ``clk``
       (Specification, section 10.4).
     - ``scripts/clock_report.tcl`` over all sinks of both clocks, on the
       trial tree (runs/01_sizing.rst) and the final layout
       (runs/02_first_route.rst)
   * - DR-8
     - A lane column offers about 4,600 um2 to 3,000 to 3,400 um2 of placed
       cells (64 to 73%), while a 28 um reduction strip would be about 6%
       full.
     - serious
     - Strip widths follow each unit's placed area at about 60% local
       density, and the width saved goes to the pin channels
       (Specification, section 10.2).
     - ``scripts/region_density.tcl`` on the placed design
   * - DR-9
     - Latency counted from the issue register leaves out the FIFO, and with
       a third rotator stage the count approaches 11.
     - minor
     - The column select is merged into the memory stage, and the latency is
       stated as 8 edges from the issue register and 10 from the FIFO entry
       (Specification, section 3).
     - ``tests/latency``, 10 cycles from the FIFO entry in each of the five
       lanes
   * - DR-10
     - Holding every register in a stall loses a detection accepted while
       the stall is high, keeps ``tready`` low so that the stall never
       falls, and keeps a full queue from draining.
     - serious
     - The stall holds only the pipeline. The FIFO write side, ``tready``,
       the flags, the readout, the result stream, the slave and the counters
       run free (Specification, section 5).
     - ``test=edges`` and ``test=pause``, with the source pausing mid-pass
       and a pass whose results leave with no further traffic
   * - DR-11
     - Software writes set A and APPLY while no pass starts, then starts
       writing set B, and the next pass takes part of B with the rest of A.
     - minor
     - APPLY copies the staging registers into a pending set and reads 1
       until a pass start takes it (Specification, section 7.1).
     - ``test=apply``, with APPLY during idle, staging writes after it and
       then a pass
   * - DR-12
     - Back-to-back one-detection passes hang the engine, because a full
       condition that counts pass ends held by the stall never clears. A
       threshold of 3 lets the third overflow, and the same count stalls
       passes of 8R + 1 detections.
     - serious
     - Result-queue entries are reserved by credits when a pass end issues,
       and the full flag is raised only when no pass end is in flight
       (Specification, sections 6.3 and 6.4).
     - ``test=queue``
   * - DR-13
     - In the first reservation draft a pass end waiting for a credit raised
       the full flag at once. The stall then held the pass ends still in
       flight before their transfer, so no entry was written or read out
       and no credit could return.
     - serious
     - The full flag is raised only when the head waits for a credit and the
       drain counter is zero. Until then the ingress issues empty slots and
       the pipeline advances (Specification, section 6.3).
     - ``test=queue``, with back-to-back one-detection passes against a
       stopped result stream and a pass end beside a tile end
   * - RF-1
     - APPLY read back a toggle per write against a copy taken at each pass
       start. Two APPLY writes before a pass start made APPLY read 0 while
       the second set was still pending. After one APPLY taken by a pass and
       a core reset alone, APPLY read 1 with nothing pending whenever the
       number of APPLY writes since the AXI4-Lite reset was odd.
     - minor
     - APPLY reads a pending flag in the ``clk`` domain, set at the first
       ``clk`` edge after the APPLY write and cleared by the pass start that
       takes the latest set. The AXI4-Lite reset clears it, and the core
       reset leaves it (Specification, section 7.1, and Interface
       specification, sections 4.2 and 5).
     - ``test=apply``, with two APPLY writes before a pass start and APPLY
       one edge before, at and one edge after a pass start,
       ``test=reset_core``, with a pending set across a core reset, a core
       reset that first acts at a pass start, and a taken APPLY after an odd
       and an even number of writes, and ``test=reset_axil``
   * - RF-2
     - The four-state simulation printed 32 assertion failures on the four
       ``clk`` edges that its testbench runs from an unknown state before
       the resets, and the check passed on its last line alone.
     - minor
     - The testbench enables the design's assertions at the first edge that
       samples ``rst_n`` low. The check fails on any line that is not the
       testbench's own, on an empty log, a non-zero exit or traffic that did
       not go through.
     - ``tests/xstate``, seen failing with the assertions on from time 0, a
       wrong module name, no detection and no core reset
   * - RF-3
     - The committed layout picture was covered by routing and showed neither
       the macros nor where the units sit.
     - minor
     - ``make layout-picture`` draws the macros, the cells by unit, the pins
       by side and the M8 and M9 straps, without the signal routing.
     - runs/layout.png from the run of runs/04_closure.rst
   * - RF-4
     - runs/ held no line of the sign-off or timing reports.
     - minor
     - ``make excerpts`` takes the worst setup and hold paths, the stall and
       broadcast paths, the IR drop per rail, the clock report and the DRC
       summary from a whole sign-off run, and fails when a section is
       missing.
     - runs/excerpts/ from the run of runs/04_closure.rst
   * - RF-5
     - The README's table left out the die against the frozen outline, the
       IR drop per rail, the shift-mode slack, the scan chains, the latency
       of every lane and the stall and broadcast slack.
     - minor
     - Each target of the requirements has a row with its measured figure
       and the run and commit that made it.
     - README, section 1
   * - RF-6
     - An APPLY write whose handshake falls on the first ``axil_clk`` edge
       that samples ``axil_rst_n`` low gets no response, yet loads the
       pending set, which holds for one ``axil_clk`` cycle before the reset
       values replace it. A pass that starts in the next two ``clk`` cycles
       takes a set whose write software never saw complete, against the rule
       that no port accepts a transfer while the logic behind it is in
       reset. Staging writes at that edge take effect too.
     - serious
     - Release 1.1 qualifies the write handshake with the reset port itself,
       so a write at that edge changes no staging register, pending set or
       flag (Specification, section 8, and Interface specification,
       sections 5 and 6). The change is one more input on the gate that
       forms the handshake, made as an ECO on the layout of release 1.0,
       whose RTL stays unchanged.
     - ``test=reset_axil`` of the release 1.1 bench, with an APPLY write at
       the first edge of the reset and a pass start one and two ``clk`` edges
       later, and a write one ``axil_clk`` edge before the reset. It fails on
       the release 1.0 RTL and passes on the patched RTL, and the sign-off of
       ``rmm_eco`` plants the released write strobe as a fault that this run
       catches (runs/05_eco.rst)
   * - RF-7
     - The README gave the clock slew limit as 60 ps at TT, as if the
       specification set one. The constraints set no clock slew limit and
       the requirements limit only insertion delay and skew. The 60 ps at TT
       is the sign-off command's own bar for clock-pin slew at the typical
       corner.
     - minor
     - The README gives the slew over every tree pin at SS, TT and FF
       without a limit, and the sign-off command's clock check of clock-pin
       slew against its 60 ps bar in a row of its own. The tree is built to
       a 35 ps target at SS and stays under 60 ps at every corner. Shift
       mode uses the same clock ports and tree, so its slews are the same.
     - ``scripts/clock_report.tcl`` at SS, TT and FF on the sign-off's
       parasitics of run 04 (52.1 ps, 43.1 ps, 40.1 ps), and the sign-off's
       clock check of run 04 (22.8 ps at TT in both modes)
   * - RF-8
     - The record of run 04 gave 317 ps and 34.5 ps as the clock latency and
       skew of runs 03 and 04, while the README gave 322.3 ps and 37.9 ps,
       and neither named its source.
     - minor
     - Both tables name the source of each figure. The sign-off command's
       clock check gives the mean arrival of the later clock (316.7 ps in run
       03, 317.1 ps in run 04) and its own skew figure (34.5 ps in both).
       The project's clock report gives the latest insertion delay and the
       skew over every sink, which the specification's limits apply to.
     - runs/04_closure.rst and README, section 1, checked against the
       sign-off reports of runs 03 and 04 and the clock report of run 04
   * - SG-1
     - The plan let the latency of the grade grow from 10 to 11 cycles. The
       locked bench's drain case expects ``stall_q`` low for exactly 11
       cycles, and a second broadcast register makes it 12, so the bench
       fails and cannot change.
     - serious
     - The grade keeps every cycle of release 1.1. Its only RTL change
       (GR-1) restructures logic within a stage, and its sign-off reads the
       release 1.1 RTL as its design, so that the ``rtl`` and ``equiv``
       checks prove the grade's netlists equal to it register by register.
     - The locked bench, tests/latency and the four-state run on the
       grade's RTL (review of GR-1), and the bench, gate-level, ``rtl`` and
       ``equiv`` checks of the grade's sign-off (runs/09_signoff_1_2.rst)
   * - SG-2
     - Retimed at 625 ps, ``m_res_tready`` reaches the commit registers at
       -43.7 ps through the commit logic, and the map input the map FIFO at
       -47.5 ps, while the plan watched the result output (+18.6 ps).
     - serious
     - ``m_res_tready`` is moved to the end of its cones by the RTL (GR-1).
       The map input's clock gates take the SLVT master and, where their
       registers stay near the mean, a clock buffer of their own.
     - The port table of runs/06_derivation.rst, the grade's runs in
       runs/07_grade_closure.rst, and its port timing by interface at SS
       and FF in the views (``m_res_`` input +10.1 ps, ``s_map_`` input
       +3.4 ps at SS in run 07h)
   * - SG-3
     - The plan's 460 ps of logic a stage assumed LVT flip-flops, while
       13,161 of the released 15,113 flip-flops are RVT.
     - serious
     - The grade's repairs change flip-flops and logic on the critical paths
       to LVT and SLVT, and the Vt mix report counts flip-flops and clock
       gates apart by threshold. The SRAM write-data launch flops keep
       their hold margin at FF.
     - The class table of runs/06_derivation.rst with the threshold on each
       worst path, and the Vt mix of run 07h (flip-flops 463 SLVT, 1,938
       LVT, 12,712 RVT; 10.6% SLVT of all cells)
   * - SG-4
     - The AXI4-Lite budget stays 625 ps while its period falls to 1250 ps,
       and the address to read data path keeps only +2.8 ps retimed.
     - minor
     - The path is watched from the first run; it needed no change of its
       own.
     - runs/06_derivation.rst (+2.8 ps) and the ``s_axil_`` rows of the
       grade's port timing (+23.2 ps setup at SS, +11.0 ps hold at FF in
       run 07h)
   * - GR-1
     - The grade's RTL patch on the reduction unit (rmm_1600/rtl.patch),
       reviewed before the grade's sign-off.
     - review
     - Every next state and clock-gate enable that depends on
       ``m_res_tready`` is formed for a held and a ready stream and kept
       as nets, and the ready selects between them last. No register is
       added or removed. In four-state simulation an unknown ready now
       leaves ``commit_index`` and ``select_index`` unknown where release
       1.1 held them; the netlists are the same and no bench drives an
       unknown ready.
     - A register-matched proof of the patched module against release 1.1
       with five lanes (535 of 535 points, 537 with the gate cell's latch
       model), which failed on four planted faults, now ``make gr1-proof``
       and ``make gr1-proof-cases`` (RF-12); the locked bench, the latency
       check and the four-state run on the grade's RTL, with logs equal to
       release 1.1's
   * - RF-9
     - The record of run 05 gave 58,691 and 58,671 synthesized cells for
       the patched RTL without naming who counted each.
     - minor
     - The record names both: synthesis's own report with the 20 macros,
       and the sign-off's ``synth_cells`` without them, beside the
       release's 58,686 and 58,666.
     - runs/05_eco.rst, sections 3 and 4
   * - RF-10
     - The hold-repair branch of the ECO stage had never run.
     - serious
     - With a planted miss it placed no buffer, since the released rows are
       full of fill, and ended with exit 0. It now takes all fill out first
       and puts back what no buffer covers, keeps released cells from
       resizing, and the stage stops on a hold miss left after it. The
       released ECO result is unchanged.
     - runs/08_eco_hold.rst: 488 buffers placed with every released cell
       locked, 0 router violations, counted by the sign-off's frozen check
       (``cells_added`` 489, ``cells_moved`` 0); without the plant the
       stage gives the released database byte for byte
   * - CO-1
     - The first draft of the compact plan put the placed cells at about
       47 % of the free area, counting the 2.16 um macro halos as free. Net
       of halos the same cells sit at about 54 % of the compact rows, and
       the centre channel, the most crowded region of release 1.0, keeps
       half its rows (8,394 to 4,341 um2), where release 1.0's share of the
       cells would stand at 104 %.
     - serious
     - Density is budgeted on rows net of halos, with a cell-area budget
       for each region from release 1.0's region density report (centre
       62 %, the rest 52 %), the placer's target at 0.68, above the
       average, and a trial placement at the derived outline before the
       floorplan was committed. The register slave, the reduction unit,
       the ingress and the rotator and address logic of lanes 0, 2 and 4
       moved out of the centre channel.
     - runs/10_compact_derivation.rst (budget, trial density 47.0 %, 53.2 %
       and 62.4 % in the front strip, pin channels and centre, routing
       demand by region and layer) and the region density report of the
       final layout in each build
   * - CO-2
     - The first draft listed the input hold buffers and the leaf-level
       clock-gate copies as area to recover, which the map and detection
       inputs' hold at FF and the stall-to-enable paths need.
     - serious
     - Both stay. The density budget counts on no recovery, and no step of
       the derivative's flow removes cells.
     - Hold at FF and the named stall and broadcast paths at SS in the
       derivative's sign-off and flow reports (runs/11_compact_closure.rst)
   * - CO-3
     - Snapping the outline up allowed a core of 190.08 um, whose die of
       56,687 um2 is over the goal, and 1.5 x 187.92 um is off the 0.432 um
       grid.
     - minor
     - The core is 282.096 x 187.920 um and the die 288.576 x 192.240 um
       (55,476 um2, 1.501:1), with pin channels of 19.264 um (14.944 um of
       rows between halos) and a centre channel of 19.896 um between the
       macro rows.
     - The floorplan check against the derived outline at placement and on
       the final layout (``outline`` and ``core``), and the sign-off's
       ``die_area_um2`` against the 56,000 um2 limit
   * - CO-4
     - ``pin_order`` holds only edge and order, and the floorplan check
       accepts any pin layer up to M7, so a west pin on M6 would pass.
     - minor
     - ``scripts/check_pin_plan.py`` holds M4 on the west and east edges and
       M5 on the south edge, each pin's side and order against release
       1.0, its place scaled with its edge within 8 tracks, the clocks at
       the southwest corner and two tracks between pins.
     - ``make compact-checks`` on the final layout (482 pins, largest
       displacement 0.287 um), and ``make pin-plan-cases``, where a west
       pin moved to M6 fails, as do two pins swapped, a pin off its place
       and a file without pins
   * - RF-11
     - The ``rmm_1600`` rows of runs/signoff.csv came from a development
       build (run 07h), not from the release run 09.
     - minor
     - The rows of every configuration are recorded from the build of the
       release run of 1.3.
     - runs/13_release_record.rst
   * - RF-12
     - The GR-1 proof that this table cites ran in a scratch folder and was
       no committed check.
     - minor
     - ``make gr1-proof`` reruns it on the release 1.1 RTL and the grade's
       patched copy, and fails unless each variant proves exactly its
       points (535 with the clock gate as a plain clock, 537 with the gate
       cell's latch model) and the 23 registers of both sides match by
       name. ``make gr1-proof-cases`` fails unless each of four planted
       faults leaves points unproven in both variants.
     - ``make gr1-proof`` and ``make gr1-proof-cases``: the ready arms
       swapped on ``commit_index`` (6 points unproven) and on the result
       gate enable (2), the hold of ``m_res_tlast`` lost (1), and reset
       dropped from the maximum gate enable (2); run in CI and in
       ``make signoff``
   * - RF-13
     - In the grade an unknown ``m_res_tready`` makes the reduction unit's
       commit and select registers unknown, where release 1.1 held them.
     - minor
     - The integration notes, section 9, require ``m_res_tready`` at a
       known 0 or 1 at every rising edge of ``clk`` from the release of
       ``rst_n`` on. Release 1.1 is not clean under an unknown ready
       either: its registers stay known, but ``m_res_tvalid`` turns
       unknown and no further beat is sent in the 60 cycles simulated.
     - tests/xstate_ready: on the grade's RTL ``commit_index`` and
       ``select_index`` turn unknown at the first edge with an unknown ready
       while a beat waits, and on release 1.1's they stay known; with a
       known ready from reset every commit and select register and result
       output stays known on both. ``make xstate-ready-cases`` fails on
       release 1.1's RTL taken for the grade's and on an unknown window in
       the known-ready case
   * - RF-14
     - The grade's ECO stage judged a port clock gate's buffer by the mean
       arrival with both corners loaded, which mixes the slow corner's late
       arrival with the fast corner's early one.
     - minor
     - The check is removed from the ECO stage, which now buffers every
       port clock gate that misses the setup margin. The sign-off's
       port-register check, one corner at a time, is the cover. In run 09
       the window had rejected none of the 6 gates. The tree stage's
       window (15 ps on placement estimates) reads the same mixed mean and
       left a clock buffer on 42 of the 191 port clock gates; it is left
       as it is, with the sign-off's check as its cover.
     - The sign-off's ``clocks`` check of ``rmm_1600`` in runs/12_release_1_3.rst,
       and the grade's figures there against run 09's
   * - RF-15
     - The sign-off excerpts of the compact derivative name run 12 at
       commit 443501f, while their log and marker paths lie in a build
       folder named ``r13.build``, which reads as run 13's.
     - minor
     - The build folders are numbered apart from the runs. Run 09 built in
       ``r12.build``, run 12 in ``r13.build`` and run 13 in
       ``r14/r14.build``. The check times of the excerpted log end at
       1,622 s, within run 12's sign-offs of 24 to 32 minutes and beyond
       run 13's of 806 to 1,279 s, so the files are run 12's. Each excerpt
       of runs 09 and 12 now names its run, the clean clone and commit it
       was built from, and the build folder where it prints a path. No
       figure changed.
     - The headers of runs/excerpts_compact/ (seven files) and
       runs/excerpts_1600/ (three files), checked against runs 12 and 13
       and against the sign-off log of run 13
   * - RF-16
     - runs/10_compact_derivation.rst, section 2, said that release 1.0's
       region densities counted taps and the compact budget's did not, as
       if the two sides of the table stood on different bases.
     - minor
     - The region density report leaves cells of the kit's well-tap class
       out of its cell column and adds them back only in its density
       column. The table's figures are that cell column over the rows on
       both sides, net of taps, and stand as they were. The record now
       says so, and the three single-region densities of its section 4,
       read from the density column with taps, are restated net of taps
       (67.7, 66.2 and 30.1 % against 68.0, 66.6 and 31.5 %).
     - runs/10_compact_derivation.rst, sections 2 and 4, checked against
       the region density reports of release 1.0 and of the derivative,
       regenerated by ``scripts/region_density.tcl`` from the placements of
       run 13's build
   * - ME-1
     - The gate decides at edge 4 from the difference loaded at edge 3 and
       has no class input. A decode of the class bits of the front strip,
       which belong to the detection three edges behind, drops detection k
       when detection k+3 is of class 15 and lets the class-15 detection
       score. New pipeline registers are not available in metal.
     - serious
     - The RTL patch takes the class from lane 0's stage-3 copy
       (``carry_save_rcs``), which loads under the same advance and valid
       as the gate's difference, through a new gate port. In the layout
       the decode stands beside lane 0's class flops and one net runs to
       the gate.
     - The runs ``stall``, ``edges`` and ``apply`` of the patched bench
       (class-15 detections beside others, at the ends of passes and under
       the forced stall) on ``rmm_compact_eco``'s RTL and gates, and
       ``make compact-eco-own-tests``: the change's cases pass on the ECO's
       final netlist and fail on the base's (runs/15_metal_eco.rst)
   * - ME-2
     - The flow's ECO route reroutes up to M7 and moves neighbouring nets
       and the clock trunks on M6 and M7, and a lower top layer on a
       routed database stops at the old guides. The held masks would
       change and far more nets would be rerouted than the patch needs.
     - serious
     - The changed nets are routed alone, with M5 as the top layer, in a
       session from a DEF in which every other net is special wiring with
       its shapes, and their wiring is spliced into the patched DEF. The
       spare map refuses a tap on a net with wiring on V5 or above, and
       refused the word-0 decode, so its inverted copy is tapped.
     - ``frozen`` of ``rmm_compact_eco`` with ``layers`` M6 to M9 and V5 to
       V8 and 18 nets rerouted; ``scripts/metal_eco_compare.py`` on the ECO
       layout and ``make metal-eco-cases`` (an M6 wire moved one track
       fails); ``make spare-map-cases`` (a tapped net on M6 fails)
   * - ME-3
     - A spare flop with its clock tied is unclocked to the timing checks
       and its inputs unconstrained. A flop created before the stitch
       stops it, and one added after the tree cannot be clocked under a
       frozen tree.
     - serious
     - The spare flops are created after the stitch and before the tree,
       clocked from the nearest ungated ``clk`` net, with D, SI and SE
       tied low and no dont_touch. The floorplan check and
       ``scripts/check_spares.py`` list them apart from the chains, and
       the clock report measures the tree with them.
     - The base's sign-off, ``constrained`` and ``clocks`` passed with the
       180 spare flops in (runs/14_spare_base.rst), the floorplan check's
       scan items with ``make spare-chain-fault`` (a spare flop taken into
       chain 0 fails), and ``make spare-cases`` (a spare flop on a chain
       fails)
   * - ME-4
     - The inlier register loads only when the stall is low and the read
       data register only on a read accept. An AND at the inlier
       register's D clears a held inlier during a stall, and an OR at read
       data bit 4 sets the bit in a held response.
     - serious
     - The not-class-15 term clears the stage-3 valid on the inlier AND's
       input, ahead of the stall hold, and the revision bit is ORed into
       the read value term of read data bit 4, ahead of the read-accept
       hold.
     - The run ``stall`` (ghost cases under the forced stall) and the run
       ``apply`` (a read of 0x000 held with ``s_axil_rready`` low while the
       address moves on, then another read) of the patched bench on the
       ECO's RTL and gates, and the ECO netlist's proof against the
       resynthesized RTL (runs/15_metal_eco.rst)
   * - CG-1
     - The compact base's worst setup path at 694.4 ps runs from
       ``s_map_tdata[89]`` to a map FIFO word through five RVT hold
       buffers and reads about -37.5 ps at 625 ps, with every map word bit
       in the class. The plan's first levers (LVT flip-flops, a later
       capture clock) gain nothing on a path launched at a port.
     - serious
     - The trade was worked out on the retimed base before the first run.
       The path keeps +48.8 ps of hold at FF, not the +9.0 ps quoted, and
       no map word keeps less than +17.3 ps, so the padding that the
       tree-stage estimates left, not the hold margin, binds. Trimmed to
       5 ps of hold at FF the class predicts +41.5 ps. The grade keeps its
       5 ps margin and repairs setup before hold on the extracted routed
       layout, which took the worst map path from six padding cells to
       three.
     - runs/17_compact_grade_derivation.rst, section 3 (``make
       compact-grade-derivation``, ``scripts/port_padding.py``, failing on
       bad lists with ``make port-padding-cases``), and run 18b's sign-off:
       map word paths at +8.4 ps of setup at SS on the routed layout,
       +5.95 ps worst setup and +4.91 ps worst hold at FF, port registers
       26.7 ps from the mean against 31.25 ps
   * - CG-2
     - After global placement lane 0's and lane 2's shares of the centre
       channel stood above their 62 % budget and its global route read
       90 % of M2, 96 % of M3 and 76 % of M4, while the plan expected the
       grade to add repeaters there.
     - serious
     - No step of the grade places cells in the centre channel, and the
       region density and the global route's demand by region and layer
       are read in each run. The centre's paths keep +72.0 ps (stall to
       enables) and +39.3 ps (broadcast) retimed at 625 ps.
     - runs/18_compact_grade_closure.rst, section 3: the centre holds
       2,593.2 um2 after global placement (base 2,687.8) and 2,968.7 um2
       once routed (base 2,968.1), the front strip 140.8 um2 more; the
       global route reads 97 %, 99 % and 85 % of M2, M3 and M4 in the
       centre, which routed with no violation
   * - RF-17
     - The flow's own views of the ``rmm_compact_eco`` layout read the
       ``m_res_`` output ports up to 6.8 ps apart from the base's on nets
       that the ECO did not touch, while the sign-off's figures agree to
       0.1 ps.
     - minor
     - Traced and listed, not changed. The DEF round trip loses nothing
       that extraction reads: the base's DEF read back gives every net the
       same total capacitance and resistance, and only the 18 rerouted
       nets and their neighbours' coupling differ. The port budgets count
       from the register nearest the mean clock arrival, and the ten
       nearest lie within 0.002 ps of it; the ECO's coupling moves the
       mean by 0.004 ps, which picks another register at SS and at FF,
       with another share of clock path in common with the launch
       register. The views' Liberty models, from which the SoC times the
       block, agree within 0.01 ps on every ``m_res_`` arc. Pinning the
       base's reference registers would take a change to the constraints
       shared with releases 1.0 to 1.3, so the reports' port slack stands
       tied to each layout's own reference.
     - A scratch run of the ECO's timing views with the base's reference
       registers: every untouched port within 0.29 ps at SS and 0.13 ps at
       FF of the base's (``m_res_`` ports 0.00 ps); the models compared arc
       by arc
   * - RF-18
     - The ECO route session's stops (an unrouted net, a shape above M5),
       the final session's stop on an unrouted net, and the mask compare
       on an unreadable or unequal stream had not been seen to fail on a
       committed bad input.
     - minor
     - Cases of a few cells go through the ECO stage's own steps, and the
       mask compare takes the list of masks that may change and fails on
       any other that differs. The release run passes it M2 to M5 and V1
       to V4.
     - ``make metal-eco-stop-cases`` (a port over its driver's pin leaves
       a net unrouted, a port on M6 takes a net above M5, an unwired net
       left off the list stops the final session) and ``make
       gds-masks-cases`` (M6, M1 or a base layer changed, a stream cut
       short, an unknown layer name), both in CI
   * - RF-19
     - The rows of ``rmm_compact_eco`` in runs/signoff.csv came from the
       development build of run 15c, and both record runs of run 16 ended
       SIGNOFF FAIL on a routing rule-check tile that timed out while
       another build loaded the machine.
     - minor
     - After the release run of release 1.5, each of the six
       configurations was recorded from that run's build, one at a time
       with nothing else on the machine, with the sign-off's checks of
       bench, size, placement, routing, power, slack, constraints and
       exceptions.
     - runs/19_release_1_5.rst, section 3: six record runs, each with
       SIGNOFF PARTIAL and its routing check passed, and the release
       run's ``record`` check of each configuration
   * - EG-1
     - Release 1.4's edit session, run on the compact grade, would time
       the ECO with the 1.44 GHz constraints, ideal clocks and setup alone
       (69.4 ps optimistic on the class path, 138.8 ps on the AXI4-Lite
       address paths through the REV gate), never read hold at FF, slew or
       load, and stop on nothing before the route.
     - serious
     - The grade's stage times the edited layout in the grade's tree with
       its constraints and propagated clocks, setup at SS and hold at FF
       in a session each, with the slack, slew and load of every new and
       tapped net and the libraries' limits, and stops before the route on
       any negative slack or missed limit. The order is map, connect and
       time, map again with a spare buffer where needed, then route.
     - runs/20_compact_grade_eco_derivation.rst, section 5 (worst +57.6 ps
       at SS and +21.6 ps at FF on placement estimates); ``make
       metal-eco-timing-cases`` (setup at SS, hold at FF and a 200 fF load
       each stop the step), in CI
   * - EG-2
     - A class copy far from the gate would leave a spare NOR2x1 driving a
       net of about 166 um past its slew limit, with the mapped gates
       stretched along it.
     - serious
     - The class copy's place is read first, and past about 60 um the
       decode takes explicit aims beside it and a spare BUFx2 drives the
       long net. The grade's lane 0 class flops lie about 23 um from the
       gate's inlier AND, so the spares are taken at the mean of their
       pins and no buffer is needed.
     - runs/20_compact_grade_eco_derivation.rst, sections 2 and 5 (places,
       spare map, slews of 24 to 67 ps at SS); the sign-off's electrical
       check of ``rmm_compact_1600_eco`` in the release run
   * - EG-3
     - Release 1.4's design file carries 0.6944 and 1.3888 ns and the
       release's constraints, and its fault patch names release 1.4's
       source copy, so the planted bug would land where the grade's ECO
       does not read it.
     - serious
     - ``rmm_compact_1600_eco`` has its own design file with the grade's
       clocks and constraints (``eco/compact_1600/design.json``), its own
       source copy and a synthesis copy with the grade's patch, and a
       fault patch naming its own copy
       (``tests/cases/compact_1600_eco_no_drop.patch``).
     - The sign-off's design, bench and faults checks of
       ``rmm_compact_1600_eco`` (the fault fails ``+test=edges +seed=7``)
   * - RF-20
     - The README carried every release's history in prose (504 lines),
       so the hand-off reader met a page of history before the state of
       the layout that it takes.
     - minor
     - The README keeps what the block is, the picture, the status of each
       layout with the commit its figures come from, the targets table,
       building and testing and the documents. The releases' changes,
       runs, verdicts and figures moved to release notes
       (``doc/releases.rst``), and the own checks' descriptions to the Own
       checks document (``doc/checks.rst``).
     - A script run once at the cut found every number and commit of
       release 1.5's README in the new README, release notes or Own checks
       document; docutils reads all three without a warning
   * - RF-21
     - Run 18 named the AXI4-Lite address to read data path as the worst
       setup path at +5.30 ps, while the views' report gives that path
       +88.7 ps and their worst, +5.30 ps, ends at a scan input of the map
       delay line, where the sign-off's worst (+5.95 ps) also ends.
     - minor
     - The record of run 18 names the worst path of each source from its
       own report, with a note of the correction, and later records do
       the same.
     - runs/18_compact_grade_closure.rst, section 2; runs/21 and 22, which
       name the views' and the sign-off's worst paths apart
