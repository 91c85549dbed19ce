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

# The early check runs on the placed layout once the flow names it in
# EARLY_INPUT, else on the synthesized netlist.
EARLY_INPUT ?= $(SYNTH_NETLIST)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: synth equiv early

synth: $(SYNTH_NETLIST)

equiv: $(EQUIV_NETLIST)
	$(equiv_recipe)

early: $(EARLY_INPUT)
	signoff run signoff/rmm.toml --early $(EARLY_INPUT)
