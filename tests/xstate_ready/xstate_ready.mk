# ----------------------------------------------------------------------------
# xstate_ready.mk : four-state check of the result stream's ready
# ----------------------------------------------------------------------------

XSTATE_READY_DIR = build/verif/xstate_ready

.PHONY: grade-xstate-ready eco-xstate-ready xstate-ready-cases

# An unknown ready makes the commit and select registers unknown on the
# grade's RTL, which selects on the ready last. Release 1.1 holds them.
grade-xstate-ready: grade-sources
	RTL_DIR=$(GRADE_SRC)/rtl bash tests/xstate_ready/run.sh --expect unknown --build $(XSTATE_READY_DIR)/grade

eco-xstate-ready: eco-sources
	RTL_DIR=$(ECO_SRC)/rtl bash tests/xstate_ready/run.sh --expect known --build $(XSTATE_READY_DIR)/eco

# The check must fail on release 1.1's RTL taken for the grade's, and on the
# grade's RTL with an X window in the known-ready case.
xstate-ready-cases: grade-sources eco-sources
	mkdir -p $(XSTATE_READY_DIR)/cases
	RTL_DIR=$(ECO_SRC)/rtl bash tests/xstate_ready/run.sh --expect unknown \
	    --build $(XSTATE_READY_DIR)/cases/release > $(XSTATE_READY_DIR)/cases/release.out; test $$? -eq 1
	grep -x "XREADY unknown ready: FAIL, commit and select registers known where unknown was expected" \
	    $(XSTATE_READY_DIR)/cases/release.out
	RTL_DIR=$(GRADE_SRC)/rtl bash tests/xstate_ready/run.sh --expect unknown --known-with-x \
	    --build $(XSTATE_READY_DIR)/cases/known_with_x > $(XSTATE_READY_DIR)/cases/known_with_x.out; test $$? -eq 1
	grep "^XREADY known ready: FAIL, unknown with a known ready expected: commit_index from cycle [0-9]*, select_index from cycle" \
	    $(XSTATE_READY_DIR)/cases/known_with_x.out
	@echo "xstate-ready-cases: each bad input failed as it should"
