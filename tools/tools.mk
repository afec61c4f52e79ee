# =============================================================================
# tools.mk
# Tool commands, synthesis and equivalence rules
# =============================================================================
# Targets: cell-list, synth and equiv, each for LEVEL (src_slice or src_top).
# Outputs: build/cells/{dont_use,clock_buffers,report}.txt,
#          build/LEVEL/synth/LEVEL.{v,sdc} with synth.log, build/LEVEL/equiv/.
# Commands for the flow and the bench: PNR, PNR_LOG, SIM, SIM_VERILATE; for the
# project checks: PNR_THREADED, SIM_CALL, ACTIVITY_HOOK.

LEVEL ?= src_slice
BUILD ?= build

ifeq ($(FLOW_HOME),)
$(error FLOW_HOME is not set; it names the installed flow with the ASAP7 platform)
endif

# -----------------------------------------------------------------------------
# Commands
# -----------------------------------------------------------------------------
SYNTH        = gatesyn
PNR          = laypnr -exit -no_init -threads $(THREADS)
PNR_LOG      = -log
PNR_HOOKS    = tools/pnr_hooks.tcl
SIM          = poppy sim
SIM_VERILATE = poppy verilate
EQUIV        = eqcheck

# The flow sources the router's own settings from this file
export PNR_HOOKS

# Project checks: thread-limited calls ($(call NAME,THREADS)). SIM_CALL is a
# template whose {files}, {top} and {work} the check scripts fill in.
PNR_THREADED   = laypnr -exit -no_init -threads $(1)
SIM_CALL       = poppy sim --threads $(1) --build-threads $(1) -f {files} --top {top} --cache {work}
ACTIVITY_HOOK  = tools/activity.tcl

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
ASAP7_NLDM    = $(FLOW_HOME)/platforms/asap7/lib/NLDM
VT_FLAVOURS   = RVT LVT SLVT
SS_LIBERTY    = $(foreach vt,$(VT_FLAVOURS), \
                  $(ASAP7_NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                  $(ASAP7_NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                  $(ASAP7_NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                  $(ASAP7_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                  $(ASAP7_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIBERTY = $(ASAP7_NLDM)/fakeram_256x64.lib $(ASAP7_NLDM)/fakeregfile_64x64.lib

# The first library sets the units, so the macros (ns and pF) come last
SYNTH_LIBERTY = $(strip $(SS_LIBERTY) $(MACRO_LIBERTY))

# -----------------------------------------------------------------------------
# Approved cell list
# -----------------------------------------------------------------------------
CELL_LIST_DIR = $(BUILD)/cells
DONT_USE_FILE = $(CELL_LIST_DIR)/dont_use.txt

$(DONT_USE_FILE) $(CELL_LIST_DIR)/clock_buffers.txt $(CELL_LIST_DIR)/report.txt &: scripts/cell_list.tcl
	tclsh scripts/cell_list.tcl $(CELL_LIST_DIR) $(SYNTH_LIBERTY)

cell-list: $(DONT_USE_FILE)

# -----------------------------------------------------------------------------
# Sources per level
# -----------------------------------------------------------------------------
RTL_PACKAGE = rtl/src_pkg.sv
RTL_SOURCES = $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/src_*.sv)))

SOURCES_src_slice    = $(filter-out rtl/src_top.sv,$(RTL_SOURCES))
SOURCES_src_top      = $(RTL_SOURCES)
BLACKBOXES_src_top   = src_slice
PARAMETERS_src_slice = $(if $(N_LANES),N_LANES=$(N_LANES))
DEFINES              = $(if $(filter 1g,$(GRADE)),SRC_GRADE_1G)
CLOCKS_src_slice     = clk
CLOCKS_src_top       = clk pclk

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# N_LANES=n overrides the RTL default for a slice trial; give such a run its own
# SYNTH_DIR so that it leaves the level's netlist alone.
SYNTH_DIR     ?= $(BUILD)/$(LEVEL)/synth
SYNTH_CONSTRAINTS = constraints/$(LEVEL)$(GRADE_SUFFIX).func.sdc
SYNTH_NETLIST  = $(SYNTH_DIR)/$(LEVEL).v
SYNTH_SDC      = $(SYNTH_DIR)/$(LEVEL).sdc

$(SYNTH_NETLIST) $(SYNTH_SDC) &: $(SOURCES_$(LEVEL)) $(SYNTH_CONSTRAINTS) tools/synth.tcl $(DONT_USE_FILE)
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	SYNTH_TOP=$(LEVEL) \
	SYNTH_OUT=$(SYNTH_DIR) \
	SYNTH_SOURCES="$(SOURCES_$(LEVEL))" \
	SYNTH_LIBERTY="$(SYNTH_LIBERTY)" \
	SYNTH_DONT_USE=$(DONT_USE_FILE) \
	SYNTH_SDC=$(SYNTH_CONSTRAINTS) \
	SYNTH_PARAMETERS="$(PARAMETERS_$(LEVEL))" \
	SYNTH_DEFINES="$(DEFINES)" \
	SYNTH_BLACKBOXES="$(BLACKBOXES_$(LEVEL))" \
	$(SYNTH) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log
	cp $(SYNTH_CONSTRAINTS) $(SYNTH_SDC)

synth: $(SYNTH_NETLIST) $(SYNTH_SDC)

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------
# EQUIV_NETLIST may name a placed or routed netlist of the level; the stages of the
# level's synthesis guide the proof in either case.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DIR     ?= $(BUILD)/$(LEVEL)/equiv

equiv: $(EQUIV_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top $(LEVEL) $(addprefix --lib ,$(SYNTH_LIBERTY)) \
	  $(addprefix --blackbox ,$(BLACKBOXES_$(LEVEL))) $(addprefix -G ,$(PARAMETERS_$(LEVEL))) $(addprefix -D ,$(DEFINES)) \
	  --remove-port scan_out -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/findings.txt \
	  $(SOURCES_$(LEVEL)) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -n 20 $(EQUIV_DIR)/ref.log; exit 1; }
	tclsh tools/equiv_job.tcl $(EQUIV_DIR) $(EQUIV_NETLIST) $(LEVEL) $(SYNTH_DIR)/stages \
	  "$(CLOCKS_$(LEVEL))" scan_out $(SYNTH_LIBERTY)
	folder="$$(realpath $(EQUIV_DIR))"; \
	  cd "$$folder" && $(EQUIV) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; tail -n 1 "$$folder/eqcheck.out"; exit $$status

.PHONY: cell-list synth equiv
