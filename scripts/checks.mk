# =============================================================================
# checks.mk
# Project checks of the routed slice and top
# =============================================================================

BUILD ?= build

CHECK_LEVELS  := src_slice src_top
CHECK_NAMES   := cells slvt power floorplan timing scan fourstate
CHECK_DIR     := $(BUILD)/checks
CHECK_THREADS ?= 2

# The simulator compiles beside its run, so one thread of its own keeps a
# simulation within two cores.
CHECK_SIM_THREADS ?= 1

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
# The routed outputs by default. CHECK_FROM=placed takes the placed netlists and
# DEFs instead, which have no parasitics.
CHECK_FROM ?= final

ifeq ($(CHECK_FROM),placed)
CHECK_NETLIST_src_slice ?= $(BUILD)/src_slice/pnr/7_detail_place.v
CHECK_NETLIST_src_top   ?= $(BUILD)/src_top/pnr/7_detail_place.v
CHECK_DEF_src_slice     ?= $(BUILD)/src_slice/pnr/7_detail_place.def
CHECK_DEF_src_top       ?= $(BUILD)/src_top/pnr/7_detail_place.def
CHECK_SPEF_SS_src_slice ?=
CHECK_SPEF_FF_src_slice ?=
CHECK_SPEF_SS_src_top   ?=
CHECK_SPEF_FF_src_top   ?=
else
CHECK_NETLIST_src_slice ?= $(BUILD)/src_slice/final/src_slice.v
CHECK_NETLIST_src_top   ?= $(BUILD)/src_top/final/src_top.v
CHECK_DEF_src_slice     ?= $(BUILD)/src_slice/final/src_slice.def
CHECK_DEF_src_top       ?= $(BUILD)/src_top/final/src_top.def
CHECK_SPEF_SS_src_slice ?= $(BUILD)/src_slice/final/src_slice_ss.spef
CHECK_SPEF_FF_src_slice ?= $(BUILD)/src_slice/final/src_slice_ff.spef
CHECK_SPEF_SS_src_top   ?= $(BUILD)/src_top/final/src_top_ss.spef
CHECK_SPEF_FF_src_top   ?= $(BUILD)/src_top/final/src_top_ff.spef
endif

CHECK_SLICE_LEF   ?= $(BUILD)/src_slice/views/src_slice.lef
CHECK_SLICE_LIB   ?= $(BUILD)/src_slice/views/src_slice_tt.lib
CHECK_SLICE_SYNTH ?= $(BUILD)/src_slice/synth/src_slice.v
CHECK_DONT_USE    ?= $(DONT_USE_FILE)
CHECK_RTL         ?=

CHECK_BLOCKS   := fakeram_256x64 fakeregfile_64x64 src_slice
CHECK_MODELS   := $(CHECK_DIR)/models/cells.v
CHECK_MACROS   := rtl/models/fakeram_256x64.v rtl/models/fakeregfile_64x64.v
CHECK_NETLISTS  = $(CHECK_NETLIST_src_slice) $(CHECK_NETLIST_src_top)

# Bench runs whose activity gives idle and full-load power
# The 1 GHz grade runs the bench at its own period, as sign-off does.
CHECK_PERIOD_ARG   := $(if $(filter 1g,$(GRADE)),+period_ns=1.0)
CHECK_IDLE_RUN     ?= +test=idle +seed=4 $(CHECK_PERIOD_ARG)
CHECK_WORKLOAD_RUN ?= +test=workload +seed=1 $(CHECK_PERIOD_ARG)

CHECK_RUN   := CHECK_DIR=$(CHECK_DIR) scripts/check_run.sh
CHECK_SIM    = $(call SIM_CALL,$(CHECK_SIM_THREADS))
CHECK_PNR    = $(call PNR_THREADED,$(CHECK_THREADS))
CHECK_ASAP7  = $(FLOW_HOME)/platforms/asap7

CHECK_TARGETS := $(foreach name,$(CHECK_NAMES),$(addprefix check-$(name)-,$(CHECK_LEVELS)))

.PHONY: checks $(CHECK_TARGETS) check-models

# -----------------------------------------------------------------------------
# All checks
# -----------------------------------------------------------------------------
# Every check runs even when an earlier one fails. A check that leaves no result
# line counts as failed.
checks:
	@rm -f $(CHECK_DIR)/src_slice/*.result $(CHECK_DIR)/src_top/*.result
	-@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k $(CHECK_TARGETS)
	@echo "== checks"
	@failed=0; \
	 for level in $(CHECK_LEVELS); do for name in $(CHECK_NAMES); do \
	   result=$(CHECK_DIR)/$$level/$$name.result; \
	   if [ -s $$result ]; then cat $$result; \
	   else echo "CHECK $$name $$level FAIL no result"; fi; \
	   grep -q "^CHECK $$name $$level PASS" $$result 2>/dev/null || failed=$$((failed + 1)); \
	 done; done; \
	 echo "$$failed of $(words $(CHECK_TARGETS)) checks failed"; \
	 test $$failed -eq 0

# -----------------------------------------------------------------------------
# Cell list and SLVT share
# -----------------------------------------------------------------------------
$(addprefix check-cells-,$(CHECK_LEVELS)): check-cells-%:
	@mkdir -p $(BUILD)/$*/reports
	@$(CHECK_RUN) cells $* python3 scripts/check_cells.py cells --level $* \
	  --netlist $(CHECK_NETLIST_$*) --dont-use $(CHECK_DONT_USE) --report $(BUILD)/$*/reports/cells.txt \
	  $(addprefix --block ,$(CHECK_BLOCKS))

$(addprefix check-slvt-,$(CHECK_LEVELS)): check-slvt-%:
	@$(CHECK_RUN) slvt $* python3 scripts/check_cells.py slvt --level $* \
	  --netlist $(CHECK_NETLIST_$*) $(addprefix --block ,$(CHECK_BLOCKS))

# -----------------------------------------------------------------------------
# Cell models for the netlist simulations
# -----------------------------------------------------------------------------
check-models: $(CHECK_MODELS)

$(CHECK_MODELS): scripts/check_cell_models.py
	@mkdir -p $(@D)
	python3 scripts/check_cell_models.py -o $@ \
	  $(foreach vt,R L SL,--lef $(CHECK_ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(wildcard $(CHECK_ASAP7)/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*)

# -----------------------------------------------------------------------------
# Idle and full-load power
# -----------------------------------------------------------------------------
# One simulation of each run on the routed netlists gives the activity of both
# levels.
CHECK_ACTIVITY  = $(CHECK_DIR)/activity
CHECK_BENCH    := tb/src_ref_model.sv tb/src_top_tb.sv

# The checks name no file that another rule of the project builds, so that they
# never start synthesis or layout. The script simulates again only when an input
# is newer than the dump it left, so the second level reuses the first's.
$(addprefix check-power-,$(CHECK_LEVELS)): check-power-%: $(CHECK_MODELS)
	-@mkdir -p $(CHECK_ACTIVITY)
	-@for run in idle workload; do \
	  plusargs="$(CHECK_IDLE_RUN)"; [ $$run = workload ] && plusargs="$(CHECK_WORKLOAD_RUN)"; \
	  python3 scripts/check_power.py simulate --run $$run --plusargs "$$plusargs" --simulator "$(CHECK_SIM)" \
	    --out $(CHECK_ACTIVITY) $(CHECK_MODELS) $(CHECK_MACROS) $(CHECK_NETLISTS) $(CHECK_BENCH) \
	    > $(CHECK_ACTIVITY)/$$run.out 2>&1 || tail -n 3 $(CHECK_ACTIVITY)/$$run.out; \
	done
	@$(CHECK_RUN) power $* python3 scripts/check_power.py report --level $* --activity $(CHECK_ACTIVITY) \
	  --pnr "$(CHECK_PNR)" --activity-hook $(ACTIVITY_HOOK) --def $(CHECK_DEF_$*) --out $(CHECK_DIR)/$*/power \
	  $(if $(CHECK_SPEF_SS_$*),--spef $(CHECK_SPEF_SS_$*)) \
	  --slice-lef $(CHECK_SLICE_LEF) --slice-lib $(CHECK_SLICE_LIB)

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
$(addprefix check-floorplan-,$(CHECK_LEVELS)): check-floorplan-%:
	@mkdir -p $(CHECK_DIR)/$*
	@$(CHECK_RUN) floorplan $* bash -c 'DEF=$(CHECK_DEF_$*) LEVEL=$* openroad -no_init -no_splash -exit \
	  scripts/check_floorplan.tcl > $(CHECK_DIR)/$*/check_floorplan.txt 2>&1; \
	  python3 scripts/check_outline.py --level $* --def $(CHECK_DEF_$*) \
	  --floorplan-report $(CHECK_DIR)/$*/check_floorplan.txt --slice-netlist $(CHECK_SLICE_SYNTH) \
	  --fixed-outline \
	  --slice-lef $(CHECK_SLICE_LEF) --slice-def $(CHECK_DEF_src_slice) \
	  --lef $(CHECK_ASAP7)/lef/fakeram_256x64.lef --lef $(CHECK_ASAP7)/lef/fakeregfile_64x64.lef \
	  $(foreach vt,R L SL,--lef $(CHECK_ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)'

# -----------------------------------------------------------------------------
# Flat timing
# -----------------------------------------------------------------------------
# At the top, each slice instance takes the slice's routed netlist and SPEF.
check-timing-src_slice: CHECK_TIMING_NETLIST = $(CHECK_NETLIST_src_slice)
check-timing-src_slice: CHECK_TIMING_SS      = $(CHECK_SPEF_SS_src_slice)
check-timing-src_slice: CHECK_TIMING_FF      = $(CHECK_SPEF_FF_src_slice)
check-timing-src_top:   CHECK_TIMING_NETLIST = $(CHECK_NETLIST_src_top) $(CHECK_NETLIST_src_slice)
check-timing-src_top:   CHECK_TIMING_SS      = $(if $(CHECK_SPEF_SS_src_top),$(CHECK_SPEF_SS_src_top) $(CHECK_SPEF_SS_src_slice))
check-timing-src_top:   CHECK_TIMING_FF      = $(if $(CHECK_SPEF_FF_src_top),$(CHECK_SPEF_FF_src_top) $(CHECK_SPEF_FF_src_slice))

$(addprefix check-timing-,$(CHECK_LEVELS)): check-timing-%:
	@$(CHECK_RUN) timing $* env LEVEL=$* NETLIST="$(CHECK_TIMING_NETLIST)" \
	  SPEF_SS="$(CHECK_TIMING_SS)" SPEF_FF="$(CHECK_TIMING_FF)" PNR="$(CHECK_PNR)" \
	  OUT=$(CHECK_DIR)/$*/timing scripts/check_timing.sh

# -----------------------------------------------------------------------------
# Scan shift and four-state simulations
# -----------------------------------------------------------------------------
$(addprefix check-scan-,$(CHECK_LEVELS)): check-scan-%: $(CHECK_MODELS)
	@$(CHECK_RUN) scan $* python3 scripts/check_scan.py --level $* --netlist $(CHECK_NETLIST_$*) \
	  --slice-netlist $(CHECK_NETLIST_src_slice) --models $(CHECK_MODELS) $(CHECK_MACROS) \
	  --simulator "$(CHECK_SIM)" --out $(CHECK_DIR)/$*/scan

# The grade's design file gives the RTL and its defines, which must be those
# that synthesis read.
CHECK_DESIGN ?= designs/src_top$(GRADE_SUFFIX).json

$(addprefix check-fourstate-,$(CHECK_LEVELS)): check-fourstate-%: $(CHECK_MODELS)
	@$(CHECK_RUN) fourstate $* python3 scripts/check_fourstate.py --level $* --design $(CHECK_DESIGN) \
	  --grade-defines $(DEFINES) \
	  --netlists $(CHECK_NETLIST_src_slice) $(CHECK_NETLIST_src_top) --cell-models $(CHECK_MODELS) \
	  --simulator "$(CHECK_SIM)" --out $(CHECK_DIR)/$*/fourstate $(if $(CHECK_RTL),--rtl $(CHECK_RTL))

# -----------------------------------------------------------------------------
# Bad inputs
# -----------------------------------------------------------------------------
# Each check once more on each bad input of tests/cases, where it must fail.
.PHONY: check-cases

check-cases:
	BUILD=$(BUILD) tests/cases/run_cases.sh

# -----------------------------------------------------------------------------
# Clock insertion delay and skew across the hierarchy
# -----------------------------------------------------------------------------
# Flat, each slice instance on the slice's routed netlist and SPEF, one session
# a corner. TT reads the SS parasitics, since the platform has one set of
# extraction rules. A slice's mean register may lie as far from the top's as
# the top's tree may skew (25 ps). The port budgets count from the top's
# registers alone in the top's own sessions and from all registers flat, so
# the mean over all registers may move by no more than the top's hold margin.
CLOCKS_DIR      ?= $(CHECK_DIR)/src_top/clocks
CLOCKS_CORNERS  ?= SS TT FF
CLOCKS_LIMIT    ?= 25
CLOCKS_SHIFT    ?= 10
CLOCKS_SDC      ?= constraints/src_top$(GRADE_SUFFIX).func.sdc
CLOCKS_NETLIST  ?= $(CHECK_NETLIST_src_top) $(CHECK_NETLIST_src_slice)
CLOCKS_SPEF_SS  ?= $(if $(CHECK_SPEF_SS_src_top),$(CHECK_SPEF_SS_src_top) $(CHECK_SPEF_SS_src_slice))
CLOCKS_SPEF_TT  ?= $(CLOCKS_SPEF_SS)
CLOCKS_SPEF_FF  ?= $(if $(CHECK_SPEF_FF_src_top),$(CHECK_SPEF_FF_src_top) $(CHECK_SPEF_FF_src_slice))
CLOCKS_VIEWS    ?= $(BUILD)/src_slice/views/src_slice_

.PHONY: report-clocks

report-clocks:
	@mkdir -p $(CLOCKS_DIR)
	@rm -f $(CLOCKS_DIR)/verdicts.txt
	@for corner in $(CLOCKS_CORNERS); do \
	  case $$corner in SS) spef="$(CLOCKS_SPEF_SS)";; TT) spef="$(CLOCKS_SPEF_TT)";; *) spef="$(CLOCKS_SPEF_FF)";; esac; \
	  view=$(if $(CLOCKS_VIEWS),$(CLOCKS_VIEWS)$$(echo $$corner | tr A-Z a-z).lib); \
	  LEVEL=src_top CORNER=$$corner NETLIST="$(CLOCKS_NETLIST)" SPEF="$$spef" SDC=$(CLOCKS_SDC) VIEW=$$view \
	    LIMIT=$(CLOCKS_LIMIT) SHIFT_LIMIT=$(CLOCKS_SHIFT) OUT=$(CLOCKS_DIR)/$$corner.txt \
	    $(CHECK_PNR) scripts/report_clocks.tcl > $(CLOCKS_DIR)/$$corner.log 2>&1; \
	  status=$$?; \
	  line=$$(grep -E "^CLOCKS src_top $$corner (PASS|FAIL) " $(CLOCKS_DIR)/$$corner.log); \
	  [ $$status -eq 0 ] || line="CLOCKS src_top $$corner FAIL exit $$status, see $(CLOCKS_DIR)/$$corner.log"; \
	  echo "$${line:-CLOCKS src_top $$corner FAIL no result, see $(CLOCKS_DIR)/$$corner.log}" \
	    | tee -a $(CLOCKS_DIR)/verdicts.txt; \
	done
	@test $$(grep -c ' PASS ' $(CLOCKS_DIR)/verdicts.txt) -eq $(words $(CLOCKS_CORNERS))
