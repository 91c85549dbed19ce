# ----------------------------------------------------------------------------
# flow.mk : layout stages from the netlist to the hand-off views
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
LAYOUT_THREADS ?= $(THREADS)
LAYOUT_DIR     ?= build/rmm
LAYOUT_NETLIST ?= build/rmm/synth/rmm.v
LAYOUT_SDC     ?= constraints/func.sdc
LAYOUT_LOGS     = $(LAYOUT_DIR)/logs
LAYOUT_REPORTS  = $(LAYOUT_DIR)/reports

LAYOUT_ENV = RESULTS_DIR=$(LAYOUT_DIR) \
             REPORTS_DIR=$(LAYOUT_REPORTS) \
             SYNTH_NETLIST_FILES=$(LAYOUT_NETLIST) \
             SDC_FILE=$(LAYOUT_SDC) \
             NUM_CORES=$(LAYOUT_THREADS)

LAYOUT_COMMON = flow/config.tcl $(LAYOUT_SDC) constraints/common.tcl

ifeq ($(strip $(PNR)),)
$(error PNR names no layout command; include tools/tools.mk first)
endif

# The early sign-off check reads the placed layout.
EARLY_INPUT = $(LAYOUT_DIR)/3_place.def

# A stage runs one script with its log in LAYOUT_LOGS; on failure the tail
# of the log is shown. A third argument sets more of the environment.
define layout_stage
@mkdir -p $(LAYOUT_LOGS) $(LAYOUT_REPORTS)
@echo "layout: $(2)"
@$(3) $(LAYOUT_ENV) /usr/bin/time -f "$(2): %e s wall, %M kB peak" -o $(LAYOUT_LOGS)/$(2).time \
	$(PNR) flow/$(1).tcl > $(LAYOUT_LOGS)/$(2).log 2>&1 || { tail -25 $(LAYOUT_LOGS)/$(2).log; exit 1; }
@cat $(LAYOUT_LOGS)/$(2).time
endef

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
$(LAYOUT_DIR)/2_1_floorplan.odb $(LAYOUT_DIR)/2_1_floorplan.def &: $(LAYOUT_NETLIST) flow/floorplan.tcl $(LAYOUT_COMMON)
	$(call layout_stage,floorplan,2_1_floorplan)

$(LAYOUT_DIR)/2_2_scan.odb $(LAYOUT_DIR)/2_2_scan.def &: $(LAYOUT_DIR)/2_1_floorplan.odb flow/scan_swap.tcl $(LAYOUT_COMMON)
	$(call layout_stage,scan_swap,2_2_scan)

$(LAYOUT_DIR)/2_3_power.odb $(LAYOUT_DIR)/2_3_power.def &: $(LAYOUT_DIR)/2_2_scan.odb flow/power.tcl $(LAYOUT_COMMON)
	$(call layout_stage,power,2_3_power)

$(LAYOUT_DIR)/3_1_global.odb $(LAYOUT_DIR)/3_1_global.def &: $(LAYOUT_DIR)/2_3_power.odb flow/global_place.tcl $(LAYOUT_COMMON)
	$(call layout_stage,global_place,3_1_global)

$(LAYOUT_DIR)/3_2_stitch.odb $(LAYOUT_DIR)/3_2_stitch.def &: $(LAYOUT_DIR)/3_1_global.odb flow/scan_stitch.tcl $(LAYOUT_COMMON)
	$(call layout_stage,scan_stitch,3_2_stitch)

$(LAYOUT_DIR)/3_place.odb $(LAYOUT_DIR)/3_place.def &: $(LAYOUT_DIR)/3_2_stitch.odb flow/place.tcl $(LAYOUT_COMMON)
	$(call layout_stage,place,3_place)

$(LAYOUT_DIR)/4_1_tree.odb $(LAYOUT_DIR)/4_1_tree.def &: $(LAYOUT_DIR)/3_place.odb flow/cts.tcl $(LAYOUT_COMMON)
	$(call layout_stage,cts,4_1_tree)

$(LAYOUT_DIR)/4_cts.odb $(LAYOUT_DIR)/4_cts.def &: $(LAYOUT_DIR)/4_1_tree.odb flow/cts_repair.tcl $(LAYOUT_COMMON)
	$(call layout_stage,cts_repair,4_cts)

$(LAYOUT_DIR)/5_1_grt.odb $(LAYOUT_DIR)/5_1_grt.def &: $(LAYOUT_DIR)/4_cts.odb flow/global_route.tcl $(LAYOUT_COMMON)
	$(call layout_stage,global_route,5_1_grt)

$(LAYOUT_DIR)/5_route.odb $(LAYOUT_DIR)/5_route.def &: $(LAYOUT_DIR)/5_1_grt.odb flow/route.tcl $(LAYOUT_COMMON)
	$(call layout_stage,route,5_route)

$(LAYOUT_DIR)/5_2_eco.odb $(LAYOUT_DIR)/5_2_eco.def &: $(LAYOUT_DIR)/5_route.odb flow/eco.tcl $(LAYOUT_COMMON)
	$(call layout_stage,eco,5_2_eco)

$(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/6_final.def &: $(LAYOUT_DIR)/5_2_eco.odb flow/final.tcl $(LAYOUT_COMMON)
	$(call layout_stage,final,6_final)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
PYTHON_EXE ?= python3

$(LAYOUT_DIR)/6_final.gds: $(LAYOUT_DIR)/6_final.def flow/gds.py
	@echo "layout: 6_final.gds"
	@PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 GDS_DEF=$< GDS_OUT=$@ \
		/usr/bin/time -f "6_final_gds: %e s wall, %M kB peak" -o $(LAYOUT_LOGS)/6_final_gds.time \
		$(PYTHON_EXE) flow/gds.py > $(LAYOUT_LOGS)/6_final_gds.log 2>&1 \
		|| { rm -f $@; tail -20 $(LAYOUT_LOGS)/6_final_gds.log; exit 1; }
	@cat $(LAYOUT_LOGS)/6_final_gds.time

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
VIEWS_DIR     = $(LAYOUT_DIR)/views
VIEW_CORNERS  = slow fast
VIEW_MODES    = func shift
VIEW_FILES    = $(VIEWS_DIR)/rmm.gds $(VIEWS_DIR)/rmm.lef $(VIEWS_DIR)/rmm.v $(VIEWS_DIR)/rmm_power.v \
                $(VIEWS_DIR)/rmm_vt_mix.rpt \
                $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/rmm_$(corner).lib $(VIEWS_DIR)/rmm_$(corner).spef) \
                $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/rmm_$(mode).sdc) \
                $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/timing_$(mode)_$(corner).rpt))
VIEW_INPUTS   = $(LAYOUT_DIR)/6_final.odb flow/config.tcl

KIT_LEF_DIR   = $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS     = $(foreach tag,L SL R,$(KIT_LEF_DIR)/asap7sc7p5t_28_$(tag)_1x_220121a.lef) $(KIT_LEF_DIR)/fakeram_256x128.lef

$(VIEWS_DIR)/rmm.gds: $(LAYOUT_DIR)/6_final.gds
	@mkdir -p $(VIEWS_DIR)
	ln -f $< $@

$(VIEWS_DIR)/rmm.lef $(VIEWS_DIR)/rmm.v $(VIEWS_DIR)/rmm_power.v &: $(VIEW_INPUTS) flow/view_abstract.tcl
	$(call layout_stage,view_abstract,view_abstract,VIEWS_DIR=$(VIEWS_DIR))

# The threshold mix is a limit of the specification, so the view fails when
# SLVT is over it or when the count cannot be made.
VT_MIX_DEF    ?= $(LAYOUT_DIR)/6_final.def

$(VIEWS_DIR)/rmm_vt_mix.rpt: $(LAYOUT_DIR)/6_final.def scripts/vt_mix.py
	@mkdir -p $(VIEWS_DIR)
	python3 scripts/vt_mix.py --def $< --lef $(CELL_LEFS) --report $@.part
	mv $@.part $@

# Extraction runs in the functional session of each corner, which also
# writes the SPEF that the shift session and the model read.
$(VIEWS_DIR)/timing_func_%.rpt $(VIEWS_DIR)/rmm_%.spef: $(VIEW_INPUTS) flow/view_timing.tcl constraints/func.sdc constraints/common.tcl
	$(call layout_stage,view_timing,view_timing_func_$*,VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=$* VIEW_MODE=func)
	@cat $(VIEWS_DIR)/timing_func_$*.summary

$(VIEWS_DIR)/timing_shift_%.rpt: $(VIEWS_DIR)/rmm_%.spef $(VIEW_INPUTS) flow/view_timing.tcl constraints/shift.sdc constraints/common.tcl
	$(call layout_stage,view_timing,view_timing_shift_$*,VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=$* VIEW_MODE=shift)
	@cat $(VIEWS_DIR)/timing_shift_$*.summary

# The slow session of each mode writes its constraints.
$(VIEWS_DIR)/rmm_%.sdc: $(VIEWS_DIR)/timing_%_slow.rpt
	@test -f $@ && touch $@

# The models read a copy of the constraints without the driving cells,
# which would count into every arc of the model.
$(VIEWS_DIR)/constraints/func.sdc: constraints/func.sdc constraints/common.tcl
	@mkdir -p $(@D)
	cp constraints/func.sdc $@
	sed '/^set_driving_cell/d' constraints/common.tcl > $(@D)/common.tcl
	! grep -q set_driving_cell $@ $(@D)/common.tcl

$(VIEWS_DIR)/rmm_%.lib: $(VIEWS_DIR)/rmm_%.spef $(VIEWS_DIR)/constraints/func.sdc $(VIEW_INPUTS) flow/view_model.tcl
	$(call layout_stage,view_model,view_model_$*,VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=$*)

# ----------------------------------------------------------------------------
# Read-back of the views
# ----------------------------------------------------------------------------
# The abstract and the models are read by the layout tool and by openroad,
# the models alone by sta, and the final netlist with its SPEF by both
# layout readers. An error in a log, or a failed check of the script,
# fails the read-back. Warnings stay in the logs.
READBACK_DIR  = $(VIEWS_DIR)/readback
READBACK_LOGS = $(foreach reader,pnr openroad,$(READBACK_DIR)/abstract_$(reader).log $(READBACK_DIR)/netlist_$(reader).log) \
                $(READBACK_DIR)/model_sta.log

readback_reader = $(if $(filter pnr,$(1)),$(PNR),openroad -exit -no_splash -threads $(THREADS))

define readback_recipe
@mkdir -p $(READBACK_DIR)
@echo "read-back: $(1) in $(2)"
@$(LAYOUT_ENV) VIEWS_DIR=$(VIEWS_DIR) READBACK_STEP=$(1) $(3) flow/view_readback.tcl > $@.part 2>&1 \
	|| { tail -20 $@.part; exit 1; }
@! grep -E -i '^\[?error' $@.part || { echo "read-back: $(1) in $(2) gave the errors above"; exit 1; }
@grep '^read-back' $@.part
@mv $@.part $@
endef

$(READBACK_DIR)/abstract_%.log: $(VIEWS_DIR)/rmm.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/rmm_$(corner).lib) flow/view_readback.tcl
	$(call readback_recipe,abstract,$*,$(call readback_reader,$*))

$(READBACK_DIR)/netlist_%.log: $(VIEWS_DIR)/rmm.v $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/rmm_$(corner).spef) flow/view_readback.tcl
	$(call readback_recipe,netlist,$*,$(call readback_reader,$*))

# The wrapper around the block comes from the abstract's read-back.
$(READBACK_DIR)/model_sta.log: $(READBACK_DIR)/abstract_openroad.log flow/view_readback.tcl
	$(call readback_recipe,model,sta,sta -exit -no_splash)

# ----------------------------------------------------------------------------
# Checks and pictures
# ----------------------------------------------------------------------------
$(LAYOUT_REPORTS)/floorplan_check.rpt: $(LAYOUT_DIR)/3_place.odb scripts/check_floorplan.tcl flow/config.tcl
	@mkdir -p $(LAYOUT_REPORTS)
	$(LAYOUT_ENV) CHECK_STAGE=3_place $(PNR) scripts/check_floorplan.tcl > $(LAYOUT_LOGS)/floorplan_check.log 2>&1 \
		|| { tail -40 $(LAYOUT_LOGS)/floorplan_check.log; exit 1; }
	@cat $@

$(LAYOUT_REPORTS)/region_density.rpt: $(LAYOUT_DIR)/3_place.odb scripts/region_density.tcl flow/config.tcl
	@mkdir -p $(LAYOUT_REPORTS)
	$(LAYOUT_ENV) DENSITY_STAGE=3_place $(PNR) scripts/region_density.tcl > $(LAYOUT_LOGS)/region_density.log 2>&1 \
		|| { tail -40 $(LAYOUT_LOGS)/region_density.log; exit 1; }
	@cat $@

# The clock trees are measured at each corner in a session of its own, on
# placement estimates after the tree and on extracted wires at the end. The
# kit's one set of extraction rules serves every corner.
CLOCK_CORNERS = slow typical fast

$(LAYOUT_REPORTS)/clock_tree_4_cts_%.rpt: $(LAYOUT_DIR)/4_cts.odb scripts/clock_report.tcl flow/config.tcl
	@mkdir -p $(LAYOUT_REPORTS)
	$(LAYOUT_ENV) CLOCK_STAGE=4_cts CLOCK_CORNER=$* $(PNR) scripts/clock_report.tcl > $(LAYOUT_LOGS)/clock_report_4_cts_$*.log 2>&1 \
		|| { rm -f $@; tail -40 $(LAYOUT_LOGS)/clock_report_4_cts_$*.log; exit 1; }
	@cat $@

$(LAYOUT_REPORTS)/clock_tree_6_final_%.rpt: $(LAYOUT_DIR)/6_final.odb $(VIEWS_DIR)/rmm_slow.spef scripts/clock_report.tcl flow/config.tcl
	@mkdir -p $(LAYOUT_REPORTS)
	$(LAYOUT_ENV) CLOCK_STAGE=6_final CLOCK_CORNER=$* CLOCK_SPEF=$(VIEWS_DIR)/rmm_slow.spef $(PNR) scripts/clock_report.tcl \
		> $(LAYOUT_LOGS)/clock_report_6_final_$*.log 2>&1 \
		|| { rm -f $@; tail -40 $(LAYOUT_LOGS)/clock_report_6_final_$*.log; exit 1; }
	@cat $@

# The placer draws no pictures, so the DEF goes to openroad.
$(LAYOUT_DIR)/%.png: $(LAYOUT_DIR)/%.def scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ openroad -no_splash -exit scripts/layout_image.tcl \
		> $(LAYOUT_LOGS)/$*_image.log 2>&1 || { tail -20 $(LAYOUT_LOGS)/$*_image.log; exit 1; }

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: floorplan place cts route eco final gds views layout-check density clock-report clock-report-final layout-image

floorplan: $(LAYOUT_DIR)/2_3_power.odb
place: $(LAYOUT_DIR)/3_place.odb
cts: $(LAYOUT_DIR)/4_cts.odb
route: $(LAYOUT_DIR)/5_route.odb
eco: $(LAYOUT_DIR)/5_2_eco.odb
final: $(LAYOUT_DIR)/6_final.odb
gds: $(LAYOUT_DIR)/6_final.gds
views: $(VIEW_FILES) clock-report-final
layout-check: $(LAYOUT_REPORTS)/floorplan_check.rpt
density: $(LAYOUT_REPORTS)/region_density.rpt
clock-report: $(foreach corner,$(CLOCK_CORNERS),$(LAYOUT_REPORTS)/clock_tree_4_cts_$(corner).rpt)
clock-report-final: $(foreach corner,$(CLOCK_CORNERS),$(LAYOUT_REPORTS)/clock_tree_6_final_$(corner).rpt)
layout-image: $(LAYOUT_DIR)/3_place.png

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
.PHONY: handoff vt-mix vt-mix-cases layout-picture excerpts excerpts-cases readback-cases

handoff: views $(READBACK_LOGS)
	@for file in $(VIEW_FILES) $(READBACK_LOGS); do test -s $$file || { echo "handoff: $$file is missing or empty"; exit 1; }; done
	@echo "handoff: views in $(VIEWS_DIR), read back without error"

vt-mix:
	python3 scripts/vt_mix.py --def $(VT_MIX_DEF) --lef $(CELL_LEFS)

# The threshold mix count on bad inputs: SLVT over the limit must end with
# status 1, a line it cannot read or a missing file with status 2.
VT_MIX_CASES = tests/cases/vt_mix

vt-mix-cases:
	python3 scripts/vt_mix.py --def $(VT_MIX_CASES)/slvt_over.def --lef $(CELL_LEFS); test $$? -eq 1
	python3 scripts/vt_mix.py --def $(VT_MIX_CASES)/unparsed.def --lef $(CELL_LEFS); test $$? -eq 2
	python3 scripts/vt_mix.py --def $(VT_MIX_CASES)/absent.def --lef $(CELL_LEFS); test $$? -eq 2
	@echo "vt-mix-cases: each bad input failed as it should"

layout-picture: $(LAYOUT_DIR)/layout.png

$(LAYOUT_DIR)/layout.png: $(LAYOUT_DIR)/6_final.def scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py --def $< --lef $(CELL_LEFS) --output $@.part.png
	mv $@.part.png $@

# Excerpts of a whole sign-off run for runs/
SIGNOFF_OUT  ?= build/signoff/rmm
EXCERPTS_DIR ?= build/excerpts

excerpts: scripts/signoff_excerpts.py scripts/signoff_paths.tcl
	python3 scripts/signoff_excerpts.py --signoff $(SIGNOFF_OUT) --output $(EXCERPTS_DIR) --threads $(THREADS)

# The read-back must fail on an abstract whose pin stops short of the outline.
readback-cases: flow/view_readback.tcl tests/cases/readback/rmm.lef
	rm -rf build/faults/readback && mkdir -p build/faults/readback
	cp tests/cases/readback/rmm.lef build/faults/readback/
	if VIEWS_DIR=build/faults/readback READBACK_STEP=abstract $(PNR) flow/view_readback.tcl \
	    > build/faults/readback.log 2>&1; then echo "read-back passed a pin off the outline"; exit 1; fi
	grep 'does not reach the outline' build/faults/readback.log

# The excerpts must fail on a run whose setup report ends before a slack.
excerpts-cases:
	rm -rf build/faults/excerpts && mkdir -p build/faults
	if python3 scripts/signoff_excerpts.py --signoff tests/cases/signoff_excerpts --output build/faults/excerpts \
	    > build/faults/excerpts.log 2>&1; then echo "excerpts passed a cut-off setup report"; exit 1; fi
	grep 'holds no complete path' build/faults/excerpts.log

# ----------------------------------------------------------------------------
# Check on a bad input
# ----------------------------------------------------------------------------
# The floorplan check must fail on a layout whose die is one row taller than
# the frozen outline.
FAULT_DIR = build/faults/outline

.PHONY: layout-check-fault

layout-check-fault: $(LAYOUT_DIR)/3_place.odb scripts/check_floorplan.tcl tests/cases/floorplan_wrong_outline.tcl
	rm -rf $(FAULT_DIR)
	mkdir -p $(FAULT_DIR)
	SOURCE_DIR=$(LAYOUT_DIR) RESULTS_DIR=$(FAULT_DIR) $(PNR) tests/cases/floorplan_wrong_outline.tcl > $(FAULT_DIR).log 2>&1
	if RESULTS_DIR=$(FAULT_DIR) REPORTS_DIR=$(FAULT_DIR)/reports CHECK_STAGE=3_place $(PNR) scripts/check_floorplan.tcl \
	    >> $(FAULT_DIR).log 2>&1; then echo "floorplan check passed a die off the frozen outline"; exit 1; fi
	grep '^FAIL outline' $(FAULT_DIR).log
