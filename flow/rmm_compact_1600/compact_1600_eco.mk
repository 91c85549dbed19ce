# ----------------------------------------------------------------------------
# compact_1600_eco.mk : release 1.6 metal-only ECO on the compact grade
# ----------------------------------------------------------------------------
# Release 1.4's change (RCS class 15 dropped at the gate, REV = 1) made on
# the compact 1.6 GHz grade's routed layout, on its spare cells. The RTL and
# bench are release 1.1's with release 1.4's patches, in a source copy of
# their own; the netlist is the synthesis of a second copy with the grade's
# patch added, made in the grade's tree as the grade's is. The stage runs
# release 1.4's scripts on folders of its own, with a timing step of its own
# between the edit and the route (design review EG-1).

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
COMPACT_GRADE_ECO_DIR       = build/rmm_compact_1600_eco
COMPACT_GRADE_ECO_SRC       = $(COMPACT_GRADE_ECO_DIR)/src
COMPACT_GRADE_ECO_SYNTH_SRC = $(COMPACT_GRADE_ECO_DIR)/synth_src
COMPACT_GRADE_ECO_RTL       = $(addprefix $(COMPACT_GRADE_ECO_SRC)/,$(RTL_FILES))
COMPACT_GRADE_ECO_SYNTH_RTL = $(addprefix $(abspath $(COMPACT_GRADE_ECO_SYNTH_SRC))/,$(RTL_FILES))
COMPACT_GRADE_ECO_NETLIST   = $(COMPACT_GRADE_ECO_DIR)/synth/rmm.v

.PHONY: compact-grade-eco-sources compact-grade-eco-synth

# ----------------------------------------------------------------------------
# Patched sources and synthesis
# ----------------------------------------------------------------------------
# The design's copy: release 1.1's RTL and bench with release 1.4's patches
$(COMPACT_GRADE_ECO_SRC)/patched: $(COMPACT_ECO_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv)
	rm -rf $(COMPACT_GRADE_ECO_SRC)
	mkdir -p $(COMPACT_GRADE_ECO_SRC)
	cp -a rtl tb $(COMPACT_GRADE_ECO_SRC)/
	for patch in $(COMPACT_ECO_PATCHES); do patch -d $(COMPACT_GRADE_ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# The synthesis copy: the same with the grade's cycle-keeping patch
$(COMPACT_GRADE_ECO_SYNTH_SRC)/patched: $(COMPACT_GRADE_ECO_SRC)/patched $(GRADE_PATCH)
	rm -rf $(COMPACT_GRADE_ECO_SYNTH_SRC)
	mkdir -p $(COMPACT_GRADE_ECO_SYNTH_SRC)
	cp -a $(COMPACT_GRADE_ECO_SRC)/rtl $(COMPACT_GRADE_ECO_SRC)/tb $(COMPACT_GRADE_ECO_SYNTH_SRC)/
	patch -d $(COMPACT_GRADE_ECO_SYNTH_SRC) -p1 --no-backup-if-mismatch < $(GRADE_PATCH)
	touch $@

$(COMPACT_GRADE_ECO_RTL): $(COMPACT_GRADE_ECO_SRC)/patched

# Synthesized in the grade's tree, with its constraints and settings
$(COMPACT_GRADE_ECO_NETLIST): $(COMPACT_GRADE_ECO_SYNTH_SRC)/patched | compact-grade-tree
	$(COMPACT_GRADE_MAKE) synth RTL_FILES="$(COMPACT_GRADE_ECO_SYNTH_RTL)" SYNTH_DIR=$(abspath $(COMPACT_GRADE_ECO_DIR)/synth)

compact-grade-eco-sources: $(COMPACT_GRADE_ECO_SRC)/patched $(COMPACT_GRADE_ECO_SYNTH_SRC)/patched
compact-grade-eco-synth: $(COMPACT_GRADE_ECO_NETLIST)

# ----------------------------------------------------------------------------
# Stage settings
# ----------------------------------------------------------------------------
COMPACT_GRADE_ECO_FLOW   = $(abspath $(COMPACT_GRADE_ECO_DIR)/flow)
COMPACT_GRADE_ECO_WORK   = $(abspath $(COMPACT_GRADE_ECO_DIR)/work)
COMPACT_GRADE_ECO_LAYOUT = $(abspath $(COMPACT_GRADE_ECO_DIR)/layout)
COMPACT_GRADE_ECO_PATCH  = eco/compact_1600/spare_patch.txt
COMPACT_GRADE_BASE       = $(abspath $(COMPACT_GRADE_LAYOUT))
COMPACT_GRADE_ECO_SCRIPTS = flow/rmm_compact/metal_eco_edit.tcl flow/rmm_compact/metal_eco_route.tcl \
                           flow/rmm_compact/metal_eco_final.tcl flow/rmm_compact_1600/metal_eco_timing.tcl \
                           flow/rmm_compact_1600/metal_eco_marks.tcl

# Every session runs in the grade's tree, with its settings and constraints.
# The routing session repeats exactly at one thread count.
COMPACT_GRADE_ECO_ENV    = RESULTS_DIR=build/rmm NUM_CORES=4 REPORTS_DIR=$(COMPACT_GRADE_ECO_WORK) SDC_FILE=constraints/func.sdc

# The views, checks and proofs of the ECO layout run the grade's rules on
# the ECO's folder, with its database taken as built.
COMPACT_GRADE_ECO_MAKE   = $(COMPACT_GRADE_MAKE) LAYOUT_DIR=$(COMPACT_GRADE_ECO_LAYOUT) \
                           -o $(COMPACT_GRADE_ECO_LAYOUT)/6_final.odb -o $(COMPACT_GRADE_ECO_LAYOUT)/6_final.def

.PHONY: compact-grade-eco-flow compact-grade-eco-map compact-grade-eco-apply compact-grade-eco-views \
        compact-grade-eco-equiv compact-grade-eco-own-tests compact-grade-eco-masks compact-grade-eco-checks \
        compact-grade-eco

# ----------------------------------------------------------------------------
# Stage scripts
# ----------------------------------------------------------------------------
# Release 1.4's scripts and the timing step beside the grade's settings,
# which they read from their own folder. Files whose content is unchanged
# keep their dates.
compact-grade-eco-flow: compact-grade-tree
	rm -rf $(COMPACT_GRADE_ECO_FLOW).part
	mkdir -p $(COMPACT_GRADE_ECO_FLOW).part
	cp $(COMPACT_GRADE_DIR)/flow/config.tcl $(COMPACT_GRADE_ECO_SCRIPTS) $(COMPACT_GRADE_ECO_FLOW).part/
	mkdir -p $(COMPACT_GRADE_ECO_FLOW)
	rsync -rlc --delete $(COMPACT_GRADE_ECO_FLOW).part/ $(COMPACT_GRADE_ECO_FLOW)/
	rm -rf $(COMPACT_GRADE_ECO_FLOW).part

# ----------------------------------------------------------------------------
# Spares for the patch
# ----------------------------------------------------------------------------
$(COMPACT_GRADE_ECO_WORK)/edits.txt: $(COMPACT_GRADE_LAYOUT)/6_final.def $(COMPACT_GRADE_ECO_PATCH) scripts/spare_map.py
	@mkdir -p $(@D)
	python3 scripts/spare_map.py --layout $(COMPACT_GRADE_LAYOUT)/6_final.def --patch $(COMPACT_GRADE_ECO_PATCH) \
	    --edits $@.part --report $(COMPACT_GRADE_ECO_WORK)/spare_map.rpt
	mv $@.part $@

compact-grade-eco-map: $(COMPACT_GRADE_ECO_WORK)/edits.txt

# ----------------------------------------------------------------------------
# Derivation
# ----------------------------------------------------------------------------
# Before the route: the places of the cells that the change taps, the
# layers of every net that it taps or moves a pin from (none may reach V5),
# and the track use on M2 to M5 of the grade's global route in the boxes
# that the change's nets cross, from lane 0's class flops to the gate's
# inlier AND and from the word-0 decode to read data bit 4.
COMPACT_GRADE_ECO_DERIVE = $(abspath $(COMPACT_GRADE_ECO_DIR)/derive)
COMPACT_GRADE_ECO_BOXES  = class 20 88 39 101 revision 45 65 52 81
COMPACT_GRADE_ECO_CELLS  = 'lanes[[]0[]].lane.carry_save_rcs[[]*' 'lanes[[]0[]].lane._679[6-9]_' 'gate.valid_stage3*' \
                           'gate._371[01]_' 'gate.gate_inlier*' 'registers._325[67]_' 'registers._3487_' 'registers._3498_'

.PHONY: compact-grade-eco-derivation

compact-grade-eco-derivation: $(COMPACT_GRADE_ECO_WORK)/edits.txt
	rm -rf $(COMPACT_GRADE_ECO_DERIVE)
	mkdir -p $(COMPACT_GRADE_ECO_DERIVE)
	python3 scripts/cell_places.py --def $(COMPACT_GRADE_LAYOUT)/6_final.def $(COMPACT_GRADE_ECO_CELLS) \
	    | tee $(COMPACT_GRADE_ECO_DERIVE)/places.rpt
	awk '$$1 == "new" {print $$2}' $(COMPACT_GRADE_ECO_WORK)/edits.txt > $(COMPACT_GRADE_ECO_DERIVE)/new_nets.txt
	awk '$$1 == "changed" && $$2 !~ /^spare_[0-9]+_low$$/ {print $$2}' $(COMPACT_GRADE_ECO_WORK)/edits.txt \
	    | grep -vxF -f $(COMPACT_GRADE_ECO_DERIVE)/new_nets.txt > $(COMPACT_GRADE_ECO_DERIVE)/tapped_nets.txt
	python3 scripts/metal_eco_def.py layers --def $(COMPACT_GRADE_LAYOUT)/6_final.def --lef $(TECH_LEF) \
	    --nets $(COMPACT_GRADE_ECO_DERIVE)/tapped_nets.txt | tee $(COMPACT_GRADE_ECO_DERIVE)/layers.rpt
	cd $(COMPACT_GRADE_DIR) && RESULTS_DIR=build/rmm NUM_CORES=$(COMPACT_GRADE_THREADS) ROUTE_STAGE=5_1_grt \
	    TRACK_USE_BOXES="$(COMPACT_GRADE_ECO_BOXES)" TRACK_USE_OUT=$(COMPACT_GRADE_ECO_DERIVE)/track_use.rpt \
	    $(PNR) scripts/eco_track_use.tcl > $(COMPACT_GRADE_ECO_DERIVE)/track_use.log 2>&1 \
	    || { tail -20 $(COMPACT_GRADE_ECO_DERIVE)/track_use.log; exit 1; }
	cat $(COMPACT_GRADE_ECO_DERIVE)/track_use.rpt

# ----------------------------------------------------------------------------
# ECO stage
# ----------------------------------------------------------------------------
# Map, connect, time at SS and FF on placement estimates (a negative slack,
# or a slew or load over its limit, on a new or tapped net stops the stage
# here), then route the changed nets alone below M6, splice, carry the
# base database's marks over and compare. The scratch session keeps the
# clock roots' rule spacing by blockages.
# The views' make takes the result as built, so whatever it made from an
# earlier one goes first.
$(COMPACT_GRADE_ECO_LAYOUT)/6_final.odb $(COMPACT_GRADE_ECO_LAYOUT)/6_final.def &: $(COMPACT_GRADE_ECO_WORK)/edits.txt \
        $(COMPACT_GRADE_LAYOUT)/6_final.odb $(COMPACT_GRADE_ECO_SCRIPTS) scripts/metal_eco_def.py scripts/metal_eco_keepout.py scripts/metal_eco_compare.py
	rm -rf $(COMPACT_GRADE_ECO_LAYOUT)
	mkdir -p $(COMPACT_GRADE_ECO_LAYOUT)/logs $(COMPACT_GRADE_ECO_WORK)
	$(MAKE) --no-print-directory compact-grade-eco-flow
	@echo "layout: 7_1_metal_edit"
	cd $(COMPACT_GRADE_DIR) && $(COMPACT_GRADE_ECO_ENV) ECO_BASE_DB=$(COMPACT_GRADE_BASE)/6_final.odb \
	    ECO_EDITS=$(COMPACT_GRADE_ECO_WORK)/edits.txt ECO_DIR=$(COMPACT_GRADE_ECO_WORK) \
	    $(PNR) $(COMPACT_GRADE_ECO_FLOW)/metal_eco_edit.tcl > $(COMPACT_GRADE_ECO_LAYOUT)/logs/7_1_metal_edit.log 2>&1 \
	    || { tail -25 $(COMPACT_GRADE_ECO_LAYOUT)/logs/7_1_metal_edit.log; exit 1; }
	for corner in slow fast; do \
	    echo "layout: 7_1_metal_timing $$corner"; \
	    (cd $(COMPACT_GRADE_DIR) && $(COMPACT_GRADE_ECO_ENV) ECO_DIR=$(COMPACT_GRADE_ECO_WORK) ECO_EDITS=$(COMPACT_GRADE_ECO_WORK)/edits.txt \
	        ECO_CORNER=$$corner $(PNR) $(COMPACT_GRADE_ECO_FLOW)/metal_eco_timing.tcl \
	        > $(COMPACT_GRADE_ECO_LAYOUT)/logs/7_1_metal_timing_$$corner.log 2>&1) \
	        || { tail -40 $(COMPACT_GRADE_ECO_LAYOUT)/logs/7_1_metal_timing_$$corner.log; exit 1; }; \
	    grep "^metal_eco_timing:" $(COMPACT_GRADE_ECO_LAYOUT)/logs/7_1_metal_timing_$$corner.log; \
	done
	python3 scripts/metal_eco_def.py scratch --patched $(COMPACT_GRADE_ECO_WORK)/patched.def --lef $(TECH_LEF) \
	    --nets $(COMPACT_GRADE_ECO_WORK)/changed_nets.txt --output $(COMPACT_GRADE_ECO_WORK)/scratch.def
	python3 scripts/metal_eco_keepout.py --patched $(COMPACT_GRADE_ECO_WORK)/patched.def --scratch $(COMPACT_GRADE_ECO_WORK)/scratch.def \
	    --lef $(TECH_LEF) --nets $(COMPACT_GRADE_ECO_WORK)/changed_nets.txt --output $(COMPACT_GRADE_ECO_WORK)/scratch_keepout.def
	@echo "layout: 7_2_metal_route"
	cd $(COMPACT_GRADE_DIR) && $(COMPACT_GRADE_ECO_ENV) ECO_SCRATCH_DEF=$(COMPACT_GRADE_ECO_WORK)/scratch_keepout.def \
	    ECO_ROUTED_DEF=$(COMPACT_GRADE_ECO_WORK)/routed.def ECO_REPORT_DIR=$(COMPACT_GRADE_ECO_WORK) \
	    /usr/bin/time -f "7_2_metal_route: %e s wall, %M kB peak" -o $(COMPACT_GRADE_ECO_LAYOUT)/logs/7_2_metal_route.time \
	    $(PNR) $(COMPACT_GRADE_ECO_FLOW)/metal_eco_route.tcl > $(COMPACT_GRADE_ECO_LAYOUT)/logs/7_2_metal_route.log 2>&1 \
	    || { tail -25 $(COMPACT_GRADE_ECO_LAYOUT)/logs/7_2_metal_route.log; exit 1; }
	@cat $(COMPACT_GRADE_ECO_LAYOUT)/logs/7_2_metal_route.time
	python3 scripts/metal_eco_def.py splice --patched $(COMPACT_GRADE_ECO_WORK)/patched.def --scratch $(COMPACT_GRADE_ECO_WORK)/scratch.def \
	    --routed $(COMPACT_GRADE_ECO_WORK)/routed.def --lef $(TECH_LEF) --nets $(COMPACT_GRADE_ECO_WORK)/changed_nets.txt \
	    --output $(COMPACT_GRADE_ECO_WORK)/spliced.def
	@echo "layout: 7_3_metal_final"
	cd $(COMPACT_GRADE_DIR) && $(COMPACT_GRADE_ECO_ENV) ECO_SPLICED_DEF=$(COMPACT_GRADE_ECO_WORK)/spliced.def \
	    ECO_LAYOUT_DIR=$(COMPACT_GRADE_ECO_LAYOUT) \
	    $(PNR) $(COMPACT_GRADE_ECO_FLOW)/metal_eco_final.tcl > $(COMPACT_GRADE_ECO_LAYOUT)/logs/7_3_metal_final.log 2>&1 \
	    || { tail -25 $(COMPACT_GRADE_ECO_LAYOUT)/logs/7_3_metal_final.log; exit 1; }
	@echo "layout: 7_4_metal_marks"
	for step in write apply; do \
	    database=$$([ $$step = write ] && echo $(COMPACT_GRADE_BASE) || echo $(COMPACT_GRADE_ECO_LAYOUT))/6_final.odb; \
	    (cd $(COMPACT_GRADE_DIR) && NUM_CORES=4 ECO_MARKS_DB=$$database ECO_MARKS_FILE=$(COMPACT_GRADE_ECO_WORK)/marks.tcl \
	        ECO_MARKS_STEP=$$step $(PNR) $(COMPACT_GRADE_ECO_FLOW)/metal_eco_marks.tcl \
	        > $(COMPACT_GRADE_ECO_LAYOUT)/logs/7_4_metal_marks_$$step.log 2>&1) \
	        || { tail -25 $(COMPACT_GRADE_ECO_LAYOUT)/logs/7_4_metal_marks_$$step.log; exit 1; }; \
	    grep "^metal_eco_marks:" $(COMPACT_GRADE_ECO_LAYOUT)/logs/7_4_metal_marks_$$step.log; \
	done
	python3 scripts/metal_eco_compare.py --base $(COMPACT_GRADE_LAYOUT)/6_final.def --eco $(COMPACT_GRADE_ECO_LAYOUT)/6_final.def \
	    --lef $(TECH_LEF) --changed $(COMPACT_GRADE_ECO_WORK)/changed_nets.txt --report $(COMPACT_GRADE_ECO_WORK)/compare.rpt
	@grep -E '^(nets|cells|router|antenna|shapes)' $(COMPACT_GRADE_ECO_WORK)/metal_eco_route.rpt

compact-grade-eco-apply: $(COMPACT_GRADE_ECO_LAYOUT)/6_final.odb

# ----------------------------------------------------------------------------
# Views, proofs and own checks
# ----------------------------------------------------------------------------
compact-grade-eco-views: compact-grade-eco-apply
	$(COMPACT_GRADE_ECO_MAKE) gds handoff clock-report-final
	$(MAKE) --no-print-directory $(COMPACT_GRADE_ECO_LAYOUT)/layout_eco.png

# The picture marks the spares taken and the rerouted nets' wiring.
$(COMPACT_GRADE_ECO_LAYOUT)/layout_eco.png: $(COMPACT_GRADE_ECO_LAYOUT)/6_final.def scripts/layout_picture.py
	awk '$$1 == "connect" && $$2 ~ /^spare_/ {print $$2}' $(COMPACT_GRADE_ECO_WORK)/edits.txt | sort -u \
	    > $(COMPACT_GRADE_ECO_WORK)/used_spares.txt
	$(PYTHON_EXE) scripts/layout_picture.py --def $< --lef $(CELL_LEFS) --used $(COMPACT_GRADE_ECO_WORK)/used_spares.txt \
	    --nets $(COMPACT_GRADE_ECO_WORK)/changed_nets.txt --output $@.part.png
	mv $@.part.png $@

# The final netlist against the synthesis copy's RTL, in the grade's tree
compact-grade-eco-equiv: compact-grade-eco-views $(COMPACT_GRADE_ECO_NETLIST)
	$(COMPACT_GRADE_MAKE) equiv-final RTL_FILES="$(COMPACT_GRADE_ECO_SYNTH_RTL)" \
	    SYNTH_DIR=$(abspath $(COMPACT_GRADE_ECO_DIR)/synth) EQUIV_DIR=$(abspath $(COMPACT_GRADE_ECO_DIR)/equiv) \
	    EQUIV_FINAL_DIR=$(abspath $(COMPACT_GRADE_ECO_DIR)/equiv_final) \
	    EQUIV_FINAL_NETLIST=$(COMPACT_GRADE_ECO_LAYOUT)/views/rmm.v

# The new bench cases pass on the ECO's final netlist and fail on the
# grade's; the chains still shift on the ECO's.
compact-grade-eco-own-tests: compact-grade-eco-views
	RTL_DIR=$(COMPACT_GRADE_ECO_SRC)/rtl bash tests/xstate/run.sh
	PERIOD_NS=0.625 bash tests/compact_eco/run.sh $(COMPACT_GRADE_ECO_LAYOUT)/views/rmm.v $(COMPACT_GRADE_ECO_DIR)/bench_eco
	if PERIOD_NS=0.625 bash tests/compact_eco/run.sh $(COMPACT_GRADE_LAYOUT)/views/rmm.v $(COMPACT_GRADE_ECO_DIR)/bench_grade \
	    > $(COMPACT_GRADE_ECO_DIR)/bench_grade.log 2>&1; then echo "the grade's netlist passed the change's cases"; exit 1; fi
	grep -E "passed, [1-9][0-9]* failed" $(COMPACT_GRADE_ECO_DIR)/bench_grade.log
	cd $(COMPACT_GRADE_DIR) && bash tests/scan/run.sh $(COMPACT_GRADE_ECO_LAYOUT)/views/rmm.v $(abspath $(COMPACT_GRADE_ECO_DIR))/scan_sim

# Floorplan check of the final layout, and the spare check with the spares
# that the ECO took listed apart. Without that list the check must fail.
compact-grade-eco-checks: compact-grade-eco-views
	mkdir -p $(COMPACT_GRADE_ECO_LAYOUT)/reports
	(cd $(COMPACT_GRADE_DIR) && RESULTS_DIR=$(COMPACT_GRADE_ECO_LAYOUT) NUM_CORES=$(COMPACT_GRADE_THREADS) \
	    REPORTS_DIR=$(COMPACT_GRADE_ECO_LAYOUT)/reports CHECK_STAGE=6_final \
	    $(PNR) scripts/check_floorplan.tcl > $(COMPACT_GRADE_ECO_LAYOUT)/logs/floorplan_check_final.log 2>&1) \
	    || { tail -30 $(COMPACT_GRADE_ECO_LAYOUT)/logs/floorplan_check_final.log; exit 1; }
	cat $(COMPACT_GRADE_ECO_LAYOUT)/reports/floorplan_check.rpt
	python3 scripts/check_spares.py --layout $(COMPACT_GRADE_ECO_LAYOUT)/6_final.def --lef $(CELL_LEFS) \
	    --chains $(COMPACT_GRADE_LAYOUT)/reports/scan_chains.rpt --taken $(COMPACT_GRADE_ECO_WORK)/used_spares.txt \
	    --report $(COMPACT_GRADE_ECO_LAYOUT)/reports/spares.rpt
	if python3 scripts/check_spares.py --layout $(COMPACT_GRADE_ECO_LAYOUT)/6_final.def --lef $(CELL_LEFS) \
	    --chains $(COMPACT_GRADE_LAYOUT)/reports/scan_chains.rpt > $(COMPACT_GRADE_ECO_LAYOUT)/reports/spares_untaken.rpt; \
	    then echo "the spare check passed the ECO layout with no spare taken"; exit 1; fi
	grep -c "^FAIL" $(COMPACT_GRADE_ECO_LAYOUT)/reports/spares_untaken.rpt

# After the route, the grade and the ECO layout timed with their extracted
# parasitics and the grade's constraints: every endpoint's worst slack,
# setup at SS and hold at FF, set side by side with each that moved by more
# than 1 ps, the worst path through each new net, and the port models of the
# two layouts arc by arc (design review RF-17). A negative slack, an
# endpoint in one list only or a port arc apart by more than 0.5 ps fails.
COMPACT_GRADE_ECO_TIMING = $(COMPACT_GRADE_ECO_LAYOUT)/reports/timing
COMPACT_GRADE_ECO_SLACKS = cd $(COMPACT_GRADE_DIR) && NUM_CORES=$(COMPACT_GRADE_THREADS) SLACKS_SDC=constraints/func.sdc

# Layout folder, corner, check, output name, nets to trace
compact_grade_eco_slacks = $(COMPACT_GRADE_ECO_SLACKS) SLACKS_DB=$(1)/6_final.odb SLACKS_SPEF=$(1)/views/rmm_$(2).spef \
    SLACKS_CORNER=$(2) SLACKS_DELAY=$(3) SLACKS_OUT=$(COMPACT_GRADE_ECO_TIMING)/$(4).tsv SLACKS_THROUGH=$(5) \
    $(PNR) scripts/endpoint_slacks.tcl > $(COMPACT_GRADE_ECO_TIMING)/$(4).log 2>&1 \
    || { tail -20 $(COMPACT_GRADE_ECO_TIMING)/$(4).log; exit 1; }

# Ports whose timing the ECO moves: the read address, which feeds the
# tapped word-0 decode, and read data bit 10, whose register output and
# clock leaf net couple to that decode's new wiring (0.28 and 0.25 fF).
COMPACT_GRADE_ECO_PORTS = 's_axil_araddr\[' 's_axil_rdata\[10\]'

.PHONY: compact-grade-eco-timing

compact-grade-eco-timing: compact-grade-eco-views
	rm -rf $(COMPACT_GRADE_ECO_TIMING)
	mkdir -p $(COMPACT_GRADE_ECO_TIMING)
	awk '$$1 == "new" {print $$2}' $(COMPACT_GRADE_ECO_WORK)/edits.txt > $(COMPACT_GRADE_ECO_TIMING)/new_nets.txt
	$(call compact_grade_eco_slacks,$(COMPACT_GRADE_BASE),slow,max,grade_setup_slow,)
	$(call compact_grade_eco_slacks,$(COMPACT_GRADE_BASE),fast,min,grade_hold_fast,)
	$(call compact_grade_eco_slacks,$(COMPACT_GRADE_ECO_LAYOUT),slow,max,eco_setup_slow,$(COMPACT_GRADE_ECO_TIMING)/new_nets.txt)
	$(call compact_grade_eco_slacks,$(COMPACT_GRADE_ECO_LAYOUT),fast,min,eco_hold_fast,$(COMPACT_GRADE_ECO_TIMING)/new_nets.txt)
	python3 scripts/slack_moves.py --before $(COMPACT_GRADE_ECO_TIMING)/grade_setup_slow.tsv \
	    --after $(COMPACT_GRADE_ECO_TIMING)/eco_setup_slow.tsv --threshold 1.0 \
	    --title "setup at SS, the grade against its ECO" --report $(COMPACT_GRADE_ECO_TIMING)/setup_slow.rpt
	python3 scripts/slack_moves.py --before $(COMPACT_GRADE_ECO_TIMING)/grade_hold_fast.tsv \
	    --after $(COMPACT_GRADE_ECO_TIMING)/eco_hold_fast.tsv --threshold 1.0 \
	    --title "hold at FF, the grade against its ECO" --report $(COMPACT_GRADE_ECO_TIMING)/hold_fast.rpt
	for corner in slow fast; do \
	    python3 scripts/compare_port_models.py --before $(COMPACT_GRADE_LAYOUT)/views/rmm_$$corner.lib \
	        --after $(COMPACT_GRADE_ECO_LAYOUT)/views/rmm_$$corner.lib --threshold 0.5 --ports-changed $(COMPACT_GRADE_ECO_PORTS) \
	        --report $(COMPACT_GRADE_ECO_TIMING)/port_models_$$corner.rpt || exit 1; \
	done

# The masks that the ECO changes, from both streams
compact-grade-eco-masks: $(COMPACT_GRADE_ECO_LAYOUT)/masks.rpt

$(COMPACT_GRADE_ECO_LAYOUT)/masks.rpt: $(COMPACT_GRADE_LAYOUT)/6_final.gds $(COMPACT_GRADE_ECO_LAYOUT)/6_final.gds scripts/gds_masks.py
	$(PYTHON_EXE) scripts/gds_masks.py --base $(COMPACT_GRADE_LAYOUT)/6_final.gds --eco $(COMPACT_GRADE_ECO_LAYOUT)/6_final.gds \
	    --threads $(THREADS) --allowed $(COMPACT_ECO_MASKS) --report $@.part
	mv $@.part $@

compact-grade-eco: compact-grade-eco-equiv compact-grade-eco-own-tests compact-grade-eco-checks compact-grade-eco-timing \
                   compact-grade-eco-masks

# ----------------------------------------------------------------------------
# Checks on bad inputs
# ----------------------------------------------------------------------------
# The timing step must stop on a negative setup slack at SS, a negative
# hold slack at FF and a spare driving a load over its limit, in a layout
# of a few cells timed in a tree made as the grade's.
METAL_ECO_TIMING_CASES = tests/cases/metal_eco_timing
METAL_ECO_TIMING_DIR   = $(abspath build/faults/metal_eco_timing)
METAL_ECO_TIMING_TREE  = $(METAL_ECO_TIMING_DIR)/tree

# Case folder, constraints, corner
metal_eco_timing_case = mkdir -p $(METAL_ECO_TIMING_DIR)/$(1) \
    && cp $(METAL_ECO_TIMING_CASES)/patched.def $(METAL_ECO_TIMING_DIR)/$(1)/ \
    && cd $(METAL_ECO_TIMING_TREE) && NUM_CORES=4 SDC_FILE=$(abspath $(METAL_ECO_TIMING_CASES)/$(2)) \
       ECO_DIR=$(METAL_ECO_TIMING_DIR)/$(1) ECO_EDITS=$(abspath $(METAL_ECO_TIMING_CASES)/edits.txt) ECO_CORNER=$(3) \
       $(PNR) flow/metal_eco_timing.tcl > $(METAL_ECO_TIMING_DIR)/$(1)/timing.log 2>&1

.PHONY: metal-eco-timing-cases

metal-eco-timing-cases:
	rm -rf $(METAL_ECO_TIMING_DIR)
	scripts/grade_tree.sh $(METAL_ECO_TIMING_TREE) constraints/rmm_1600 flow/rmm_compact_1600 .
	$(call metal_eco_timing_case,good_slow,good.sdc,slow)
	$(call metal_eco_timing_case,good_fast,good.sdc,fast)
	grep "metal_eco_timing: fast, 2 new and 2 tapped nets, worst hold slack [0-9.]* ps, 0 misses" \
	    $(METAL_ECO_TIMING_DIR)/good_fast/timing.log
	$(call metal_eco_timing_case,setup,setup.sdc,slow); test $$? -eq 1
	grep -E "metal_eco_timing: setup slack -[0-9.]+ ps on" $(METAL_ECO_TIMING_DIR)/setup/timing.log
	$(call metal_eco_timing_case,hold,hold.sdc,fast); test $$? -eq 1
	grep -E "metal_eco_timing: hold slack -[0-9.]+ ps on" $(METAL_ECO_TIMING_DIR)/hold/timing.log
	$(call metal_eco_timing_case,load,load.sdc,slow); test $$? -eq 1
	grep -E "metal_eco_timing: limit missed at spare_inv/Y" $(METAL_ECO_TIMING_DIR)/load/timing.log
	@echo "metal-eco-timing-cases: each bad input failed as it should"

# The endpoint comparison must fail on a missing endpoint and on a negative
# slack, and must not run on a short line or on a list without its header.
SLACK_MOVES_CASES = tests/cases/slack_moves
SLACK_MOVES       = python3 scripts/slack_moves.py --before $(SLACK_MOVES_CASES)/before.tsv --threshold 1.0 \
                    --title "slack moves case"

# The model compare must pass a model written again in ns and pF, fail on a
# value moved by 0.6 ps and on a pin missing from one model, and stop on a
# line it does not read. A move of exactly 0.5 ps passes.
PORT_MODELS_CASES = tests/cases/port_models
PORT_MODELS       = python3 scripts/compare_port_models.py --before $(PORT_MODELS_CASES)/reference.lib --threshold 0.5

.PHONY: slack-moves-cases port-models-cases

slack-moves-cases:
	$(SLACK_MOVES) --after $(SLACK_MOVES_CASES)/after.tsv
	$(SLACK_MOVES) --after $(SLACK_MOVES_CASES)/after_missing.tsv; test $$? -eq 1
	$(SLACK_MOVES) --after $(SLACK_MOVES_CASES)/after_negative.tsv; test $$? -eq 1
	$(SLACK_MOVES) --after $(SLACK_MOVES_CASES)/after_unparsed.tsv; test $$? -eq 2
	$(SLACK_MOVES) --after $(SLACK_MOVES_CASES)/after_no_header.tsv; test $$? -eq 2
	@echo "slack-moves-cases: each bad input failed as it should"

port-models-cases:
	$(PORT_MODELS) --after $(PORT_MODELS_CASES)/reference_ns.lib
	$(PORT_MODELS) --after $(PORT_MODELS_CASES)/moved.lib --ports-changed m_res_tvalid
	$(PORT_MODELS) --after $(PORT_MODELS_CASES)/moved.lib; test $$? -eq 1
	$(PORT_MODELS) --after $(PORT_MODELS_CASES)/missing_pin.lib; test $$? -eq 1
	$(PORT_MODELS) --after $(PORT_MODELS_CASES)/unparsed_line.lib; test $$? -eq 2
	@echo "port-models-cases: each bad input failed as it should"

# The place listing must fail on a cell that is not in the layout, and the
# track use on a box without its four corners.
.PHONY: eco-report-cases

eco-report-cases:
	mkdir -p build/faults
	python3 scripts/cell_places.py --def $(METAL_ECO_TIMING_CASES)/patched.def gate 'spare_*'
	python3 scripts/cell_places.py --def $(METAL_ECO_TIMING_CASES)/patched.def gate missing; test $$? -eq 1
	TRACK_USE_BOXES="class 20 88 39" TRACK_USE_OUT=build/faults/track_use.rpt NUM_CORES=4 \
	    $(PNR) scripts/eco_track_use.tcl > build/faults/track_use.log 2>&1; test $$? -eq 1
	grep "eco_track_use: TRACK_USE_BOXES needs a name and four corners a box" build/faults/track_use.log
	@echo "eco-report-cases: each bad input failed as it should"
