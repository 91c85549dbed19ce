# ----------------------------------------------------------------------------
# review.mk : proofs asked for by the grade's design review
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# GR-1 proof
# ----------------------------------------------------------------------------
# The grade's reduction unit against release 1.1's, register by register,
# with the clock gate cell as a plain clock and as its latch model. Each
# variant must prove exactly the points listed here.
GR1_DIR     = build/verif/gr1
GR1_FAULTS  = build/faults/gr1
GR1_PROOFS  = plain:535 latch:537
GR1_CASES   = $(sort $(wildcard tests/cases/gr1/*.patch))
GR1_TIMEOUT ?= 300
GR1_PROVE   = GR1_TIMEOUT=$(GR1_TIMEOUT) bash tests/gr1/prove.sh

.PHONY: gr1-proof gr1-proof-cases

gr1-proof: $(ECO_SRC)/patched $(GRADE_SRC)/patched
	for proof in $(GR1_PROOFS); do \
	    $(GR1_PROVE) $${proof%:*} $(ECO_SRC)/rtl $(GRADE_SRC)/rtl $(GR1_DIR)/$${proof%:*} $${proof#*:} || exit 1; \
	done

# Each planted fault on the grade's RTL must leave points unproven in both
# variants. A proof that passes or cannot run fails the target.
gr1-proof-cases: gr1-proof
	test -n "$(GR1_CASES)"
	for case in $(GR1_CASES); do \
	    name=$$(basename $$case .patch); \
	    rm -rf $(GR1_FAULTS)/$$name; \
	    mkdir -p $(GR1_FAULTS)/$$name; \
	    cp -a $(GRADE_SRC)/rtl $(GR1_FAULTS)/$$name/; \
	    patch -d $(GR1_FAULTS)/$$name -p1 --fuzz=0 --no-backup-if-mismatch --quiet < $$case || exit 1; \
	    ! cmp -s $(GRADE_SRC)/rtl/rmm_reduce.sv $(GR1_FAULTS)/$$name/rtl/rmm_reduce.sv \
	        || { echo "gr1-proof-cases: $$case changes nothing"; exit 1; }; \
	    for proof in $(GR1_PROOFS); do \
	        $(GR1_PROVE) $${proof%:*} $(ECO_SRC)/rtl $(GR1_FAULTS)/$$name/rtl $(GR1_FAULTS)/$$name/$${proof%:*} $${proof#*:}; \
	        status=$$?; \
	        test $$status -eq 1 || { echo "gr1-proof-cases: $$name not found by the $${proof%:*} proof (exit $$status)"; exit 1; }; \
	    done; \
	done
	@echo "gr1-proof-cases: $(words $(GR1_CASES)) planted faults, each failed both proofs"
