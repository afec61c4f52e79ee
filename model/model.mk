# =============================================================================
# model.mk
# Murphi model checks and the queue cycle model
# =============================================================================

MODEL_DIR     := model
MODEL_BUILD   ?= build/models
MODEL_THREADS ?= 4
RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CXX     ?= g++

MODEL_NAMES   := lane lane_urgent messages messages_banks

# Second configurations: source model, then the constants that change.
VARIANT_lane_urgent    := lane     REFRESH_INPUTS:2 VALUES:2 DRAIN_CYCLES:6
VARIANT_messages_banks := messages SLICES:1 BANKS:2 DRAIN_CYCLES:15

# Each fault target turns one design option off and must end in its own check
# failing: option, expected message.
FAULT_r4      := lane     DRAIN_PINNED      coalescing op found no place for its row
FAULT_r7      := lane     FORWARD_BY_BANK   value differs from the reference
FAULT_r1      := messages WAKE_AHEAD        wake was low in the cycle before
FAULT_result  := messages RESERVE_RESULT    result places match results held
FAULT_direct  := lane     DIRECT_HELD_CHECK stored value equals the reference
FAULT_pin     := lane     ISSUE_PINS_PLACE  value differs from the reference
MODEL_FAULTS  := r4 r7 r1 result direct pin

.PHONY: model model-faults queue-model $(addprefix model-,$(MODEL_NAMES)) \
        $(addprefix model-fault-,$(MODEL_FAULTS))

# -----------------------------------------------------------------------------
# Main models
# -----------------------------------------------------------------------------
model: $(addprefix model-,$(MODEL_NAMES))

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --pack-state off --output $@ $<

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) --threads $(MODEL_THREADS) --pack-state off --output $@ $<

# Copy model $(1)'s source with the constants of VARIANT_$(1) changed, and
# fail when one of them was not found.
define model_variant
mkdir -p $(MODEL_BUILD)
sed $(foreach pair,$(wordlist 2,9,$(VARIANT_$(1))),-e 's/^\( *$(word 1,$(subst :, ,$(pair))) *\): *[0-9]*;/\1: $(word 2,$(subst :, ,$(pair)));/') \
    $(MODEL_DIR)/$(word 1,$(VARIANT_$(1))).m > $(MODEL_BUILD)/$(1).m
$(foreach pair,$(wordlist 2,9,$(VARIANT_$(1))),grep -q '^ *$(word 1,$(subst :, ,$(pair))) *: $(word 2,$(subst :, ,$(pair)));' $(MODEL_BUILD)/$(1).m &&) true
endef

$(MODEL_BUILD)/lane_urgent.m: $(MODEL_DIR)/lane.m
	$(call model_variant,lane_urgent)

$(MODEL_BUILD)/messages_banks.m: $(MODEL_DIR)/messages.m
	$(call model_variant,messages_banks)

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

$(addprefix model-,$(MODEL_NAMES)): model-%: $(MODEL_BUILD)/%.bin
	./$< > $(MODEL_BUILD)/$*.log 2>&1 || { tail -n 40 $(MODEL_BUILD)/$*.log; exit 1; }
	@grep -E 'states, |No error found' $(MODEL_BUILD)/$*.log

# -----------------------------------------------------------------------------
# Fault variants
# -----------------------------------------------------------------------------
# Build and run the variant of fault $(1); the recipe line fails when the
# checker finds an error, as it should. The variants run on one thread, because
# with several the search order varies and the pin fault can end at the
# coalescing check before the data check that it names.
FAULT_THREADS ?= 1

define model_fault_run
mkdir -p $(MODEL_BUILD)
sed 's/^\( *$(word 2,$(FAULT_$(1))) *\): *true;/\1: false;/' \
    $(MODEL_DIR)/$(word 1,$(FAULT_$(1))).m > $(MODEL_BUILD)/fault_$(1).m
grep -q '^ *$(word 2,$(FAULT_$(1))) *: false;' $(MODEL_BUILD)/fault_$(1).m
$(RUMUR) --threads $(FAULT_THREADS) --pack-state off \
    --output $(MODEL_BUILD)/fault_$(1).c $(MODEL_BUILD)/fault_$(1).m
$(MODEL_CC) -O2 -mcx16 -o $(MODEL_BUILD)/fault_$(1).bin $(MODEL_BUILD)/fault_$(1).c -lpthread
./$(MODEL_BUILD)/fault_$(1).bin > $(MODEL_BUILD)/fault_$(1).log 2>&1
endef

# model-fault-NAME fails when its fault is caught.
$(addprefix model-fault-,$(MODEL_FAULTS)): model-fault-%:
	$(call model_fault_run,$*)

# model-faults passes only when every variant fails on its expected check.
model-faults:
	@rm -f $(addprefix $(MODEL_BUILD)/fault_,$(addsuffix .log,$(MODEL_FAULTS)))
	@status=0; \
	$(foreach fault,$(MODEL_FAULTS),\
	  ( $(subst $(model_newline), && ,$(call model_fault_run,$(fault))) ) > /dev/null 2>&1; \
	  if grep -q '$(wordlist 3,20,$(FAULT_$(fault)))' $(MODEL_BUILD)/fault_$(fault).log 2> /dev/null; then \
	    echo "fault $(fault): caught, $$(grep -m1 -E 'states, ' $(MODEL_BUILD)/fault_$(fault).log | sed 's/^[[:space:]]*//')"; \
	  else \
	    echo "fault $(fault): not caught or not run, see $(MODEL_BUILD)/fault_$(fault).log"; status=1; \
	  fi;) \
	exit $$status

define model_newline


endef

# -----------------------------------------------------------------------------
# Queue cycle model
# -----------------------------------------------------------------------------
QUEUE_CYCLES ?= 1000000
QUEUE_SEEDS  ?= 1 2 3 4 5 6 7 8 9 10 11 12
QUEUE_TRIALS ?= 1 2 3 4 5 6 7 8
QUEUE_LONG   ?= 10000000

$(MODEL_BUILD)/queue_sim: $(MODEL_DIR)/queue_sim.cpp
	@mkdir -p $(MODEL_BUILD)
	$(MODEL_CXX) -O2 -std=c++17 -Wall -Wextra -o $@ $<

# Planned sizes first, then the review's result queues of 4, then size trials.
queue-model: $(MODEL_BUILD)/queue_sim
	$< --workload single --cycles 10000 --summary
	$< --workload uniform --cycles $(QUEUE_CYCLES)
	for seed in $(QUEUE_SEEDS); do $< --cycles $(QUEUE_CYCLES) --seed $$seed --summary; done
	$< --cycles $(QUEUE_LONG) --summary
	$< --cycles $(QUEUE_LONG) --credits 8 --merge-depth 12 --summary
	$< --workload hot --cycles $(QUEUE_CYCLES) --summary
	$< --workload hot --cycles $(QUEUE_CYCLES) --place-per-update --summary
	$< --workload bank --cycles $(QUEUE_CYCLES) --summary
	$< --cycles $(QUEUE_CYCLES) --lanes 1 --summary
	$< --cycles $(QUEUE_CYCLES) --lanes 3 --summary
	for seed in $(QUEUE_TRIALS); do $< --cycles $(QUEUE_CYCLES) --seed $$seed --result-depth 4 --summary; done
	for seed in $(QUEUE_TRIALS); do $< --cycles $(QUEUE_CYCLES) --seed $$seed --move-by-rank --summary; done
	for seed in $(QUEUE_TRIALS); do \
	  $< --cycles $(QUEUE_CYCLES) --seed $$seed --merge-depth 12 --summary; \
	  $< --cycles $(QUEUE_CYCLES) --seed $$seed --credits 8 --merge-depth 12 --summary; \
	  $< --cycles $(QUEUE_CYCLES) --seed $$seed --merge-depth 12 --wb-depth 3 --summary; \
	  $< --cycles $(QUEUE_CYCLES) --seed $$seed --credits 10 --summary; \
	  $< --cycles $(QUEUE_CYCLES) --seed $$seed --credits 8 --wb-depth 3 --summary; \
	  $< --cycles $(QUEUE_CYCLES) --seed $$seed --result-depth 12 --summary; \
	done
