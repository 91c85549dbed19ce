# ----------------------------------------------------------------------------
# tools.mk : tool commands and the recipes that run them
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------
# Synthesis, layout and equivalence run on THREADS threads. The other make
# files call the tools as:
#   $(SYNTH) SCRIPT.tcl          synthesis script
#   $(PNR) SCRIPT.tcl            place-and-route script, exits at its end
#   $(SIM) -f FILES.f --top TB   compile and run a simulation
#   $(EQUIV) --config JOB.yaml   equivalence job
THREADS ?= 4

SYNTH   = gatesyn
PNR     = laypnr -exit -no_splash -threads $(THREADS)
SIM     = poppy sim
EQUIV   = eqcheck

# The functional ECO brings the layout database to its target netlist with
# the layout tool's own command, kept in this hook.
ECO_NETLIST_HOOK = tools/eco_netlist.tcl

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Slow corner. LVT comes first and gives the units, SLVT serves the critical
# paths, and the SRAM view comes last.
KIT_LIB_DIR  = $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_GROUPS   = AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
               SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz
kit_libs     = $(foreach vt,$(1),$(addprefix $(KIT_LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(KIT_GROUPS))))

SYNTH_LIBS   = $(call kit_libs,LVT SLVT) $(KIT_LIB_DIR)/fakeram_256x128.lib

# The layout may also size cells to RVT, so the check knows all three.
EQUIV_LIBS   = $(call kit_libs,LVT SLVT RVT) $(KIT_LIB_DIR)/fakeram_256x128.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_DIR     = build/rmm/synth
SYNTH_NETLIST = $(SYNTH_DIR)/rmm.v
SYNTH_SDC     = constraints/func.sdc
SYNTH_INPUTS  = $(RTL_FILES) $(SYNTH_SDC) constraints/common.tcl tools/synth.tcl tools/tools.mk

# Under --no-guess a constraint that names nothing, or text that the reader
# would have to guess at, stops the run.
$(SYNTH_NETLIST): $(SYNTH_INPUTS)
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	SYNTH_OUT=$(SYNTH_DIR) \
	SYNTH_SOURCES="$(RTL_FILES)" \
	SYNTH_LIBS="$(SYNTH_LIBS)" \
	SYNTH_SDC=$(SYNTH_SDC) \
	SYNTH_THREADS=$(THREADS) \
	SYNTH_LANES=$(LANES) \
	$(SYNTH) --no-guess --run-record $(SYNTH_DIR)/run.json tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The checker refuses paths through links and inputs in its working folder,
# so it runs in the real folder with its inputs in in/. Scan outputs are tied
# low in the RTL and driven by the chains in the layout, so both sides lose
# them.
EQUIV_DIR           ?= build/rmm/equiv
EQUIV_NETLIST       ?= $(SYNTH_NETLIST)
EQUIV_FINAL_DIR     ?= build/rmm/equiv_final
EQUIV_FINAL_NETLIST ?= $(LAYOUT_DIR)/views/rmm.v

empty :=
space := $(empty) $(empty)
comma := ,

# Job file from a template
equiv_job = sed -e "s|@LIBERTY@|$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(EQUIV_LIBS)))|" \
	-e "s|@THREADS@|$(THREADS)|" $(1) > $(2)

define equiv_recipe
rm -rf $(EQUIV_DIR)
mkdir -p $(EQUIV_DIR)/in
$(SYNTH) ref --top rmm --ignore-assertions $(addprefix --lib ,$(SYNTH_LIBS)) $(if $(LANES),-G LANES=$(LANES)) \
	--remove-port scan_out --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES)
python3 tools/remove_port.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/rmm.v rmm scan_out
cp -a $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
$(call equiv_job,tools/equiv.yaml,$(EQUIV_DIR)/job.yaml)
cd "$$(realpath $(EQUIV_DIR))" && $(EQUIV) --config job.yaml 2>&1 | tee equiv.log
endef

# The final netlist is proved in two steps, the RTL against the synthesized
# netlist and that against the final one. A direct proof against the RTL
# ends without an answer, since its search relates none of the registers.
# Each step must end with exit 0.
define equiv_final_recipe
$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(SYNTH_NETLIST)
rm -rf $(EQUIV_FINAL_DIR)
mkdir -p $(EQUIV_FINAL_DIR)/in
python3 tools/remove_port.py $(SYNTH_NETLIST) $(EQUIV_FINAL_DIR)/in/synth.v rmm scan_out
python3 tools/remove_port.py $(EQUIV_FINAL_NETLIST) $(EQUIV_FINAL_DIR)/in/final.v rmm scan_out
$(call equiv_job,tools/equiv_final.yaml,$(EQUIV_FINAL_DIR)/job.yaml)
cd "$$(realpath $(EQUIV_FINAL_DIR))" && $(EQUIV) --config job.yaml 2>&1 | tee equiv.log
endef

# ----------------------------------------------------------------------------
# Presence of the tools
# ----------------------------------------------------------------------------
.PHONY: tools-check

tools-check:
	@for tool in gatesyn laypnr poppy eqcheck signoff verilator openroad klayout; do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	    echo "found $$tool"; \
	done
