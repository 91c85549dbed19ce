# ----------------------------------------------------------------------------
# compact.mk : the 1.44 GHz block in the compact outline
# ----------------------------------------------------------------------------
# The derivative builds from the release 1.1 RTL with the release's
# constraints, in a tree of its own (scripts/grade_tree.sh) with its outline,
# densities and pin placement read after the release's settings. The
# release's make files run in that tree, so its stages, views and checks are
# those of the release.

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
COMPACT_DIR     = build/rmm_compact
COMPACT_LAYOUT  = $(COMPACT_DIR)/build/rmm
COMPACT_THREADS ?= $(THREADS)
COMPACT_MAKE    = $(MAKE) --no-print-directory -C $(COMPACT_DIR) ECO_SUBMAKE=1 GRADE_SUBMAKE=1 THREADS=$(COMPACT_THREADS)

.PHONY: compact-tree compact-synth compact-place compact-global-route compact-route compact-final \
        compact-checks compact-equiv compact-own-tests compact-early compact

# The tree is brought up to date at every call; files whose content is
# unchanged keep their dates. The release's pins come from its layout after
# scan stitching, copied in only when its content differs.
compact-tree: eco-sources $(LAYOUT_DIR)/3_2_stitch.def
	scripts/grade_tree.sh $(COMPACT_DIR) constraints flow/rmm_compact $(ECO_SRC)
	mkdir -p $(COMPACT_DIR)/build/released
	cmp -s $(LAYOUT_DIR)/3_2_stitch.def $(COMPACT_DIR)/build/released/3_2_stitch.def \
		|| cp $(LAYOUT_DIR)/3_2_stitch.def $(COMPACT_DIR)/build/released/3_2_stitch.def

# ----------------------------------------------------------------------------
# Flow and checks in the tree
# ----------------------------------------------------------------------------
compact-synth: compact-tree
	$(COMPACT_MAKE) synth

compact-place: compact-synth
	$(COMPACT_MAKE) place density layout-image

compact-global-route: compact-place
	$(COMPACT_MAKE) build/rmm/5_1_grt.odb

compact-route: compact-synth
	$(COMPACT_MAKE) route

compact-final: compact-synth
	$(COMPACT_MAKE) final gds handoff layout-check density clock-report-final route-check layout-picture

compact-equiv: compact-final
	$(COMPACT_MAKE) equiv-final

compact-own-tests: compact-final
	$(COMPACT_MAKE) own-tests

compact-early: compact-synth
	$(COMPACT_MAKE) build/rmm/3_place.def
	signoff run signoff/rmm_compact.toml --early $(COMPACT_LAYOUT)/3_place.def

compact: compact-final compact-equiv compact-own-tests

# ----------------------------------------------------------------------------
# Checks of the derivative's final layout
# ----------------------------------------------------------------------------
# Beyond the release's checks in the tree (floorplan against the derived
# outline at placement, density by region, clock trees in the functional
# mode, route, Vt mix with flip-flops and clock gates counted apart): the
# clock trees in the shift mode at each corner, the floorplan check on the
# final layout, and the pin plan against release 1.0's layout after scan
# stitching (side, layer of the side, order and scaled position of every
# pin), and the spare groups (kinds by region, distance from every cell,
# no functional pin, flops off the chains). Each fails make where a limit is
# missed.
COMPACT_CHECKS     = $(COMPACT_LAYOUT)/reports/shift
COMPACT_LAYOUT_ENV = RESULTS_DIR=build/rmm NUM_CORES=$(COMPACT_THREADS)

.PHONY: pin-plan-cases

compact-checks: compact-final
	mkdir -p $(COMPACT_CHECKS)
	for corner in $(CLOCK_CORNERS); do \
	    (cd $(COMPACT_DIR) && $(COMPACT_LAYOUT_ENV) REPORTS_DIR=build/rmm/reports/shift SDC_FILE=constraints/shift.sdc \
	        CLOCK_STAGE=6_final CLOCK_CORNER=$$corner CLOCK_SPEF=build/rmm/views/rmm_slow.spef \
	        $(PNR) scripts/clock_report.tcl > build/rmm/logs/clock_report_shift_$$corner.log 2>&1) \
	        || { tail -30 $(COMPACT_LAYOUT)/logs/clock_report_shift_$$corner.log; exit 1; }; \
	    grep -E '^(insertion|skew|clock slew)' $(COMPACT_CHECKS)/clock_tree_6_final_$$corner.rpt; \
	done
	(cd $(COMPACT_DIR) && $(COMPACT_LAYOUT_ENV) REPORTS_DIR=build/rmm/reports/final CHECK_STAGE=6_final \
	    $(PNR) scripts/check_floorplan.tcl > build/rmm/logs/floorplan_check_final.log 2>&1) \
	    || { tail -30 $(COMPACT_LAYOUT)/logs/floorplan_check_final.log; exit 1; }
	cat $(COMPACT_LAYOUT)/reports/final/floorplan_check.rpt
	python3 scripts/check_pin_plan.py --reference $(LAYOUT_DIR)/3_2_stitch.def --layout $(COMPACT_LAYOUT)/6_final.def \
	    --report $(COMPACT_LAYOUT)/reports/pin_plan.rpt
	python3 scripts/check_spares.py --layout $(COMPACT_LAYOUT)/6_final.def --lef $(CELL_LEFS) \
	    --chains $(COMPACT_LAYOUT)/reports/scan_chains.rpt --report $(COMPACT_LAYOUT)/reports/spares.rpt

# The floorplan check must fail on the placed layout with a spare flop
# taken into chain 0.
SPARE_CHAIN_FAULT = $(COMPACT_LAYOUT)/faults/chained_spare

.PHONY: spare-chain-fault

spare-chain-fault: compact-place
	rm -rf $(SPARE_CHAIN_FAULT)
	mkdir -p $(SPARE_CHAIN_FAULT)
	cd $(COMPACT_DIR) && SOURCE_DIR=build/rmm RESULTS_DIR=build/rmm/faults/chained_spare $(PNR) \
	    tests/cases/floorplan_chained_spare.tcl > build/rmm/faults/chained_spare.log 2>&1
	if cd $(COMPACT_DIR) && RESULTS_DIR=build/rmm/faults/chained_spare REPORTS_DIR=build/rmm/faults/chained_spare/reports \
	    CHECK_STAGE=3_place $(PNR) scripts/check_floorplan.tcl >> build/rmm/faults/chained_spare.log 2>&1; then \
	    echo "floorplan check passed a spare flop in a chain"; exit 1; fi
	grep '^FAIL scan_chains .*spare flop' $(SPARE_CHAIN_FAULT).log

# The spare check must fail on a spare output that drives a functional net,
# on a spare flop in a chain, on a cell too far from every group and on a
# file without nets.
SPARE_CASES = tests/cases/spares
SPARE_CHECK = python3 scripts/check_spares.py --lef $(CELL_LEFS) --chains $(SPARE_CASES)/chains.rpt

.PHONY: spare-cases

spare-cases:
	$(SPARE_CHECK) --layout $(SPARE_CASES)/good.def
	$(SPARE_CHECK) --layout $(SPARE_CASES)/output_driven.def; test $$? -eq 1
	$(SPARE_CHECK) --layout $(SPARE_CASES)/chained_flop.def; test $$? -eq 1
	$(SPARE_CHECK) --layout $(SPARE_CASES)/far_cell.def; test $$? -eq 1
	$(SPARE_CHECK) --layout $(SPARE_CASES)/no_nets.def; test $$? -eq 2
	@echo "spare-cases: each bad input failed as it should"

# The pin plan check must fail on a west pin moved to M6, on two pins of a
# side swapped, on a pin off its scaled place and on a file without pins.
PIN_PLAN_CASES = tests/cases/pin_plan

pin-plan-cases:
	python3 scripts/check_pin_plan.py --reference $(PIN_PLAN_CASES)/reference.def --layout $(PIN_PLAN_CASES)/scaled.def
	python3 scripts/check_pin_plan.py --reference $(PIN_PLAN_CASES)/reference.def --layout $(PIN_PLAN_CASES)/west_on_m6.def; test $$? -eq 1
	python3 scripts/check_pin_plan.py --reference $(PIN_PLAN_CASES)/reference.def --layout $(PIN_PLAN_CASES)/swapped.def; test $$? -eq 1
	python3 scripts/check_pin_plan.py --reference $(PIN_PLAN_CASES)/reference.def --layout $(PIN_PLAN_CASES)/off_place.def; test $$? -eq 1
	python3 scripts/check_pin_plan.py --reference $(PIN_PLAN_CASES)/reference.def --layout $(PIN_PLAN_CASES)/no_pins.def; test $$? -eq 2
	@echo "pin-plan-cases: each bad input failed as it should"

# ----------------------------------------------------------------------------
# Derivation
# ----------------------------------------------------------------------------
# Cell density by region at placement and global-route demand by region and
# layer, of release 1.0 and of the derivative's trial, side by side.
COMPACT_DERIVE = $(COMPACT_DIR).derive

.PHONY: compact-derivation

compact-derivation: density $(LAYOUT_DIR)/5_1_grt.odb compact-global-route
	mkdir -p $(COMPACT_DERIVE)/release $(COMPACT_DERIVE)/compact
	cp $(LAYOUT_REPORTS)/region_density.rpt $(COMPACT_DERIVE)/release/
	cp $(COMPACT_LAYOUT)/reports/region_density.rpt $(COMPACT_DERIVE)/compact/
	$(LAYOUT_ENV) REPORTS_DIR=$(COMPACT_DERIVE)/release ROUTE_STAGE=5_1_grt $(PNR) scripts/route_demand.tcl \
	    > $(COMPACT_DERIVE)/release/route_demand.log 2>&1 || { tail -20 $(COMPACT_DERIVE)/release/route_demand.log; exit 1; }
	(cd $(COMPACT_DIR) && $(COMPACT_LAYOUT_ENV) REPORTS_DIR=$(abspath $(COMPACT_DERIVE))/compact ROUTE_STAGE=5_1_grt \
	    $(PNR) scripts/route_demand.tcl) > $(COMPACT_DERIVE)/compact/route_demand.log 2>&1 \
	    || { tail -20 $(COMPACT_DERIVE)/compact/route_demand.log; exit 1; }
	cat $(COMPACT_DERIVE)/release/route_demand_5_1_grt.rpt $(COMPACT_DERIVE)/compact/route_demand_5_1_grt.rpt
