# ----------------------------------------------------------------------------
# eco.mk : functional ECO of release 1.1 on the released layout
# ----------------------------------------------------------------------------

# The ECO's own synthesis, views and proofs run the release's rules in a
# second make, which reads none of the rules below.
ifeq ($(ECO_SUBMAKE),)

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
ECO_DIR      = build/rmm_eco
ECO_SRC      = $(ECO_DIR)/src
ECO_PATCHES  = eco/rtl.patch eco/bench.patch
ECO_RTL      = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_NETLIST  = $(ECO_DIR)/synth/rmm.v
ECO_TARGET   = $(ECO_DIR)/target/rmm.v

# The released routed database and its final netlist are the start.
ECO_START    = $(LAYOUT_DIR)/6_final.odb
ECO_RELEASED = $(LAYOUT_DIR)/views/rmm.v

# Register inputs whose function the change alters: every staging register
# and the APPLY toggle take the write strobe, and the pending set's clock
# gate takes the APPLY strobe. Copies of the gate follow it.
ECO_CHANGED  = 'registers.staging_*/D' 'registers.apply_toggle$$*/D' 'registers.pending_gate.gate_cell/ENA'

# The views and checks of the ECO reuse the release's rules on the ECO's
# folder, with its database taken as built.
ECO_MAKE     = $(MAKE) --no-print-directory ECO_SUBMAKE=1 LAYOUT_DIR=$(ECO_DIR) -o $(ECO_DIR)/6_final.odb -o $(ECO_DIR)/6_final.def
ECO_EQUIV    = RTL_FILES="$(ECO_RTL)" SYNTH_DIR=$(ECO_DIR)/synth \
               EQUIV_DIR=$(ECO_DIR)/equiv EQUIV_FINAL_DIR=$(ECO_DIR)/equiv_final

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# The released RTL and bench stay as they are. The patches apply to a copy,
# which the ECO's synthesis, bench and sign-off read.
$(ECO_SRC)/patched: $(ECO_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -a rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

$(ECO_RTL): $(ECO_SRC)/patched

# ----------------------------------------------------------------------------
# Synthesis and target netlist
# ----------------------------------------------------------------------------
$(ECO_NETLIST): $(ECO_SRC)/patched $(SYNTH_INPUTS)
	$(MAKE) --no-print-directory ECO_SUBMAKE=1 synth RTL_FILES="$(ECO_RTL)" SYNTH_DIR=$(ECO_DIR)/synth

$(ECO_TARGET): $(ECO_NETLIST) $(ECO_RELEASED) scripts/eco_cones.py
	@mkdir -p $(@D)
	python3 scripts/eco_cones.py --synth $(ECO_NETLIST) --final $(ECO_RELEASED) --pins $(ECO_CHANGED) \
		--output $@.part --report $(ECO_DIR)/target/cones.rpt
	mv $@.part $@

# ----------------------------------------------------------------------------
# ECO stage
# ----------------------------------------------------------------------------
# The views' make takes this database as built, so whatever it made from an
# earlier one goes first.
$(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.def &: $(ECO_START) $(ECO_TARGET) flow/eco_apply.tcl $(ECO_NETLIST_HOOK) $(LAYOUT_COMMON)
	rm -rf $(ECO_DIR)/6_final.gds $(ECO_DIR)/views $(ECO_DIR)/layout.png $(ECO_DIR)/equiv_final \
		$(ECO_DIR)/reports/clock_tree_6_final_*.rpt $(ECO_DIR)/scan_sim
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	@echo "layout: 7_eco"
	@RESULTS_DIR=$(ECO_DIR) REPORTS_DIR=$(ECO_DIR)/reports SDC_FILE=$(LAYOUT_SDC) NUM_CORES=$(LAYOUT_THREADS) \
		ECO_START=$(ECO_START) ECO_TARGET=$(ECO_TARGET) ECO_NETLIST_HOOK=$(ECO_NETLIST_HOOK) \
		/usr/bin/time -f "7_eco: %e s wall, %M kB peak" -o $(ECO_DIR)/logs/7_eco.time \
		$(PNR) flow/eco_apply.tcl > $(ECO_DIR)/logs/7_eco.log 2>&1 || { tail -25 $(ECO_DIR)/logs/7_eco.log; exit 1; }
	@cat $(ECO_DIR)/logs/7_eco.time
	@grep -E '^(cells|nets|fill|hold|router|instances)' $(ECO_DIR)/logs/7_eco.log

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: eco-sources eco-synth eco-apply eco-views eco-equiv eco-own-tests

eco-sources: $(ECO_SRC)/patched
eco-synth: $(ECO_NETLIST)

eco-apply: $(ECO_DIR)/6_final.odb

eco-views: eco-apply
	$(ECO_MAKE) gds handoff clock-report-final layout-picture

eco-equiv: eco-views
	$(ECO_MAKE) equiv-final $(ECO_EQUIV)

eco-own-tests: eco-views
	RTL_DIR=$(ECO_SRC)/rtl bash tests/xstate/run.sh
	bash tests/scan/run.sh $(ECO_DIR)/views/rmm.v $(ECO_DIR)/scan_sim

endif
