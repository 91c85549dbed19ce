# ----------------------------------------------------------------------------
# Makefile : build and check targets of the rmm block
# ----------------------------------------------------------------------------
SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := synth

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# Packages first, since the other files import them.
RTL_FILES = $(filter %_pkg.sv,$(wildcard rtl/*.sv)) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))

# Lane count override for trial builds; empty keeps the default of the RTL.
LANES ?=

include tools/tools.mk
include flow/flow.mk
include flow/eco.mk

# The rules of the speed grade and the compact derivative are left out of
# the make that runs in their trees.
ifeq ($(GRADE_SUBMAKE),)
include flow/rmm_1600/grade.mk
include flow/rmm_1600/review.mk
include tests/xstate_ready/xstate_ready.mk
include flow/rmm_compact/compact.mk
include flow/rmm_compact/compact_eco.mk
include flow/rmm_compact_1600/compact_1600.mk
include flow/rmm_compact_1600/compact_1600_eco.mk
endif

# The early check runs on the placed layout once the flow names it in
# EARLY_INPUT, else on the synthesized netlist.
EARLY_INPUT ?= $(SYNTH_NETLIST)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: synth equiv equiv-final early

synth: $(SYNTH_NETLIST)

equiv: $(EQUIV_NETLIST)
	$(equiv_recipe)

# The final netlist against the RTL, by way of the synthesized netlist
equiv-final: $(SYNTH_NETLIST) $(EQUIV_FINAL_NETLIST)
	$(equiv_final_recipe)

early: $(EARLY_INPUT)
	signoff run signoff/rmm.toml --early $(EARLY_INPUT)

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
.PHONY: own-tests route-check ci signoff

# The scan shift check reads the final netlist, which make views writes.
own-tests:
	SCAN_NETLIST=$(LAYOUT_DIR)/views/rmm.v scripts/own_tests.sh

route-check:
	python3 scripts/check_route.py $(LAYOUT_DIR)

# ----------------------------------------------------------------------------
# Landing checks and sign-off
# ----------------------------------------------------------------------------
ci:
	scripts/ci.sh

# The whole sign-off rebuilds every stage from a clean build folder: release
# 1.0, its ECO (release 1.1), the 1.6 GHz grade, the compact derivative with
# its spare cells and its metal ECO (release 1.4), the 1.6 GHz grade in the
# compact outline (release 1.5) and its metal ECO (release 1.6), with the
# project's own checks of each.
# The grade and the compact layouts build side by side, each make serial in
# its own process, with a log of its own. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv with their figures. The seven configurations run one after
# the other, and any one failing fails the target.
SIGNOFF_FLAGS ?=

.PHONY: signoff-grade signoff-compact

signoff-grade: grade grade-checks gr1-proof grade-xstate-ready

signoff-compact: compact compact-checks compact-eco compact-grade compact-grade-checks compact-grade-eco

signoff:
	rm -rf $(LAYOUT_DIR) $(ECO_DIR) $(GRADE_DIR) $(GRADE_SRC) $(COMPACT_DIR) $(COMPACT_ECO_DIR) $(COMPACT_GRADE_DIR) \
	    $(COMPACT_GRADE_FLOW) $(COMPACT_GRADE_ECO_DIR)
	$(MAKE) synth
	$(MAKE) final gds handoff layout-check density clock-report-final route-check layout-picture
	$(MAKE) equiv-final
	$(MAKE) own-tests
	$(MAKE) eco-equiv
	$(MAKE) eco-own-tests
	$(MAKE) signoff-grade > build/signoff_grade.log 2>&1 & grade_job=$$!; \
	$(MAKE) signoff-compact > build/signoff_compact.log 2>&1; compact_status=$$?; \
	wait $$grade_job; grade_status=$$?; \
	cat build/signoff_grade.log build/signoff_compact.log; \
	echo "grade build exit $$grade_status, compact build exit $$compact_status"; \
	test $$grade_status -eq 0 && test $$compact_status -eq 0
	status=0; \
	signoff run signoff/rmm.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/rmm_eco.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/rmm_1600.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/rmm_compact.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/rmm_compact_eco.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/rmm_compact_1600.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/rmm_compact_1600_eco.toml $(SIGNOFF_FLAGS) || status=1; \
	exit $$status
