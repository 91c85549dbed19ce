# ----------------------------------------------------------------------------
# grade.mk : the 1.6 GHz speed grade
# ----------------------------------------------------------------------------
# The grade builds from the release 1.1 RTL with the grade's restructuring
# patch, with its own constraints and layout settings, in a tree of its own
# (scripts/grade_tree.sh). The release's make files run in that tree, so its
# stages, views and checks are those of the release.

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
GRADE_DIR     = build/rmm_1600
GRADE_SRC     = $(GRADE_DIR).src
GRADE_PATCH   = rmm_1600/rtl.patch
GRADE_LAYOUT  = $(GRADE_DIR)/build/rmm
GRADE_THREADS ?= $(THREADS)
GRADE_MAKE    = $(MAKE) --no-print-directory -C $(GRADE_DIR) ECO_SUBMAKE=1 GRADE_SUBMAKE=1 THREADS=$(GRADE_THREADS)

# ----------------------------------------------------------------------------
# Sources and tree
# ----------------------------------------------------------------------------
# The release 1.1 sources (the ECO's patched copy) with the grade's patch
$(GRADE_SRC)/patched: $(ECO_SRC)/patched $(GRADE_PATCH)
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -a $(ECO_SRC)/rtl $(ECO_SRC)/tb $(GRADE_SRC)/
	patch -d $(GRADE_SRC) -p1 --no-backup-if-mismatch < $(GRADE_PATCH)
	touch $@

.PHONY: grade-sources grade-tree grade-synth grade-route grade-final grade-equiv grade-own-tests grade-early grade

grade-sources: $(GRADE_SRC)/patched

# The tree is brought up to date at every call; files whose content is
# unchanged keep their dates.
# The release's pins come from its layout after scan stitching, copied in
# only when its content differs.
grade-tree: grade-sources $(LAYOUT_DIR)/3_2_stitch.def
	scripts/grade_tree.sh $(GRADE_DIR) constraints/rmm_1600 flow/rmm_1600 $(GRADE_SRC)
	mkdir -p $(GRADE_DIR)/build/released
	cmp -s $(LAYOUT_DIR)/3_2_stitch.def $(GRADE_DIR)/build/released/3_2_stitch.def \
		|| cp $(LAYOUT_DIR)/3_2_stitch.def $(GRADE_DIR)/build/released/3_2_stitch.def

# ----------------------------------------------------------------------------
# Flow and checks in the tree
# ----------------------------------------------------------------------------
grade-synth: grade-tree
	$(GRADE_MAKE) synth

grade-route: grade-synth
	$(GRADE_MAKE) route

grade-final: grade-synth
	$(GRADE_MAKE) final gds handoff layout-check density clock-report-final route-check layout-picture

grade-equiv: grade-final
	$(GRADE_MAKE) equiv-final

grade-own-tests: grade-final
	$(GRADE_MAKE) own-tests

grade-early: grade-synth
	$(GRADE_MAKE) build/rmm/3_place.def
	signoff run signoff/rmm_1600.toml --early $(GRADE_LAYOUT)/3_place.def

grade: grade-final grade-equiv grade-own-tests

# ----------------------------------------------------------------------------
# Derivation
# ----------------------------------------------------------------------------
# The released routed database retimed at the grade's clocks with its
# extracted parasitics, in a scratch copy: setup at SS and hold at FF, by
# path class (scripts/path_classes.py).
DERIVE_DIR = $(GRADE_DIR).derive

.PHONY: grade-derivation

grade-derivation: $(LAYOUT_DIR)/6_final.odb $(VIEWS_DIR)/rmm_slow.spef $(VIEWS_DIR)/rmm_fast.spef
	rm -rf $(DERIVE_DIR)
	mkdir -p $(DERIVE_DIR)
	cp $(LAYOUT_DIR)/6_final.odb $(DERIVE_DIR)/released.odb
	RETIME_DB=$(DERIVE_DIR)/released.odb RETIME_SPEF=$(VIEWS_DIR)/rmm_slow.spef RETIME_SDC=constraints/rmm_1600/func.sdc \
		RETIME_OUT=$(DERIVE_DIR)/setup_slow.tsv RETIME_CORNER=slow RETIME_DELAY=max NUM_CORES=$(THREADS) \
		$(PNR) scripts/retime_paths.tcl > $(DERIVE_DIR)/setup_slow.log 2>&1 || { tail -20 $(DERIVE_DIR)/setup_slow.log; exit 1; }
	RETIME_DB=$(DERIVE_DIR)/released.odb RETIME_SPEF=$(VIEWS_DIR)/rmm_fast.spef RETIME_SDC=constraints/rmm_1600/func.sdc \
		RETIME_OUT=$(DERIVE_DIR)/hold_fast.tsv RETIME_CORNER=fast RETIME_DELAY=min RETIME_SLACK_MAX=20 NUM_CORES=$(THREADS) \
		$(PNR) scripts/retime_paths.tcl > $(DERIVE_DIR)/hold_fast.log 2>&1 || { tail -20 $(DERIVE_DIR)/hold_fast.log; exit 1; }
	python3 scripts/path_classes.py $(DERIVE_DIR)/setup_slow.tsv --title "setup at SS, 625.0 / 1250.0 ps, endpoints under +100 ps" \
		| tee $(DERIVE_DIR)/setup_slow.rpt
	python3 scripts/path_classes.py $(DERIVE_DIR)/hold_fast.tsv --title "hold at FF, endpoints under +20 ps" \
		| tee $(DERIVE_DIR)/hold_fast.rpt

# The class table must fail on a list with a short line or a wrong header.
.PHONY: path-classes-cases

path-classes-cases:
	! python3 scripts/path_classes.py tests/cases/path_classes/short_line.tsv
	! python3 scripts/path_classes.py tests/cases/path_classes/wrong_header.tsv
	! python3 scripts/path_classes.py tests/cases/path_classes/absent.tsv
	@echo "path-classes-cases: each bad input failed as it should"

# ----------------------------------------------------------------------------
# Checks of the grade's final layout
# ----------------------------------------------------------------------------
# Beyond the release's checks in the tree (floorplan at placement, density,
# clock trees in the functional mode, route, Vt mix with flip-flops and
# clock gates counted apart): the clock trees in the shift mode at each
# corner, the floorplan check on the final layout, and every pin and the die
# against release 1.0's layout after scan stitching, whose pins it keeps to
# its final layout (the sign-off's frozen check compares with that). Each
# fails make where a limit is missed.
GRADE_CHECKS     = $(GRADE_LAYOUT)/reports/shift
GRADE_LAYOUT_ENV = RESULTS_DIR=build/rmm NUM_CORES=$(GRADE_THREADS)

.PHONY: grade-checks compare-pins-cases

grade-checks: grade-final
	mkdir -p $(GRADE_CHECKS)
	for corner in $(CLOCK_CORNERS); do \
	    (cd $(GRADE_DIR) && $(GRADE_LAYOUT_ENV) REPORTS_DIR=build/rmm/reports/shift SDC_FILE=constraints/shift.sdc \
	        CLOCK_STAGE=6_final CLOCK_CORNER=$$corner CLOCK_SPEF=build/rmm/views/rmm_slow.spef \
	        $(PNR) scripts/clock_report.tcl > build/rmm/logs/clock_report_shift_$$corner.log 2>&1) \
	        || { tail -30 $(GRADE_LAYOUT)/logs/clock_report_shift_$$corner.log; exit 1; }; \
	    grep -E '^(insertion|skew|clock slew)' $(GRADE_CHECKS)/clock_tree_6_final_$$corner.rpt; \
	done
	(cd $(GRADE_DIR) && $(GRADE_LAYOUT_ENV) REPORTS_DIR=build/rmm/reports/final CHECK_STAGE=6_final \
	    $(PNR) scripts/check_floorplan.tcl > build/rmm/logs/floorplan_check_final.log 2>&1) \
	    || { tail -30 $(GRADE_LAYOUT)/logs/floorplan_check_final.log; exit 1; }
	cat $(GRADE_LAYOUT)/reports/final/floorplan_check.rpt
	python3 scripts/compare_pins.py --reference $(LAYOUT_DIR)/3_2_stitch.def --layout $(GRADE_LAYOUT)/6_final.def \
	    --report $(GRADE_LAYOUT)/reports/pins_check.rpt

# The pin comparison must fail on a pin moved by one track and on a file
# without its pins.
compare-pins-cases:
	python3 scripts/compare_pins.py --reference tests/cases/compare_pins/reference.def --layout tests/cases/compare_pins/reference.def
	python3 scripts/compare_pins.py --reference tests/cases/compare_pins/reference.def --layout tests/cases/compare_pins/moved.def; test $$? -eq 1
	python3 scripts/compare_pins.py --reference tests/cases/compare_pins/reference.def --layout tests/cases/compare_pins/no_pins.def; test $$? -eq 2
	@echo "compare-pins-cases: each bad input failed as it should"
