# =============================================================================
# handoff.mk
# Hand-off views of both levels and their checks
# =============================================================================

BUILD ?= build

HANDOFF_DIR     := $(BUILD)/handoff
HANDOFF_LEVELS  := src_slice src_top
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := ss tt ff
HANDOFF_THREADS ?= 2
HANDOFF_PNR      = $(call PNR_THREADED,$(HANDOFF_THREADS))
HANDOFF_ASAP7    = $(FLOW_HOME)/platforms/asap7
HANDOFF_CHECKS  := lef liberty cells_view

# The routed layouts are named by absolute path, so that no rule of the
# Makefile starts synthesis or layout from here. A missing layout stops the
# target with make's "No rule" message.
HANDOFF_FROM = $(abspath $(BUILD))

.PHONY: handoff check-views check-views-cases

# -----------------------------------------------------------------------------
# Files per level
# -----------------------------------------------------------------------------
handoff_views = $(addprefix $(HANDOFF_DIR)/$(1)/$(1), \
  .lef .v _pg.v .def .gds \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),_$(mode)_$(corner).lib)) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),_clocks_$(mode)_$(corner).txt)) \
  _cells.txt _scan.txt _scan_summary.txt)

handoff: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level)/manifest.txt)

# One session of the router on the routed database of a level. At the top, the
# slice's views of the mode stand where the flow expects its abstract.
handoff_session = LEVEL=$(1) PNR_DIR=$(BUILD)/$(1)/pnr FINAL_DIR=$(HANDOFF_FROM)/$(1)/final \
  HANDOFF_DIR=$(HANDOFF_DIR)/$(1) ABSTRACT_DIR=$(HANDOFF_DIR)/src_top/slice_$(2) THREADS=$(HANDOFF_THREADS)

# -----------------------------------------------------------------------------
# Rules of one level
# -----------------------------------------------------------------------------
define handoff_level
$(1)_FINAL := $(HANDOFF_FROM)/$(1)/final
$(1)_OUT   := $(HANDOFF_DIR)/$(1)
$(1)_SLICE  = $(if $(filter src_top,$(1)),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/src_top/slice_$(mode)/.linked))

$$($(1)_OUT)/$(1).lef: flow/handoff/abstract.tcl flow/edge_shapes.tcl flow/trim_abstract.py $$($(1)_FINAL)/$(1).odb $$($(1)_SLICE)
	@mkdir -p $$(@D)/logs
	$$(call handoff_session,$(1),func) $$(HANDOFF_PNR) $$< 2>&1 | tee $$(@D)/logs/abstract.log

$$($(1)_OUT)/$(1).v $$($(1)_OUT)/$(1)_pg.v &: flow/handoff/netlist.tcl $$($(1)_FINAL)/$(1).odb $$($(1)_SLICE)
	@mkdir -p $$(@D)/logs
	$$(call handoff_session,$(1),func) $$(HANDOFF_PNR) $$< 2>&1 | tee $$(@D)/logs/netlist.log

$$($(1)_OUT)/$(1)_scan.txt $$($(1)_OUT)/$(1)_scan_summary.txt &: flow/handoff/scan.tcl flow/$(1)/scan.tcl \
    $$($(1)_FINAL)/$(1).odb $$($(1)_SLICE) $(if $(filter src_top,$(1)),$(HANDOFF_DIR)/src_slice/src_slice_scan_summary.txt)
	@mkdir -p $$(@D)/logs
	$$(call handoff_session,$(1),func) $(if $(filter src_top,$(1)),SLICE_SCAN=$(HANDOFF_DIR)/src_slice/src_slice_scan_summary.txt) \
	  $$(HANDOFF_PNR) $$< 2>&1 | tee $$(@D)/logs/scan.log

$$($(1)_OUT)/$(1).def: $$($(1)_FINAL)/$(1).def
	@mkdir -p $$(@D)
	cp $$< $$@

$$($(1)_OUT)/$(1).gds: $$($(1)_FINAL)/$(1).gds
	@mkdir -p $$(@D)
	cp $$< $$@

# The platform has one set of extraction rules, so the three corners carry
# the same parasitics, and TT takes the file written for SS.
$$($(1)_OUT)/$(1)_ss.spef $$($(1)_OUT)/$(1)_tt.spef: $$($(1)_FINAL)/$(1)_ss.spef
	@mkdir -p $$(@D)
	cp $$< $$@

$$($(1)_OUT)/$(1)_ff.spef: $$($(1)_FINAL)/$(1)_ff.spef
	@mkdir -p $$(@D)
	cp $$< $$@

# The routed netlist goes through the project's cell check. A FAIL verdict
# still writes the report, and check-views gives the verdict.
$$($(1)_OUT)/$(1)_cells.txt: scripts/check_views_cells.py scripts/check_cells.py $$($(1)_OUT)/$(1).v \
    $$($(1)_OUT)/$(1)_pg.v $$(DONT_USE_FILE)
	@mkdir -p $$(@D)/logs
	python3 $$< --level $(1) --netlist $$($(1)_OUT)/$(1).v --pg-netlist $$($(1)_OUT)/$(1)_pg.v \
	  --dont-use $$(DONT_USE_FILE) --cell-list $$(CELL_LIST_DIR)/report.txt \
	  $$(foreach vt,R L SL,--lef $$(HANDOFF_ASAP7)/lef/asap7sc7p5t_28_$$(vt)_1x_220121a.lef) \
	  --lef $$(HANDOFF_ASAP7)/lef/fakeram_256x64.lef --lef $$(HANDOFF_ASAP7)/lef/fakeregfile_64x64.lef \
	  --lef $(HANDOFF_DIR)/src_slice/src_slice.lef \
	  --block fakeram_256x64 --block fakeregfile_64x64 --block src_slice \
	  --report $$@ > $$(@D)/logs/cells.log 2>&1; test $$$$? -le 1 || { cat $$(@D)/logs/cells.log; exit 1; }

$$($(1)_OUT)/manifest.txt: $$(call handoff_views,$(1))
	cd $$(@D) && sha256sum $$(notdir $$^) > manifest.txt
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# The cell report reads the slice's hand-off LEF for the block area.
$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level)/$(level)_cells.txt): $(HANDOFF_DIR)/src_slice/src_slice.lef

# -----------------------------------------------------------------------------
# Constraints and timing views per mode
# -----------------------------------------------------------------------------
# The views are written from an SDC without set_driving_cell, or every arc
# would count the clock port's driver, and each corner in a session of its
# own, since a session with several corners gives the fast view slow delays.
#
# The checks of the data inputs also read a model written with the resets
# below held at 1. In func mode the slice's reset comes from the top's register
# behind the synchroniser, which flat timing takes as held, while the model
# writer sees a free port. Holding it by case analysis also drops conditional
# arcs that flat timing keeps, so each check takes the larger of the two
# tables (envelope). In shift mode the synchroniser bypass hands rst_n to the
# core reset registers, and the top's model writer then times gates that two
# data paths reach through them as switching together, which flat timing never
# does. The top's shift checks take the held tables alone (held). The slice's
# shift view keeps its reset free, as flat timing does.
HANDOFF_HELD_src_slice_func := rst_n
HANDOFF_RULE_src_slice_func := envelope
HANDOFF_HELD_src_top_shift  := rst_n
HANDOFF_RULE_src_top_shift  := held

# The bad cases write views as the flow does
export HANDOFF_HELD_src_slice_func HANDOFF_RULE_src_slice_func HANDOFF_HELD_src_top_shift HANDOFF_RULE_src_top_shift

define handoff_mode
$$(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc: flow/handoff/constraints.tcl constraints/$(1)$(GRADE_SUFFIX).$(2).sdc \
    $$($(1)_FINAL)/$(1).odb $$($(1)_SLICE)
	@mkdir -p $$(@D)/logs
	$$(call handoff_session,$(1),$(2)) MODE=$(2) $$(HANDOFF_PNR) $$< 2>&1 | tee $$(@D)/logs/sdc_$(2).log

$$(HANDOFF_DIR)/$(1)/work/$(1)_$(2).sdc: constraints/$(1)$(GRADE_SUFFIX).$(2).sdc
	@mkdir -p $$(@D)
	grep -v '^[[:space:]]*set_driving_cell' $$< > $$@

$$(HANDOFF_DIR)/$(1)/$(1)_$(2)_%.lib $$(HANDOFF_DIR)/$(1)/$(1)_clocks_$(2)_%.txt: flow/handoff/timing.tcl flow/handoff/held_checks.py \
    $$(HANDOFF_DIR)/$(1)/work/$(1)_$(2).sdc $$($(1)_FINAL)/$(1).odb \
    $$($(1)_FINAL)/$(1)_ss.spef $$($(1)_FINAL)/$(1)_ff.spef $$($(1)_SLICE)
	@mkdir -p $$(@D)/logs
	$$(call handoff_session,$(1),$(2)) MODE=$(2) CORNER=$$(shell echo $$* | tr a-z A-Z) \
	  VIEW_SDC=$$(HANDOFF_DIR)/$(1)/work/$(1)_$(2).sdc VIEW_LIB=$$@ \
	  HELD_RESETS="$$(HANDOFF_HELD_$(1)_$(2))" HELD_RULE=$$(HANDOFF_RULE_$(1)_$(2)) \
	  $$(HANDOFF_PNR) $$< 2>&1 | tee $$(@D)/logs/lib_$(2)_$$*.log
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode,$(level),$(mode)))))

# The top reads the slice's views of its mode under the names of the flow.
$(HANDOFF_DIR)/src_top/slice_%/.linked: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/src_slice/src_slice_%_$(corner).lib) \
    $(HANDOFF_DIR)/src_slice/src_slice.lef
	@mkdir -p $(@D)
	ln -sfn ../../src_slice/src_slice.lef $(@D)/src_slice.lef
	$(foreach corner,$(HANDOFF_CORNERS),ln -sfn ../../src_slice/src_slice_$*_$(corner).lib $(@D)/src_slice_$(corner).lib;)
	touch $@

# -----------------------------------------------------------------------------
# Checks on the views
# -----------------------------------------------------------------------------
# Every check runs even when an earlier one fails. A check that leaves no
# result line counts as failed.
HANDOFF_CHECK_DIR     := $(HANDOFF_DIR)/checks
HANDOFF_CHECK_TARGETS := $(foreach name,$(HANDOFF_CHECKS),$(addprefix check-views-$(name)-,$(HANDOFF_LEVELS)))
HANDOFF_CHECK_RUN     := CHECK_DIR=$(HANDOFF_CHECK_DIR) scripts/check_run.sh

.PHONY: $(HANDOFF_CHECK_TARGETS)

check-views: handoff
	@rm -f $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_CHECK_DIR)/$(level)/*.result)
	-@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k $(HANDOFF_CHECK_TARGETS)
	@echo "== check-views"
	@failed=0; \
	 for level in $(HANDOFF_LEVELS); do for name in $(HANDOFF_CHECKS); do \
	   result=$(HANDOFF_CHECK_DIR)/$$level/$$name.result; \
	   if [ -s $$result ]; then cat $$result; \
	   else echo "CHECK $$name $$level FAIL no result"; fi; \
	   grep -q "^CHECK $$name $$level PASS" $$result 2>/dev/null || failed=$$((failed + 1)); \
	 done; done; \
	 echo "$$failed of $(words $(HANDOFF_CHECK_TARGETS)) view checks failed"; \
	 test $$failed -eq 0

# The views under check, which a bad case replaces with its own copies
HANDOFF_VIEWS ?= $(HANDOFF_DIR)

# Abstract LEF against the routed DEF and GDS. The top's DEF places the slices
# by the slice's abstract.
HANDOFF_CELL_LEFS = $(HANDOFF_ASAP7)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(HANDOFF_ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(HANDOFF_ASAP7)/lef/fakeram_256x64.lef $(HANDOFF_ASAP7)/lef/fakeregfile_64x64.lef

$(addprefix check-views-lef-,$(HANDOFF_LEVELS)): check-views-lef-%:
	@$(HANDOFF_CHECK_RUN) lef $* python3 scripts/check_views_lef.py --level $* \
	  --lef $(HANDOFF_VIEWS)/$*/$*.lef --def $(HANDOFF_VIEWS)/$*/$*.def --gds $(HANDOFF_VIEWS)/$*/$*.gds \
	  --tech $(HANDOFF_ASAP7)/KLayout/asap7.lyt $(addprefix --cell-lef ,$(HANDOFF_CELL_LEFS)) \
	  $(if $(filter src_top,$*),--cell-lef $(HANDOFF_VIEWS)/src_slice/src_slice.lef --gds-block src_slice:4) \
	  --top-layer M7 --report $(HANDOFF_CHECK_DIR)/$*/lef.txt

# Timing views against flat timing on the routed levels. HANDOFF_VIEW_SDC may
# name constraints that only the view's session reads, to try an integrator's
# derates on the view's cell.
HANDOFF_VIEW_SDC ?=

$(addprefix check-views-liberty-,$(HANDOFF_LEVELS)): check-views-liberty-%:
	@$(HANDOFF_CHECK_RUN) liberty $* python3 scripts/check_views_timing.py --level $* \
	  --views $(HANDOFF_VIEWS) --pnr "$(HANDOFF_PNR)" --out $(HANDOFF_CHECK_DIR)/$*/liberty \
	  $(if $(HANDOFF_VIEW_SDC),--view-sdc $(HANDOFF_VIEW_SDC))

# Verdict of the cell report
$(addprefix check-views-cells_view-,$(HANDOFF_LEVELS)): check-views-cells_view-%:
	@$(HANDOFF_CHECK_RUN) cells_view $* python3 scripts/check_views_cells.py --level $* \
	  --netlist $(HANDOFF_VIEWS)/$*/$*.v --pg-netlist $(HANDOFF_VIEWS)/$*/$*_pg.v \
	  --dont-use $(DONT_USE_FILE) --cell-list $(CELL_LIST_DIR)/report.txt \
	  $(foreach vt,R L SL,--lef $(HANDOFF_ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  --lef $(HANDOFF_ASAP7)/lef/fakeram_256x64.lef --lef $(HANDOFF_ASAP7)/lef/fakeregfile_64x64.lef \
	  --lef $(HANDOFF_VIEWS)/src_slice/src_slice.lef \
	  --block fakeram_256x64 --block fakeregfile_64x64 --block src_slice \
	  --report $(HANDOFF_CHECK_DIR)/$*/cells.txt

# -----------------------------------------------------------------------------
# Bad cases
# -----------------------------------------------------------------------------
# Each case in tests/cases/handoff/ makes a bad copy of a view and names the
# check that must fail on it. A case passes when that check gives FAIL, and
# fails when the check passes or cannot run. A case whose header gives a miss
# with its reason is a listed miss: it is run and shown, and does not fail the
# target while the check still passes on it. A case whose header names a view
# SDC writes that file into its copy, and the timing check's view session
# reads it.
HANDOFF_CASES ?= $(sort $(wildcard tests/cases/handoff/*.sh))

check-views-cases: handoff
	@rm -rf $(HANDOFF_DIR)/cases
	@passed=0; failed=0; missed=0; \
	 for case in $(HANDOFF_CASES); do \
	   name=$$(basename $$case .sh); views=$(HANDOFF_DIR)/cases/$$name; \
	   check=$$(sed -n 's/^# check: *//p' $$case); level=$$(sed -n 's/^# level: *//p' $$case); \
	   miss=$$(sed -n 's/^# miss: *//p' $$case | tr '\n' ' '); \
	   view_sdc=$$(sed -n 's/^# view sdc: *//p' $$case); \
	   mkdir -p $$views; cp -as $(abspath $(HANDOFF_DIR))/src_slice $(abspath $(HANDOFF_DIR))/src_top $$views/; \
	   if ! HANDOFF_PNR="$(HANDOFF_PNR)" HANDOFF_BUILD=$(HANDOFF_FROM) THREADS=$(HANDOFF_THREADS) \
	       bash $$case $$views > $$views/case.log 2>&1; then \
	     echo "FAIL $$name: the bad input could not be made"; failed=$$((failed + 1)); continue; fi; \
	   $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-views-$$check-$$level \
	     HANDOFF_VIEWS=$$views HANDOFF_CHECK_DIR=$$views/checks \
	     $${view_sdc:+HANDOFF_VIEW_SDC=$$views/$$view_sdc} >> $$views/case.log 2>&1; \
	   result=$$(cat $$views/checks/$$level/$$check.result 2>/dev/null); \
	   if [[ $$result == "CHECK $$check $$level FAIL"* && $$result != *"could not run"* ]]; then \
	     echo "PASS $$name: $$result$${miss:+ (listed as a miss, now caught: take the listing out)}"; \
	     passed=$$((passed + 1)); \
	   elif [ -n "$$miss" ] && [[ $$result == "CHECK $$check $$level PASS"* ]]; then \
	     echo "MISS $$name: $$miss"; missed=$$((missed + 1)); \
	   else echo "FAIL $$name: $${result:-no result}"; failed=$$((failed + 1)); fi; \
	 done; \
	 echo "$$missed listed misses"; \
	 echo "$$passed passed, $$failed failed"; \
	 test $$failed -eq 0 -a $$passed -gt 0
