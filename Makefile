# =============================================================================
# Makefile
# Synthesis, layout and check targets of the register cluster
# =============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

LEVEL   ?= src_slice
THREADS ?= 8

# -----------------------------------------------------------------------------
# Grades and releases
# -----------------------------------------------------------------------------
# GRADE selects the speed grade: 900 (release 1.2, 900 MHz) or 1g (release
# 2.2, 1 GHz). The 1 GHz grade builds under build/1g and reads the constraints
# constraints/LEVEL_1g.MODE.sdc; its levels are src_slice_1g and src_top_1g,
# with the modules of the 900 MHz grade.
GRADE ?= 900

ifeq ($(GRADE),900)
BUILD        := build
GRADE_SUFFIX :=
else ifeq ($(GRADE),1g)
BUILD        := build/1g
GRADE_SUFFIX := _1g
else
$(error GRADE must be 900 or 1g)
endif

export GRADE GRADE_SUFFIX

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
ABSTRACT_DIR  := $(BUILD)/src_slice/views
SLICE_FINAL   := $(BUILD)/src_slice/final/src_slice.odb
SLICE_GDS     := $(BUILD)/src_slice/final/src_slice.gds
SLICE_NETLIST ?= $(BUILD)/src_slice/synth/src_slice.v
SLICE_SDC     ?= $(BUILD)/src_slice/synth/src_slice.sdc

# The netlist and SDC of the level, unless given on the command line. An
# exported value of the calling make would belong to the other level.
ifneq ($(origin NETLIST),command line)
NETLIST := $(BUILD)/$(LEVEL)/synth/$(LEVEL).v
endif
ifneq ($(origin SDC),command line)
SDC := $(BUILD)/$(LEVEL)/synth/$(LEVEL).sdc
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
.PHONY: floorplan place abstract check-floorplan picture ci ci-summary FORCE

floorplan: $(PNR_DIR)/3_taps.odb
place:     $(PNR_DIR)/7_detail_place.odb

$(PNR_DIR)/1_floorplan.odb: flow/floorplan.tcl flow/$(LEVEL)/floorplan.tcl flow/load.tcl flow/lef.tcl \
                            $(wildcard flow/$(LEVEL)/pins_*.tcl) $(NETLIST) $(SDC) $(DONT_USE_FILE) $(LEVEL_VIEWS)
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

# The 1 GHz top aims its slice clock pins at SS and FF in one session.
ifeq ($(GRADE)-$(LEVEL),1g-src_top)
$(PNR_DIR)/8_cts.odb: private export CORNERS := $(REPAIR_CORNERS)
endif
$(PNR_DIR)/8_cts.odb: flow/cts.tcl flow/$(LEVEL)/clock.tcl $(PNR_DIR)/7_detail_place.odb
	$(stage)

$(PNR_DIR)/9_repair_timing.odb: private export CORNERS := $(REPAIR_CORNERS)
$(PNR_DIR)/9_repair_timing.odb: flow/repair_timing.tcl flow/report.tcl flow/$(LEVEL)/clock.tcl $(PNR_HOOKS) \
                                $(PNR_DIR)/8_cts.odb
	$(stage)

$(PNR_DIR)/10_global_route.odb: private export CORNERS := $(REPAIR_CORNERS)
$(PNR_DIR)/10_global_route.odb: flow/global_route.tcl flow/report.tcl flow/$(LEVEL)/route.tcl flow/$(LEVEL)/clock.tcl \
                                $(PNR_DIR)/9_repair_timing.odb
	$(stage)

$(PNR_DIR)/11_detail_route.odb: flow/detail_route.tcl flow/$(LEVEL)/route.tcl $(PNR_DIR)/10_global_route.odb
	$(stage)

# Slew, load and timing repaired again on the extracted wires of the routed
# database, and the changed nets routed again.
$(PNR_DIR)/11_eco.odb: private export CORNERS := $(REPAIR_CORNERS)
$(PNR_DIR)/11_eco.odb: flow/eco.tcl flow/$(LEVEL)/clock.tcl flow/$(LEVEL)/route.tcl $(PNR_HOOKS) \
                       $(PNR_DIR)/11_detail_route.odb
	$(stage)

# The 1 GHz grade takes a second round on the extracted wires of the first,
# which closed the last picoseconds that the first round's routing moved. It
# times the slow corner alone, as flat timing does, and so counts the port
# budgets from the same register.
ECO_LAST := 11_eco$(if $(filter 1g,$(GRADE)),_2)

$(PNR_DIR)/11_eco_2.odb: private export CORNERS := SS
$(PNR_DIR)/11_eco_2.odb: flow/eco.tcl flow/$(LEVEL)/clock.tcl flow/$(LEVEL)/route.tcl $(PNR_HOOKS) \
                         $(PNR_DIR)/11_eco.odb
	@mkdir -p $(PNR_DIR)/logs $(PNR_DIR)/reports
	ECO_FROM=11_eco ECO_TO=11_eco_2 $(PNR) $< 2>&1 | tee $(PNR_DIR)/logs/11_eco_2.log

$(PNR_DIR)/12_fill.odb: private export FILL_FROM := $(ECO_LAST)
$(PNR_DIR)/12_fill.odb: flow/fill.tcl flow/$(LEVEL)/route.tcl $(PNR_DIR)/$(ECO_LAST).odb
	$(stage)

# -----------------------------------------------------------------------------
# Final outputs and GDS
# -----------------------------------------------------------------------------
# -----------------------------------------------------------------------------
# Final outputs
# -----------------------------------------------------------------------------
FINAL_FILES := $(addprefix $(FINAL_DIR)/$(LEVEL),.odb .def .v _ss.spef _ff.spef)

$(FINAL_FILES) &: private export CORNERS := $(REPAIR_CORNERS)
$(FINAL_FILES) &: flow/final.tcl flow/report.tcl $(PNR_DIR)/12_fill.odb
	@mkdir -p $(FINAL_DIR) $(PNR_DIR)/logs
	FINAL_FROM=12_fill.odb $(PNR) $< 2>&1 | tee $(PNR_DIR)/logs/13_final.log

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
# its arcs. The top's layout and its sign-off read the same views.
VIEWS_DIR := $(BUILD)/src_slice/views
SLICE_VIEW_FILES = $(1)/src_slice.lef $(foreach c,ss tt ff,$(1)/src_slice_$(c).lib)

abstract: $(call SLICE_VIEW_FILES,$(ABSTRACT_DIR))
views:    $(call SLICE_VIEW_FILES,$(VIEWS_DIR))

ifneq ($(LEVEL),src_slice)
$(SLICE_FINAL): FORCE
	$(MAKE) $@ LEVEL=src_slice NETLIST=$(SLICE_NETLIST) SDC=$(SLICE_SDC)

$(SLICE_GDS): FORCE
	$(MAKE) gds LEVEL=src_slice NETLIST=$(SLICE_NETLIST) SDC=$(SLICE_SDC)
endif

# $(1): views folder, $(2): final folder of the slice that they are made from
define slice_views
$(1)/src_slice.sdc: $(SLICE_SDC)
	@mkdir -p $$(@D)
	grep -v '^[[:space:]]*set_driving_cell' $$< > $$@

$(1)/src_slice.lef: flow/abstract.tcl flow/edge_shapes.tcl flow/trim_abstract.py $(2)/src_slice.odb
	@mkdir -p $$(@D)
	LEVEL=src_slice PNR_DIR=$(BUILD)/src_slice/pnr FINAL_DIR=$(2) ABSTRACT_DIR=$(1) \
	  $(PNR) $$< 2>&1 | tee $(1)/lef.log

$(1)/src_slice_%.lib: flow/timing_view.tcl $(2)/src_slice.odb $(1)/src_slice.sdc
	LEVEL=src_slice PNR_DIR=$(BUILD)/src_slice/pnr FINAL_DIR=$(2) ABSTRACT_DIR=$(1) \
	  CORNER=$$(shell echo $$* | tr a-z A-Z) SDC=$(1)/src_slice.sdc \
	  $(PNR) $$< 2>&1 | tee $(1)/lib_$$*.log
endef

$(eval $(call slice_views,$(VIEWS_DIR),$(BUILD)/src_slice/final))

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

SIGNOFF_SLICE := signoff/src_slice$(GRADE_SUFFIX).toml
SIGNOFF_TOP   := signoff/src_top$(GRADE_SUFFIX).toml

signoff:
	$(MAKE) gds LEVEL=src_top
	$(MAKE) views
	status=0; \
	signoff run $(SIGNOFF_SLICE) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run $(SIGNOFF_TOP) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) checks || status=1; \
	$(MAKE) report-clocks || status=1; \
	$(MAKE) handoff check-views || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Second bench
# -----------------------------------------------------------------------------
# The runs of the top's [[extra_bench]] in the simulator alone, which the
# planted faults of the top's configurations call. Sign-off takes this bench
# only into its coverage and mutant checks.
.PHONY: bench-extra

bench-extra:
	python3 scripts/run_bench.py --config $(SIGNOFF_TOP) --simulator "$(CHECK_SIM)" \
	  --out $(BUILD)/bench_extra

# -----------------------------------------------------------------------------
# Pin places of release 1.1
# -----------------------------------------------------------------------------
# The 1 GHz top places its pins where the routed top of release 1.1 has them.
# The file is generated from that layout, as rebuilt by make gds LEVEL=src_top
# in the 900 MHz grade.
.PHONY: pins-1.1 pins-2.0

pins-1.1:
	python3 scripts/pin_places.py build/src_top/final/src_top.def \
	  "the routed top of release 1.1 (commit d0e6c4e, run release_3)" flow/src_top/pins_1_1.tcl

# The 1 GHz slice keeps the pin places of release 2.0, generated from its
# routed DEF as rebuilt by make gds LEVEL=src_slice GRADE=1g at commit b9388de.
pins-2.0:
	python3 scripts/pin_places.py build/1g/src_slice/final/src_slice.def \
	  "the routed 1 GHz slice of release 2.0 (commit b9388de, run release_4)" flow/src_slice/pins_2_0.tcl \
	  "Pin places of the 1 GHz slice of release 2.0"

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
# Seven steps of each grade run side by side, eight at a time: the bench,
# coverage and mutants of each level, the second bench, and the layout steps
# (the slice placed and checked against its floorplan and scan targets, then
# proved equal to the RTL and judged early, while the top is judged early on its
# synthesized netlist). The cell list, which both levels' synthesis reads, is
# made first. Routing, views and the whole sign-off are left to make signoff.
# Each step leaves a status line with its time in build/ci/, and ci-summary
# closes with the count of passed and failed steps.
CI_DIR     := build/ci
CI_THREADS ?= 3
CI_JOBS    ?= 8
CI_STEPS   := 14

ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	-$(MAKE) -j$(CI_JOBS) --no-print-directory ci-steps ci-steps-1g
	@$(MAKE) --no-print-directory ci-summary

ci-steps-1g:
	$(MAKE) --no-print-directory GRADE=1g ci-steps

# Runs one CI step, keeps its log and records pass or fail with its time.
define ci_step
	@echo "== $(1)"
	@start=$$(date +%s); \
	 if ( $(2) ) > $(CI_DIR)/$(1).log 2>&1; then echo "PASS $(1) $$(($$(date +%s) - start)) s" | tee -a $(CI_DIR)/status; \
	 else echo "FAIL $(1) $$(($$(date +%s) - start)) s" | tee -a $(CI_DIR)/status; tail -40 $(CI_DIR)/$(1).log; fi
endef

CI_FUNCTION = -j $(CI_THREADS) --only lock,design,bench,coverage,mutants
CI_NAME     = $(1)$(if $(GRADE_SUFFIX),-1g)

.PHONY: ci-steps ci-steps-1g ci-cells ci-top-function ci-slice-function ci-bench-extra \
        ci-slice-place ci-slice-equiv ci-slice-early ci-top-early

ci-steps: ci-top-function ci-slice-function ci-bench-extra ci-slice-place ci-slice-equiv ci-slice-early ci-top-early

ci-top-function:
	$(call ci_step,$(call CI_NAME,top-function),signoff run $(SIGNOFF_TOP) $(CI_FUNCTION) --out build/signoff/ci_top_function$(GRADE_SUFFIX))

ci-slice-function:
	$(call ci_step,$(call CI_NAME,slice-function),signoff run $(SIGNOFF_SLICE) $(CI_FUNCTION) --out build/signoff/ci_slice_function$(GRADE_SUFFIX))

ci-bench-extra:
	$(call ci_step,$(call CI_NAME,bench-extra),$(MAKE) bench-extra)

# The cell list is made once before the two levels' synthesis start side by side.
ci-cells:
	$(MAKE) --no-print-directory cell-list

ci-slice-place: ci-cells
	$(call ci_step,$(call CI_NAME,slice-place),$(MAKE) LEVEL=src_slice THREADS=$(CI_THREADS) place check-floorplan)

ci-slice-equiv: ci-slice-place
	$(call ci_step,$(call CI_NAME,slice-equiv),$(MAKE) LEVEL=src_slice equiv EQUIV_NETLIST=$(BUILD)/src_slice/pnr/7_detail_place.v)

ci-slice-early: ci-slice-place
	$(call ci_step,$(call CI_NAME,slice-early),signoff run $(SIGNOFF_SLICE) --early $(BUILD)/src_slice/pnr/7_detail_place.def --out build/signoff/ci_slice_early$(GRADE_SUFFIX))

ci-top-early: ci-cells
	$(call ci_step,$(call CI_NAME,top-early),$(MAKE) LEVEL=src_top synth && signoff run $(SIGNOFF_TOP) --early $(BUILD)/src_top/synth/src_top.v --out build/signoff/ci_top_early$(GRADE_SUFFIX))

ci-summary:
	@cat $(CI_DIR)/status
	@passed=$$(grep -c '^PASS' $(CI_DIR)/status); failed=$$(grep -c '^FAIL' $(CI_DIR)/status); \
	 steps=$$((passed + failed)); \
	 echo "$$passed passed, $$failed failed"; \
	 test $$steps -eq $(CI_STEPS) && test $$failed -eq 0
