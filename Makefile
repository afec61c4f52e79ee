# =============================================================================
# Makefile
# Synthesis, layout and check targets of the register cluster
# =============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

LEVEL   ?= src_slice
BUILD   := build
THREADS ?= 8

include tools/tools.mk
include model/model.mk
include scripts/checks.mk
include scripts/handoff.mk

.DEFAULT_GOAL := place

# -----------------------------------------------------------------------------
# Layout inputs and folders
# -----------------------------------------------------------------------------
PNR_DIR       := $(BUILD)/$(LEVEL)/pnr
FINAL_DIR     := $(BUILD)/$(LEVEL)/final
ABSTRACT_DIR  := $(BUILD)/src_slice/abstract
SLICE_FINAL   := $(BUILD)/src_slice/final/src_slice.odb
SLICE_GDS     := $(BUILD)/src_slice/final/src_slice.gds
SLICE_NETLIST ?= $(BUILD)/src_slice/synth/src_slice.v
SLICE_SDC     ?= $(BUILD)/src_slice/synth/src_slice.sdc

# The netlist and SDC of the level, unless given on the command line. An
# exported value of the calling make would belong to the other level.
ifneq ($(origin NETLIST),command line)
NETLIST := $(SYNTH_NETLIST)
endif
ifneq ($(origin SDC),command line)
SDC := $(SYNTH_SDC)
endif

export LEVEL THREADS NETLIST SDC PNR_DIR FINAL_DIR ABSTRACT_DIR DONT_USE_FILE

ifeq ($(LEVEL),src_top)
LEVEL_VIEWS := $(ABSTRACT_DIR)/src_slice.lef $(foreach c,ss tt ff,$(ABSTRACT_DIR)/src_slice_$(c).lib)
endif

# Runs one flow stage and keeps its log beside the checkpoints.
define stage
	@mkdir -p $(PNR_DIR)/logs $(PNR_DIR)/reports
	$(PNR) $< 2>&1 | tee $(PNR_DIR)/logs/$(basename $(notdir $@)).log
endef

# -----------------------------------------------------------------------------
# Floorplan and placement stages
# -----------------------------------------------------------------------------
.PHONY: floorplan place abstract check-floorplan picture ci ci-function ci-layout ci-summary FORCE

floorplan: $(PNR_DIR)/3_taps.odb
place:     $(PNR_DIR)/7_detail_place.odb

$(PNR_DIR)/1_floorplan.odb: flow/floorplan.tcl flow/$(LEVEL)/floorplan.tcl flow/load.tcl flow/lef.tcl \
                            $(NETLIST) $(SDC) $(DONT_USE_FILE) $(LEVEL_VIEWS)
	$(stage)

$(PNR_DIR)/2_power.odb: flow/power.tcl flow/$(LEVEL)/power.tcl $(PNR_DIR)/1_floorplan.odb
	$(stage)

$(PNR_DIR)/3_taps.odb: flow/taps.tcl flow/$(LEVEL)/place.tcl $(PNR_DIR)/2_power.odb
	$(stage)

$(PNR_DIR)/4_scan_swap.odb: flow/scan_swap.tcl flow/$(LEVEL)/scan.tcl $(PNR_DIR)/3_taps.odb
	$(stage)

$(PNR_DIR)/5_global_place.odb: flow/global_place.tcl flow/$(LEVEL)/place.tcl $(PNR_DIR)/4_scan_swap.odb
	$(stage)

$(PNR_DIR)/5_1_spares.odb: flow/spares.tcl flow/$(LEVEL)/scan.tcl $(PNR_DIR)/5_global_place.odb
	$(stage)

$(PNR_DIR)/6_scan_stitch.odb: flow/scan_stitch.tcl flow/$(LEVEL)/scan.tcl $(PNR_DIR)/5_1_spares.odb
	$(stage)

$(PNR_DIR)/7_detail_place.odb: flow/detail_place.tcl flow/$(LEVEL)/place.tcl $(PNR_DIR)/6_scan_stitch.odb
	$(stage)

# -----------------------------------------------------------------------------
# Clock tree and routing stages
# -----------------------------------------------------------------------------
# Repair after the tree loads SS for setup and FF for hold in one session.
.PHONY: cts route final gds signoff

cts:   $(PNR_DIR)/9_repair_timing.odb
route: $(PNR_DIR)/11_detail_route.odb
final: $(FINAL_DIR)/$(LEVEL).odb
gds:   $(FINAL_DIR)/$(LEVEL).gds

REPAIR_CORNERS := SS FF

$(PNR_DIR)/8_cts.odb: flow/cts.tcl flow/$(LEVEL)/clock.tcl $(PNR_DIR)/7_detail_place.odb
	$(stage)

$(PNR_DIR)/9_repair_timing.odb: private export CORNERS := $(REPAIR_CORNERS)
$(PNR_DIR)/9_repair_timing.odb: flow/repair_timing.tcl flow/report.tcl flow/$(LEVEL)/clock.tcl \
                                $(PNR_DIR)/8_cts.odb
	$(stage)

$(PNR_DIR)/10_global_route.odb: private export CORNERS := $(REPAIR_CORNERS)
$(PNR_DIR)/10_global_route.odb: flow/global_route.tcl flow/report.tcl flow/$(LEVEL)/route.tcl \
                                $(PNR_DIR)/9_repair_timing.odb
	$(stage)

$(PNR_DIR)/11_detail_route.odb: flow/detail_route.tcl flow/$(LEVEL)/route.tcl $(PNR_DIR)/10_global_route.odb
	$(stage)

# Slew, load and timing repaired again on the extracted wires of the routed
# database, and the changed nets routed again.
$(PNR_DIR)/11_eco.odb: private export CORNERS := $(REPAIR_CORNERS)
$(PNR_DIR)/11_eco.odb: flow/eco.tcl flow/$(LEVEL)/clock.tcl flow/$(LEVEL)/route.tcl $(PNR_DIR)/11_detail_route.odb
	$(stage)

$(PNR_DIR)/12_fill.odb: flow/fill.tcl flow/$(LEVEL)/route.tcl $(PNR_DIR)/11_eco.odb
	$(stage)

# -----------------------------------------------------------------------------
# Final outputs and GDS
# -----------------------------------------------------------------------------
FINAL_FILES := $(addprefix $(FINAL_DIR)/$(LEVEL),.odb .def .v _ss.spef _ff.spef)

$(FINAL_FILES) &: private export CORNERS := $(REPAIR_CORNERS)
$(FINAL_FILES) &: flow/final.tcl flow/report.tcl $(PNR_DIR)/12_fill.odb
	@mkdir -p $(FINAL_DIR) $(PNR_DIR)/logs
	$(PNR) $< 2>&1 | tee $(PNR_DIR)/logs/13_final.log

PLATFORM     := $(FLOW_HOME)/platforms/asap7
STREAM_LEFS  := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(PLATFORM)/lef/fakeram_256x64.lef
STREAM_GDS   := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
ifeq ($(LEVEL),src_top)
STREAM_LEFS  += $(PLATFORM)/lef/fakeregfile_64x64.lef $(ABSTRACT_DIR)/src_slice.lef
STREAM_GDS   += $(SLICE_GDS)
endif

# The platform ships no layout of the fakeram and fakeregfile macros, which
# stay empty boxes in the GDS.
$(FINAL_DIR)/$(LEVEL).gds: flow/stream.py $(FINAL_DIR)/$(LEVEL).def $(STREAM_GDS)
	klayout -zz -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd design=$(FINAL_DIR)/$(LEVEL).def \
	  -rd top=$(LEVEL) -rd lefs="$(abspath $(STREAM_LEFS))" -rd layouts="$(abspath $(STREAM_GDS))" \
	  -rd empty='fake.*' -rd out=$@ -r $< 2>&1 | tee $(PNR_DIR)/logs/14_gds.log

# -----------------------------------------------------------------------------
# Slice abstract and timing views for the top
# -----------------------------------------------------------------------------
# Written from the routed slice with its extracted parasitics. Each corner is
# written in a session of its own, from an SDC without set_driving_cell, so
# that no view takes another corner's delays or counts the clock driver into
# its arcs.
abstract: $(ABSTRACT_DIR)/src_slice.lef $(foreach c,ss tt ff,$(ABSTRACT_DIR)/src_slice_$(c).lib)

ifneq ($(LEVEL),src_slice)
$(SLICE_FINAL): FORCE
	$(MAKE) final LEVEL=src_slice NETLIST=$(SLICE_NETLIST) SDC=$(SLICE_SDC)

$(SLICE_GDS): FORCE
	$(MAKE) gds LEVEL=src_slice NETLIST=$(SLICE_NETLIST) SDC=$(SLICE_SDC)
endif

$(ABSTRACT_DIR)/src_slice.sdc: $(SLICE_SDC)
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

$(ABSTRACT_DIR)/src_slice.lef: flow/abstract.tcl flow/trim_abstract.py $(SLICE_FINAL)
	@mkdir -p $(@D)
	LEVEL=src_slice PNR_DIR=$(BUILD)/src_slice/pnr FINAL_DIR=$(BUILD)/src_slice/final \
	  $(PNR) $< 2>&1 | tee $(ABSTRACT_DIR)/lef.log

$(ABSTRACT_DIR)/src_slice_%.lib: flow/timing_view.tcl $(SLICE_FINAL) $(ABSTRACT_DIR)/src_slice.sdc
	LEVEL=src_slice PNR_DIR=$(BUILD)/src_slice/pnr FINAL_DIR=$(BUILD)/src_slice/final \
	  CORNER=$(shell echo $* | tr a-z A-Z) SDC=$(ABSTRACT_DIR)/src_slice.sdc \
	  $(PNR) $< 2>&1 | tee $(ABSTRACT_DIR)/lib_$*.log

# -----------------------------------------------------------------------------
# Sign-off of both levels
# -----------------------------------------------------------------------------
# Rebuilds both levels from the sources to GDS (the top's GDS pulls in the
# slice's layout and views), then runs every check of sign-off on the slice
# and then on the top, one level at a time, the project's own checks, the
# clock report across the hierarchy, and the hand-off views with their checks.
# Each step runs even when an earlier one fails, and the target fails if any
# did.
# SIGNOFF_FLAGS=--release applies the release bars.
SIGNOFF_JOBS  ?= 4
SIGNOFF_FLAGS ?=

signoff:
	$(MAKE) gds LEVEL=src_top
	status=0; \
	signoff run signoff/src_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/src_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) checks || status=1; \
	$(MAKE) report-clocks || status=1; \
	$(MAKE) handoff check-views || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Floorplan check and picture
# -----------------------------------------------------------------------------
check-floorplan: $(PNR_DIR)/7_detail_place.def
	DEF=$< openroad -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 \
	  | tee $(PNR_DIR)/reports/check_floorplan.txt

picture: $(FINAL_DIR)/$(LEVEL).png

$(PNR_DIR)/7_detail_place.def $(PNR_DIR)/7_detail_place.v: $(PNR_DIR)/7_detail_place.odb

# Drawn at 0.2 um a pixel, where a row still shows, then scaled down.
$(FINAL_DIR)/$(LEVEL).png: scripts/picture.tcl $(FINAL_DIR)/$(LEVEL).def
	QT_QPA_PLATFORM=offscreen DEF=$(FINAL_DIR)/$(LEVEL).def IMAGE=$(FINAL_DIR)/$(LEVEL)_full.png \
	  openroad -no_init -no_splash -exit $<
	magick $(FINAL_DIR)/$(LEVEL)_full.png -resize 512x512 -colors 16 $@

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------
# Two independent chains run side by side: the bench, coverage and mutants at
# both levels, and the layout chain (the slice placed, checked against its
# floorplan and scan targets, proved equal to the RTL and judged early, then
# the top judged early on its synthesized netlist). Routing, views and the
# whole sign-off are left to make signoff. Each step leaves a status line in
# build/ci/, and ci-summary closes with the count of passed and failed steps.
CI_DIR     := $(BUILD)/ci
CI_THREADS ?= 4
CI_STEPS   := 6

ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	-$(MAKE) -j2 --no-print-directory ci-function ci-layout
	@$(MAKE) --no-print-directory ci-summary

# Runs one CI step, keeps its log and records pass or fail.
define ci_step
	@echo "== $(1)"
	@if ( $(2) ) > $(CI_DIR)/$(1).log 2>&1; then echo "PASS $(1)" | tee -a $(CI_DIR)/status; \
	 else echo "FAIL $(1)" | tee -a $(CI_DIR)/status; tail -40 $(CI_DIR)/$(1).log; fi
endef

CI_FUNCTION = -j $(CI_THREADS) --only lock,design,bench,coverage,mutants

ci-function:
	$(call ci_step,top-function,signoff run signoff/src_top.toml $(CI_FUNCTION) --out $(BUILD)/signoff/ci_top_function)
	$(call ci_step,slice-function,signoff run signoff/src_slice.toml $(CI_FUNCTION) --out $(BUILD)/signoff/ci_slice_function)

ci-layout:
	$(call ci_step,slice-place,$(MAKE) LEVEL=src_slice place check-floorplan)
	$(call ci_step,slice-equiv,$(MAKE) LEVEL=src_slice equiv EQUIV_NETLIST=$(BUILD)/src_slice/pnr/7_detail_place.v)
	$(call ci_step,slice-early,signoff run signoff/src_slice.toml --early $(BUILD)/src_slice/pnr/7_detail_place.def --out $(BUILD)/signoff/ci_slice_early)
	$(call ci_step,top-early,$(MAKE) LEVEL=src_top synth && signoff run signoff/src_top.toml --early $(BUILD)/src_top/synth/src_top.v --out $(BUILD)/signoff/ci_top_early)

ci-summary:
	@cat $(CI_DIR)/status
	@passed=$$(grep -c '^PASS' $(CI_DIR)/status); failed=$$(grep -c '^FAIL' $(CI_DIR)/status); \
	 steps=$$((passed + failed)); \
	 echo "$$passed passed, $$failed failed"; \
	 test $$steps -eq $(CI_STEPS) && test $$failed -eq 0
