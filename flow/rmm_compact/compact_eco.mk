# ----------------------------------------------------------------------------
# compact_eco.mk : release 1.4 metal-only ECO on the compact base
# ----------------------------------------------------------------------------

# The ECO's synthesis and proofs run the release's rules in a second make,
# which reads none of the rules below.
ifeq ($(ECO_SUBMAKE),)

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
COMPACT_ECO_DIR     = build/rmm_compact_eco
COMPACT_ECO_SRC     = $(COMPACT_ECO_DIR)/src
COMPACT_ECO_PATCHES = eco/rtl.patch eco/bench.patch eco/compact/rtl.patch eco/compact/bench.patch
COMPACT_ECO_RTL     = $(addprefix $(COMPACT_ECO_SRC)/,$(RTL_FILES))
COMPACT_ECO_NETLIST = $(COMPACT_ECO_DIR)/synth/rmm.v
COMPACT_ECO_WORK    = $(abspath $(COMPACT_ECO_DIR)/work)
COMPACT_ECO_LAYOUT  = $(abspath $(COMPACT_ECO_DIR)/layout)
COMPACT_ECO_PATCH   = eco/compact/spare_patch.txt
COMPACT_BASE        = $(abspath $(COMPACT_LAYOUT))
TECH_LEF            = $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef

# The routing session repeats exactly at one thread count.
COMPACT_ECO_ENV     = RESULTS_DIR=build/rmm NUM_CORES=4 REPORTS_DIR=$(COMPACT_ECO_WORK) SDC_FILE=constraints/func.sdc

# The views, checks and proofs of the ECO layout run the derivative's rules
# on the ECO's folder, with its database taken as built.
COMPACT_ECO_MAKE    = $(COMPACT_MAKE) LAYOUT_DIR=$(COMPACT_ECO_LAYOUT) \
                      -o $(COMPACT_ECO_LAYOUT)/6_final.odb -o $(COMPACT_ECO_LAYOUT)/6_final.def

.PHONY: compact-eco-sources compact-eco-synth compact-eco-map compact-eco-apply compact-eco-views \
        compact-eco-equiv compact-eco-own-tests compact-eco spare-map-cases

# ----------------------------------------------------------------------------
# Patched sources and synthesis
# ----------------------------------------------------------------------------
$(COMPACT_ECO_SRC)/patched: $(COMPACT_ECO_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv)
	rm -rf $(COMPACT_ECO_SRC)
	mkdir -p $(COMPACT_ECO_SRC)
	cp -a rtl tb $(COMPACT_ECO_SRC)/
	for patch in $(COMPACT_ECO_PATCHES); do patch -d $(COMPACT_ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

$(COMPACT_ECO_RTL): $(COMPACT_ECO_SRC)/patched

$(COMPACT_ECO_NETLIST): $(COMPACT_ECO_SRC)/patched $(SYNTH_INPUTS)
	$(MAKE) --no-print-directory ECO_SUBMAKE=1 synth RTL_FILES="$(COMPACT_ECO_RTL)" SYNTH_DIR=$(COMPACT_ECO_DIR)/synth

compact-eco-sources: $(COMPACT_ECO_SRC)/patched
compact-eco-synth: $(COMPACT_ECO_NETLIST)

# ----------------------------------------------------------------------------
# Spares for the patch
# ----------------------------------------------------------------------------
# Each gate of the patch takes the nearest free spare of its kind. A net
# whose pins change is routed whole, so none may reach V5 or above.
$(COMPACT_ECO_WORK)/edits.txt: $(COMPACT_LAYOUT)/6_final.def $(COMPACT_ECO_PATCH) scripts/spare_map.py
	@mkdir -p $(@D)
	python3 scripts/spare_map.py --layout $(COMPACT_LAYOUT)/6_final.def --patch $(COMPACT_ECO_PATCH) \
	    --edits $@.part --report $(COMPACT_ECO_WORK)/spare_map.rpt
	mv $@.part $@

compact-eco-map: $(COMPACT_ECO_WORK)/edits.txt

# ----------------------------------------------------------------------------
# ECO stage
# ----------------------------------------------------------------------------
# The base database takes the edits and loses the changed nets' wiring. A
# scratch DEF holds every other net as special wiring, the changed nets are
# routed there below M6, and their wiring is spliced into the patched DEF.
# The views' make takes the result as built, so whatever it made from an
# earlier one goes first.
$(COMPACT_ECO_LAYOUT)/6_final.odb $(COMPACT_ECO_LAYOUT)/6_final.def &: $(COMPACT_ECO_WORK)/edits.txt \
        $(COMPACT_LAYOUT)/6_final.odb flow/rmm_compact/metal_eco_edit.tcl flow/rmm_compact/metal_eco_route.tcl \
        flow/rmm_compact/metal_eco_final.tcl scripts/metal_eco_def.py scripts/metal_eco_compare.py
	rm -rf $(COMPACT_ECO_LAYOUT)
	mkdir -p $(COMPACT_ECO_LAYOUT)/logs $(COMPACT_ECO_WORK)
	$(MAKE) --no-print-directory compact-tree
	@echo "layout: 7_1_metal_edit"
	cd $(COMPACT_DIR) && $(COMPACT_ECO_ENV) ECO_BASE_DB=$(COMPACT_BASE)/6_final.odb ECO_EDITS=$(COMPACT_ECO_WORK)/edits.txt \
	    ECO_DIR=$(COMPACT_ECO_WORK) $(PNR) flow/metal_eco_edit.tcl > $(COMPACT_ECO_LAYOUT)/logs/7_1_metal_edit.log 2>&1 \
	    || { tail -25 $(COMPACT_ECO_LAYOUT)/logs/7_1_metal_edit.log; exit 1; }
	python3 scripts/metal_eco_def.py scratch --patched $(COMPACT_ECO_WORK)/patched.def --lef $(TECH_LEF) \
	    --nets $(COMPACT_ECO_WORK)/changed_nets.txt --output $(COMPACT_ECO_WORK)/scratch.def
	@echo "layout: 7_2_metal_route"
	cd $(COMPACT_DIR) && $(COMPACT_ECO_ENV) ECO_SCRATCH_DEF=$(COMPACT_ECO_WORK)/scratch.def \
	    ECO_ROUTED_DEF=$(COMPACT_ECO_WORK)/routed.def ECO_REPORT_DIR=$(COMPACT_ECO_WORK) \
	    /usr/bin/time -f "7_2_metal_route: %e s wall, %M kB peak" -o $(COMPACT_ECO_LAYOUT)/logs/7_2_metal_route.time \
	    $(PNR) flow/metal_eco_route.tcl > $(COMPACT_ECO_LAYOUT)/logs/7_2_metal_route.log 2>&1 \
	    || { tail -25 $(COMPACT_ECO_LAYOUT)/logs/7_2_metal_route.log; exit 1; }
	@cat $(COMPACT_ECO_LAYOUT)/logs/7_2_metal_route.time
	python3 scripts/metal_eco_def.py splice --patched $(COMPACT_ECO_WORK)/patched.def --scratch $(COMPACT_ECO_WORK)/scratch.def \
	    --routed $(COMPACT_ECO_WORK)/routed.def --lef $(TECH_LEF) --nets $(COMPACT_ECO_WORK)/changed_nets.txt \
	    --output $(COMPACT_ECO_WORK)/spliced.def
	@echo "layout: 7_3_metal_final"
	cd $(COMPACT_DIR) && $(COMPACT_ECO_ENV) ECO_SPLICED_DEF=$(COMPACT_ECO_WORK)/spliced.def ECO_LAYOUT_DIR=$(COMPACT_ECO_LAYOUT) \
	    $(PNR) flow/metal_eco_final.tcl > $(COMPACT_ECO_LAYOUT)/logs/7_3_metal_final.log 2>&1 \
	    || { tail -25 $(COMPACT_ECO_LAYOUT)/logs/7_3_metal_final.log; exit 1; }
	python3 scripts/metal_eco_compare.py --base $(COMPACT_LAYOUT)/6_final.def --eco $(COMPACT_ECO_LAYOUT)/6_final.def \
	    --lef $(TECH_LEF) --changed $(COMPACT_ECO_WORK)/changed_nets.txt --report $(COMPACT_ECO_WORK)/compare.rpt
	@grep -E '^(nets|cells|router|antenna|shapes)' $(COMPACT_ECO_WORK)/metal_eco_route.rpt

compact-eco-apply: $(COMPACT_ECO_LAYOUT)/6_final.odb

# ----------------------------------------------------------------------------
# Views, proofs and own checks
# ----------------------------------------------------------------------------
compact-eco-views: compact-eco-apply
	$(COMPACT_ECO_MAKE) gds handoff clock-report-final
	$(MAKE) --no-print-directory $(COMPACT_ECO_LAYOUT)/layout_eco.png

# The picture marks the spares taken and the rerouted nets' wiring.
$(COMPACT_ECO_LAYOUT)/layout_eco.png: $(COMPACT_ECO_LAYOUT)/6_final.def scripts/layout_picture.py
	awk '$$1 == "connect" && $$2 ~ /^spare_/ {print $$2}' $(COMPACT_ECO_WORK)/edits.txt | sort -u > $(COMPACT_ECO_WORK)/used_spares.txt
	$(PYTHON_EXE) scripts/layout_picture.py --def $< --lef $(CELL_LEFS) --used $(COMPACT_ECO_WORK)/used_spares.txt \
	    --nets $(COMPACT_ECO_WORK)/changed_nets.txt --output $@.part.png
	mv $@.part.png $@

compact-eco-equiv: compact-eco-views $(COMPACT_ECO_NETLIST)
	$(MAKE) --no-print-directory ECO_SUBMAKE=1 equiv-final RTL_FILES="$(COMPACT_ECO_RTL)" SYNTH_DIR=$(COMPACT_ECO_DIR)/synth \
	    EQUIV_DIR=$(COMPACT_ECO_DIR)/equiv EQUIV_FINAL_DIR=$(COMPACT_ECO_DIR)/equiv_final \
	    EQUIV_FINAL_NETLIST=$(COMPACT_ECO_LAYOUT)/views/rmm.v

# The new bench cases pass on the ECO's final netlist and fail on the
# base's; the chains still shift on the ECO's.
compact-eco-own-tests: compact-eco-views
	RTL_DIR=$(COMPACT_ECO_SRC)/rtl bash tests/xstate/run.sh
	bash tests/compact_eco/run.sh $(COMPACT_ECO_LAYOUT)/views/rmm.v $(COMPACT_ECO_DIR)/bench_eco
	if bash tests/compact_eco/run.sh $(COMPACT_LAYOUT)/views/rmm.v $(COMPACT_ECO_DIR)/bench_base \
	    > $(COMPACT_ECO_DIR)/bench_base.log 2>&1; then echo "the base's netlist passed the change's cases"; exit 1; fi
	grep -E "passed, [1-9][0-9]* failed" $(COMPACT_ECO_DIR)/bench_base.log
	cd $(COMPACT_DIR) && bash tests/scan/run.sh $(COMPACT_ECO_LAYOUT)/views/rmm.v $(abspath $(COMPACT_ECO_DIR))/scan_sim

compact-eco: compact-eco-equiv compact-eco-own-tests compact-eco-masks

# The masks that the ECO changes, from both streams. It takes minutes, so
# CI leaves it to make signoff.
.PHONY: compact-eco-masks

compact-eco-masks: $(COMPACT_ECO_LAYOUT)/masks.rpt

# Any layer but these that differs fails the compare.
COMPACT_ECO_MASKS = M2 M3 M4 M5 V1 V2 V3 V4

$(COMPACT_ECO_LAYOUT)/masks.rpt: $(COMPACT_LAYOUT)/6_final.gds $(COMPACT_ECO_LAYOUT)/6_final.gds scripts/gds_masks.py
	$(PYTHON_EXE) scripts/gds_masks.py --base $(COMPACT_LAYOUT)/6_final.gds --eco $(COMPACT_ECO_LAYOUT)/6_final.gds \
	    --threads $(THREADS) --allowed $(COMPACT_ECO_MASKS) --report $@.part
	mv $@.part $@

# ----------------------------------------------------------------------------
# Check on bad inputs
# ----------------------------------------------------------------------------
# The spare map must fail on a tapped net with wiring on M6, on a patch line
# it cannot read and on a patch that needs more spares than there are.
SPARE_MAP_CASES = tests/cases/spare_map
SPARE_MAP       = python3 scripts/spare_map.py --edits build/faults/spare_map.edits --report build/faults/spare_map.rpt

spare-map-cases:
	mkdir -p build/faults
	$(SPARE_MAP) --layout $(SPARE_MAP_CASES)/layout.def --patch $(SPARE_MAP_CASES)/patch.txt
	$(SPARE_MAP) --layout $(SPARE_MAP_CASES)/held.def --patch $(SPARE_MAP_CASES)/patch.txt; test $$? -eq 1
	$(SPARE_MAP) --layout $(SPARE_MAP_CASES)/layout.def --patch $(SPARE_MAP_CASES)/unparsed.txt; test $$? -eq 2
	$(SPARE_MAP) --layout $(SPARE_MAP_CASES)/layout.def --patch $(SPARE_MAP_CASES)/no_spare.txt; test $$? -eq 2
	@echo "spare-map-cases: each bad input failed as it should"

# The compare must fail on an M6 wire moved by one track and on a file it
# cannot read, and the layer list on a net that reaches V5.
METAL_ECO_CASES   = tests/cases/metal_eco
METAL_ECO_COMPARE = python3 scripts/metal_eco_compare.py --lef $(TECH_LEF) --base $(METAL_ECO_CASES)/base.def \
                    --changed $(METAL_ECO_CASES)/changed.txt

.PHONY: metal-eco-cases

metal-eco-cases:
	$(METAL_ECO_COMPARE) --eco $(METAL_ECO_CASES)/eco.def
	$(METAL_ECO_COMPARE) --eco $(METAL_ECO_CASES)/m6_moved.def; test $$? -eq 1
	$(METAL_ECO_COMPARE) --eco $(METAL_ECO_CASES)/unparsed.def; test $$? -eq 2
	python3 scripts/metal_eco_def.py layers --def $(METAL_ECO_CASES)/base.def --lef $(TECH_LEF) \
	    --nets $(METAL_ECO_CASES)/upper.txt; test $$? -eq 1
	@echo "metal-eco-cases: each bad input failed as it should"

# The route session must stop on a changed net that it leaves without
# wiring (a port drawn over its driver's pin) and on one that it takes above
# M5 (a port on M6), and the final session on a net that the edit left
# without wiring and the list of changed nets leaves out. Each case, a few
# cells, goes through the ECO stage's steps in a tree made as the
# derivative's.
METAL_ECO_STOP_CASES = tests/cases/metal_eco_stop
METAL_ECO_STOP_DIR   = $(abspath build/faults/metal_eco_stop)
METAL_ECO_STOP_TREE  = $(METAL_ECO_STOP_DIR)/tree
METAL_ECO_STOP_ENV   = NUM_CORES=4 REPORTS_DIR=$(METAL_ECO_STOP_DIR)

# Scratch DEF and route session: case folder, edited layout, nets
metal_eco_stop_route = mkdir -p $(METAL_ECO_STOP_DIR)/$(1) \
    && python3 scripts/metal_eco_def.py scratch --patched $(METAL_ECO_STOP_CASES)/$(2) --lef $(TECH_LEF) \
       --nets $(METAL_ECO_STOP_CASES)/$(3) --output $(METAL_ECO_STOP_DIR)/$(1)/scratch.def \
    && cd $(METAL_ECO_STOP_TREE) && $(METAL_ECO_STOP_ENV) ECO_SCRATCH_DEF=$(METAL_ECO_STOP_DIR)/$(1)/scratch.def \
       ECO_ROUTED_DEF=$(METAL_ECO_STOP_DIR)/$(1)/routed.def ECO_REPORT_DIR=$(METAL_ECO_STOP_DIR)/$(1) \
       $(PNR) flow/metal_eco_route.tcl > $(METAL_ECO_STOP_DIR)/$(1)/route.log 2>&1

# Splice and final session: case folder, edited layout, nets
metal_eco_stop_final = python3 scripts/metal_eco_def.py splice --patched $(METAL_ECO_STOP_CASES)/$(2) \
       --scratch $(METAL_ECO_STOP_DIR)/$(1)/scratch.def --routed $(METAL_ECO_STOP_DIR)/$(1)/routed.def --lef $(TECH_LEF) \
       --nets $(METAL_ECO_STOP_CASES)/$(3) --output $(METAL_ECO_STOP_DIR)/$(1)/spliced.def \
    && cd $(METAL_ECO_STOP_TREE) && $(METAL_ECO_STOP_ENV) ECO_SPLICED_DEF=$(METAL_ECO_STOP_DIR)/$(1)/spliced.def \
       ECO_LAYOUT_DIR=$(METAL_ECO_STOP_DIR)/$(1) $(PNR) flow/metal_eco_final.tcl > $(METAL_ECO_STOP_DIR)/$(1)/final.log 2>&1

.PHONY: metal-eco-stop-cases gds-masks-cases

metal-eco-stop-cases:
	rm -rf $(METAL_ECO_STOP_DIR)
	scripts/grade_tree.sh $(METAL_ECO_STOP_TREE) constraints flow/rmm_compact .
	$(call metal_eco_stop_route,good,patched.def,changed.txt)
	$(call metal_eco_stop_final,good,patched.def,changed.txt)
	$(call metal_eco_stop_route,touching,touching.def,changed.txt); test $$? -eq 1
	grep "metal_eco_route: 1 nets unrouted, 0 cells added, 0 shapes above M5" $(METAL_ECO_STOP_DIR)/touching/route.log
	$(call metal_eco_stop_route,port_m6,port_m6.def,changed.txt); test $$? -eq 1
	grep -E "metal_eco_route: 0 nets unrouted, 0 cells added, [1-9][0-9]* shapes above M5" $(METAL_ECO_STOP_DIR)/port_m6/route.log
	$(call metal_eco_stop_route,unlisted,patched.def,unlisted.txt)
	$(call metal_eco_stop_final,unlisted,patched.def,unlisted.txt); test $$? -eq 1
	grep "1 nets of the spliced layout carry no wiring" $(METAL_ECO_STOP_DIR)/unlisted/final.log
	@echo "metal-eco-stop-cases: each bad input failed as it should"

# The mask compare must fail on a held layer that differs (M6, M1 or a base
# layer), and stop with its other status on a stream cut short and on a
# layer name that it does not know. The streams are drawn from a list of
# boxes.
GDS_MASKS_CASES   = tests/cases/gds_masks
GDS_MASKS_STREAMS = build/faults/gds_masks
GDS_MASKS         = $(PYTHON_EXE) scripts/gds_masks.py --base $(GDS_MASKS_STREAMS)/base.gds --threads $(THREADS)

gds-masks-cases:
	rm -rf $(GDS_MASKS_STREAMS) && mkdir -p $(GDS_MASKS_STREAMS)
	$(PYTHON_EXE) $(GDS_MASKS_CASES)/write_streams.py --shapes $(GDS_MASKS_CASES)/shapes.txt --output $(GDS_MASKS_STREAMS)
	head -c 600 $(GDS_MASKS_STREAMS)/eco.gds > $(GDS_MASKS_STREAMS)/cut.gds
	$(GDS_MASKS) --eco $(GDS_MASKS_STREAMS)/eco.gds --allowed $(COMPACT_ECO_MASKS) --report $(GDS_MASKS_STREAMS)/eco.rpt
	grep -x "held masks changed: none" $(GDS_MASKS_STREAMS)/eco.rpt
	$(GDS_MASKS) --eco $(GDS_MASKS_STREAMS)/m6_moved.gds --allowed $(COMPACT_ECO_MASKS) --report $(GDS_MASKS_STREAMS)/m6_moved.rpt \
	    > $(GDS_MASKS_STREAMS)/m6_moved.log 2>&1; test $$? -eq 1
	grep -x "gds_masks: held masks changed: M6" $(GDS_MASKS_STREAMS)/m6_moved.log
	$(GDS_MASKS) --eco $(GDS_MASKS_STREAMS)/m1_patch.gds --allowed $(COMPACT_ECO_MASKS) --report $(GDS_MASKS_STREAMS)/m1_patch.rpt \
	    > $(GDS_MASKS_STREAMS)/m1_patch.log 2>&1; test $$? -eq 1
	grep -x "gds_masks: held masks changed: M1" $(GDS_MASKS_STREAMS)/m1_patch.log
	$(GDS_MASKS) --eco $(GDS_MASKS_STREAMS)/base_layer.gds --allowed $(COMPACT_ECO_MASKS) --report $(GDS_MASKS_STREAMS)/base_layer.rpt \
	    > $(GDS_MASKS_STREAMS)/base_layer.log 2>&1; test $$? -eq 1
	grep -x "gds_masks: held masks changed: 2/0" $(GDS_MASKS_STREAMS)/base_layer.log
	$(GDS_MASKS) --eco $(GDS_MASKS_STREAMS)/cut.gds --allowed $(COMPACT_ECO_MASKS) --report $(GDS_MASKS_STREAMS)/cut.rpt \
	    > $(GDS_MASKS_STREAMS)/cut.log 2>&1; test $$? -eq 2
	grep "gds_masks: cannot read .*cut.gds" $(GDS_MASKS_STREAMS)/cut.log
	$(GDS_MASKS) --eco $(GDS_MASKS_STREAMS)/eco.gds --allowed M2 M3 M10 --report $(GDS_MASKS_STREAMS)/name.rpt \
	    > $(GDS_MASKS_STREAMS)/name.log 2>&1; test $$? -eq 2
	grep "gds_masks: unknown layer M10 in --allowed" $(GDS_MASKS_STREAMS)/name.log
	@echo "gds-masks-cases: each bad input failed as it should"

endif
