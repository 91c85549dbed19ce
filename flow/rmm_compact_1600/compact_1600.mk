# ----------------------------------------------------------------------------
# compact_1600.mk : the 1.6 GHz grade in the compact outline
# ----------------------------------------------------------------------------
# The grade builds from the release 1.1 RTL with the grade's restructuring
# patch and constraints, in the compact outline with the compact base's pins
# and spare cells, in a tree of its own (scripts/grade_tree.sh). Its stage
# scripts and settings are those of the compact outline, then the grade's,
# then its own, each later one taking precedence; they are gathered in a
# folder under build, so that a fix to either is made once.

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
COMPACT_GRADE_DIR     = build/rmm_compact_1600
COMPACT_GRADE_FLOW    = $(COMPACT_GRADE_DIR).flow
COMPACT_GRADE_FLOWS   = flow/rmm_compact flow/rmm_1600 flow/rmm_compact_1600
COMPACT_GRADE_LAYOUT  = $(COMPACT_GRADE_DIR)/build/rmm
COMPACT_GRADE_THREADS ?= $(THREADS)
COMPACT_GRADE_MAKE    = $(MAKE) --no-print-directory -C $(COMPACT_GRADE_DIR) ECO_SUBMAKE=1 GRADE_SUBMAKE=1 \
                        THREADS=$(COMPACT_GRADE_THREADS)

.PHONY: compact-grade-flow compact-grade-pins compact-grade-tree compact-grade-synth compact-grade-place compact-grade-global-route \
        compact-grade-route compact-grade-final compact-grade-equiv compact-grade-own-tests compact-grade-early \
        compact-grade compact-grade-checks

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# Stage scripts of each flow folder in order, the metal ECO's aside, and
# their settings one after the other. Files whose content is unchanged keep
# their dates.
compact-grade-flow:
	rm -rf $(COMPACT_GRADE_FLOW).part
	mkdir -p $(COMPACT_GRADE_FLOW).part
	for folder in $(COMPACT_GRADE_FLOWS); do \
	    for script in $$folder/*.tcl; do \
	        case $$(basename $$script) in settings.tcl|metal_eco_*) ;; *) cp $$script $(COMPACT_GRADE_FLOW).part/ ;; esac; \
	    done; \
	    cat $$folder/settings.tcl >> $(COMPACT_GRADE_FLOW).part/settings.tcl || exit 1; \
	done
	mkdir -p $(COMPACT_GRADE_FLOW)
	rsync -rlc --delete $(COMPACT_GRADE_FLOW).part/ $(COMPACT_GRADE_FLOW)/
	rm -rf $(COMPACT_GRADE_FLOW).part

# The pins come from the compact base's layout after scan stitching, copied
# in only when its content differs.
compact-grade-pins: compact-synth
	$(COMPACT_MAKE) build/rmm/3_2_stitch.def

compact-grade-tree: grade-sources compact-grade-flow compact-grade-pins
	scripts/grade_tree.sh $(COMPACT_GRADE_DIR) constraints/rmm_1600 $(COMPACT_GRADE_FLOW) $(GRADE_SRC)
	mkdir -p $(COMPACT_GRADE_DIR)/build/released
	cmp -s $(COMPACT_LAYOUT)/3_2_stitch.def $(COMPACT_GRADE_DIR)/build/released/3_2_stitch.def \
		|| cp $(COMPACT_LAYOUT)/3_2_stitch.def $(COMPACT_GRADE_DIR)/build/released/3_2_stitch.def

# ----------------------------------------------------------------------------
# Flow and checks in the tree
# ----------------------------------------------------------------------------
compact-grade-synth: compact-grade-tree
	$(COMPACT_GRADE_MAKE) synth

compact-grade-place: compact-grade-synth
	$(COMPACT_GRADE_MAKE) place density layout-image

compact-grade-global-route: compact-grade-place
	$(COMPACT_GRADE_MAKE) build/rmm/5_1_grt.odb

compact-grade-route: compact-grade-synth
	$(COMPACT_GRADE_MAKE) route

compact-grade-final: compact-grade-synth
	$(COMPACT_GRADE_MAKE) final gds handoff layout-check density clock-report-final route-check layout-picture

compact-grade-equiv: compact-grade-final
	$(COMPACT_GRADE_MAKE) equiv-final

compact-grade-own-tests: compact-grade-final
	$(COMPACT_GRADE_MAKE) own-tests

compact-grade-early: compact-grade-synth
	$(COMPACT_GRADE_MAKE) build/rmm/3_place.def
	signoff run signoff/rmm_compact_1600.toml --early $(COMPACT_GRADE_LAYOUT)/3_place.def

compact-grade: compact-grade-final compact-grade-equiv compact-grade-own-tests

# ----------------------------------------------------------------------------
# Checks of the grade's final layout
# ----------------------------------------------------------------------------
# Beyond the release's checks in the tree (floorplan at placement, density
# by region, clock trees in the functional mode, route, Vt mix with
# flip-flops and clock gates counted apart): the clock trees in the shift
# mode at each corner, the floorplan check on the final layout, every pin
# and the die against the compact base's final layout, whose pins the
# grade keeps (the sign-off's frozen check compares with that), and the
# spare groups. Each fails make where a limit is missed.
COMPACT_GRADE_CHECKS     = $(COMPACT_GRADE_LAYOUT)/reports/shift
COMPACT_GRADE_LAYOUT_ENV = RESULTS_DIR=build/rmm NUM_CORES=$(COMPACT_GRADE_THREADS)

compact-grade-checks: compact-grade-final
	mkdir -p $(COMPACT_GRADE_CHECKS)
	for corner in $(CLOCK_CORNERS); do \
	    (cd $(COMPACT_GRADE_DIR) && $(COMPACT_GRADE_LAYOUT_ENV) REPORTS_DIR=build/rmm/reports/shift SDC_FILE=constraints/shift.sdc \
	        CLOCK_STAGE=6_final CLOCK_CORNER=$$corner CLOCK_SPEF=build/rmm/views/rmm_slow.spef \
	        $(PNR) scripts/clock_report.tcl > build/rmm/logs/clock_report_shift_$$corner.log 2>&1) \
	        || { tail -30 $(COMPACT_GRADE_LAYOUT)/logs/clock_report_shift_$$corner.log; exit 1; }; \
	    grep -E '^(insertion|skew|clock slew)' $(COMPACT_GRADE_CHECKS)/clock_tree_6_final_$$corner.rpt; \
	done
	(cd $(COMPACT_GRADE_DIR) && $(COMPACT_GRADE_LAYOUT_ENV) REPORTS_DIR=build/rmm/reports/final CHECK_STAGE=6_final \
	    $(PNR) scripts/check_floorplan.tcl > build/rmm/logs/floorplan_check_final.log 2>&1) \
	    || { tail -30 $(COMPACT_GRADE_LAYOUT)/logs/floorplan_check_final.log; exit 1; }
	cat $(COMPACT_GRADE_LAYOUT)/reports/final/floorplan_check.rpt
	python3 scripts/compare_pins.py --reference $(COMPACT_LAYOUT)/6_final.def --layout $(COMPACT_GRADE_LAYOUT)/6_final.def \
	    --report $(COMPACT_GRADE_LAYOUT)/reports/pins_check.rpt
	python3 scripts/check_spares.py --layout $(COMPACT_GRADE_LAYOUT)/6_final.def --lef $(CELL_LEFS) \
	    --chains $(COMPACT_GRADE_LAYOUT)/reports/scan_chains.rpt --report $(COMPACT_GRADE_LAYOUT)/reports/spares.rpt

# ----------------------------------------------------------------------------
# Derivation
# ----------------------------------------------------------------------------
# The compact base's routed database retimed at the grade's clocks with its
# extracted parasitics, in a scratch copy: setup at SS and hold at FF by
# path class, and the stream inputs' padding trade (design review CG-1).
# The low ratio is that of the SLVT buffers on the base's worst map path,
# derates included (24.2 / 11.2 and 17.7 / 8.4 ps).
COMPACT_GRADE_DERIVE = $(COMPACT_GRADE_DIR).derive
COMPACT_BASE_VIEWS   = $(COMPACT_LAYOUT)/views
LOW_RATIO            = 2.13

.PHONY: compact-grade-derivation port-padding-cases

compact-grade-derivation: $(COMPACT_LAYOUT)/6_final.odb $(COMPACT_BASE_VIEWS)/rmm_slow.spef $(COMPACT_BASE_VIEWS)/rmm_fast.spef
	rm -rf $(COMPACT_GRADE_DERIVE)
	mkdir -p $(COMPACT_GRADE_DERIVE)
	cp $(COMPACT_LAYOUT)/6_final.odb $(COMPACT_GRADE_DERIVE)/base.odb
	RETIME_DB=$(COMPACT_GRADE_DERIVE)/base.odb RETIME_SPEF=$(COMPACT_BASE_VIEWS)/rmm_slow.spef RETIME_SDC=constraints/rmm_1600/func.sdc \
		RETIME_OUT=$(COMPACT_GRADE_DERIVE)/setup_slow.tsv RETIME_CORNER=slow RETIME_DELAY=max NUM_CORES=$(THREADS) \
		$(PNR) scripts/retime_paths.tcl > $(COMPACT_GRADE_DERIVE)/setup_slow.log 2>&1 || { tail -20 $(COMPACT_GRADE_DERIVE)/setup_slow.log; exit 1; }
	RETIME_DB=$(COMPACT_GRADE_DERIVE)/base.odb RETIME_SPEF=$(COMPACT_BASE_VIEWS)/rmm_fast.spef RETIME_SDC=constraints/rmm_1600/func.sdc \
		RETIME_OUT=$(COMPACT_GRADE_DERIVE)/hold_fast.tsv RETIME_CORNER=fast RETIME_DELAY=min RETIME_SLACK_MAX=20 NUM_CORES=$(THREADS) \
		$(PNR) scripts/retime_paths.tcl > $(COMPACT_GRADE_DERIVE)/hold_fast.log 2>&1 || { tail -20 $(COMPACT_GRADE_DERIVE)/hold_fast.log; exit 1; }
	PADDING_DB=$(COMPACT_GRADE_DERIVE)/base.odb PADDING_SPEF=$(COMPACT_BASE_VIEWS)/rmm_slow.spef PADDING_SDC=constraints/rmm_1600/func.sdc \
		PADDING_OUT=$(COMPACT_GRADE_DERIVE)/padding_slow.tsv PADDING_CORNER=slow PADDING_DELAY=max NUM_CORES=$(THREADS) \
		$(PNR) scripts/port_padding.tcl > $(COMPACT_GRADE_DERIVE)/padding_slow.log 2>&1 || { tail -20 $(COMPACT_GRADE_DERIVE)/padding_slow.log; exit 1; }
	PADDING_DB=$(COMPACT_GRADE_DERIVE)/base.odb PADDING_SPEF=$(COMPACT_BASE_VIEWS)/rmm_fast.spef PADDING_SDC=constraints/rmm_1600/func.sdc \
		PADDING_OUT=$(COMPACT_GRADE_DERIVE)/padding_fast.tsv PADDING_CORNER=fast PADDING_DELAY=min NUM_CORES=$(THREADS) \
		$(PNR) scripts/port_padding.tcl > $(COMPACT_GRADE_DERIVE)/padding_fast.log 2>&1 || { tail -20 $(COMPACT_GRADE_DERIVE)/padding_fast.log; exit 1; }
	python3 scripts/path_classes.py $(COMPACT_GRADE_DERIVE)/setup_slow.tsv --title "setup at SS, 625.0 / 1250.0 ps, endpoints under +100 ps" \
		| tee $(COMPACT_GRADE_DERIVE)/setup_slow.rpt
	python3 scripts/path_classes.py $(COMPACT_GRADE_DERIVE)/hold_fast.tsv --title "hold at FF, endpoints under +20 ps" \
		| tee $(COMPACT_GRADE_DERIVE)/hold_fast.rpt
	python3 scripts/port_padding.py --setup $(COMPACT_GRADE_DERIVE)/padding_slow.tsv --hold $(COMPACT_GRADE_DERIVE)/padding_fast.tsv \
		--low-ratio $(LOW_RATIO) --title "stream inputs of the compact base at 625.0 ps" | tee $(COMPACT_GRADE_DERIVE)/padding.rpt

# The trade must fail on lists whose endpoints differ, on a short line and
# on a list without its header.
PORT_PADDING_CASES = tests/cases/port_padding

port-padding-cases:
	python3 scripts/port_padding.py --setup $(PORT_PADDING_CASES)/setup.tsv --hold $(PORT_PADDING_CASES)/hold.tsv --low-ratio 2.13
	! python3 scripts/port_padding.py --setup $(PORT_PADDING_CASES)/setup.tsv --hold $(PORT_PADDING_CASES)/hold_other_end.tsv --low-ratio 2.13
	! python3 scripts/port_padding.py --setup $(PORT_PADDING_CASES)/short_line.tsv --hold $(PORT_PADDING_CASES)/hold.tsv --low-ratio 2.13
	! python3 scripts/port_padding.py --setup $(PORT_PADDING_CASES)/no_header.tsv --hold $(PORT_PADDING_CASES)/hold.tsv --low-ratio 2.13
	@echo "port-padding-cases: each bad input failed as it should"
