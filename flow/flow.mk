# ----------------------------------------------------------------------------
# flow.mk : layout stages from the netlist to the trial clock tree
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
LAYOUT_THREADS ?= 8
LAYOUT_DIR     ?= build/rmm
LAYOUT_NETLIST ?= build/rmm/synth/rmm.v
LAYOUT_SDC     ?= constraints/func.sdc
LAYOUT_LOGS     = $(LAYOUT_DIR)/logs
LAYOUT_REPORTS  = $(LAYOUT_DIR)/reports

# A trial outline at another utilization than the specification's 63 %
# takes LAYOUT_UTILIZATION, for example 0.585.
LAYOUT_UTILIZATION ?=

LAYOUT_ENV = RESULTS_DIR=$(LAYOUT_DIR) \
             REPORTS_DIR=$(LAYOUT_REPORTS) \
             SYNTH_NETLIST_FILES=$(LAYOUT_NETLIST) \
             SDC_FILE=$(LAYOUT_SDC) \
             NUM_CORES=$(LAYOUT_THREADS) \
             CORE_UTILIZATION=$(LAYOUT_UTILIZATION)

LAYOUT_COMMON = flow/config.tcl $(LAYOUT_SDC) constraints/common.tcl

ifeq ($(strip $(PNR)),)
$(error PNR names no layout command; include tools/tools.mk first)
endif

# The early sign-off check reads the placed layout.
EARLY_INPUT = $(LAYOUT_DIR)/3_place.def

# A stage runs one script with its log in LAYOUT_LOGS; on failure the tail
# of the log is shown.
define layout_stage
@mkdir -p $(LAYOUT_LOGS) $(LAYOUT_REPORTS)
@echo "layout: $(2)"
@$(LAYOUT_ENV) /usr/bin/time -f "$(2): %e s wall, %M kB peak" -o $(LAYOUT_LOGS)/$(2).time \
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

$(LAYOUT_DIR)/4_cts.odb $(LAYOUT_DIR)/4_cts.def &: $(LAYOUT_DIR)/3_place.odb flow/cts.tcl $(LAYOUT_COMMON)
	$(call layout_stage,cts,4_cts)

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

$(LAYOUT_REPORTS)/clock_tree.rpt: $(LAYOUT_DIR)/4_cts.odb scripts/clock_report.tcl flow/config.tcl
	@mkdir -p $(LAYOUT_REPORTS)
	$(LAYOUT_ENV) CLOCK_STAGE=4_cts $(PNR) scripts/clock_report.tcl > $(LAYOUT_LOGS)/clock_report.log 2>&1 \
		|| { tail -40 $(LAYOUT_LOGS)/clock_report.log; exit 1; }
	@cat $@

# The placer draws no pictures, so the DEF goes to openroad.
$(LAYOUT_DIR)/%.png: $(LAYOUT_DIR)/%.def scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ openroad -no_splash -exit scripts/layout_image.tcl \
		> $(LAYOUT_LOGS)/$*_image.log 2>&1 || { tail -20 $(LAYOUT_LOGS)/$*_image.log; exit 1; }

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: floorplan place cts layout-check density clock-report layout-image

floorplan: $(LAYOUT_DIR)/2_3_power.odb
place: $(LAYOUT_DIR)/3_place.odb
cts: $(LAYOUT_DIR)/4_cts.odb
layout-check: $(LAYOUT_REPORTS)/floorplan_check.rpt
density: $(LAYOUT_REPORTS)/region_density.rpt
clock-report: $(LAYOUT_REPORTS)/clock_tree.rpt
layout-image: $(LAYOUT_DIR)/3_place.png
