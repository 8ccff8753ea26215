# Murphi model checks

model_saved_goal := $(.DEFAULT_GOAL)

MODEL_SOURCE := model
MODEL_BUILD := build/model
MODEL_THREADS ?= 4
MODEL_SET_BYTES ?= 2000000000
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_PYTHON ?= python3
MODEL_VARIANT_BUDGET ?= 2

# Failing variants, the error that each must report and the budget of a
# variant that needs more requests than MODEL_VARIANT_BUDGET
MODEL_VARIANTS := messages_victim_passes messages_slice_waits \
                  pipeline_copy_write_edge pipeline_no_lru_discard \
                  pipeline_guess_ignores_flight

messages_victim_passes_BASE := llc_messages
messages_victim_passes_FROM := VICTIM_WAIT: true;
messages_victim_passes_TO := VICTIM_WAIT: false;
messages_victim_passes_ERROR := fetch after a read miss returned a stale value

messages_slice_waits_BASE := llc_messages
messages_slice_waits_FROM := SLICE_WAITS_FOR_RESPONSE: false;
messages_slice_waits_TO := SLICE_WAITS_FOR_RESPONSE: true;
messages_slice_waits_ERROR := deadlock

pipeline_copy_write_edge_BASE := llc_pipeline
pipeline_copy_write_edge_FROM := COPY_LIFETIME: true;
pipeline_copy_write_edge_TO := COPY_LIFETIME: false;
pipeline_copy_write_edge_ERROR := row write at A1 lost an earlier row write

pipeline_no_lru_discard_BASE := llc_pipeline
pipeline_no_lru_discard_FROM := LRU_DISCARD: true;
pipeline_no_lru_discard_TO := LRU_DISCARD: false;
pipeline_no_lru_discard_ERROR := invariant "macros hold every row write" failed

pipeline_guess_ignores_flight_BASE := llc_pipeline
pipeline_guess_ignores_flight_FROM := GUESS_IN_FLIGHT: true;
pipeline_guess_ignores_flight_TO := GUESS_IN_FLIGHT: false;
pipeline_guess_ignores_flight_BUDGET := 3
pipeline_guess_ignores_flight_ERROR := request of a row issued before its victim was accepted

# Check a failing variant on one thread, so that its trace is the shortest
model_threads = $(if $(filter $(MODEL_VARIANTS),$(1)),1,$(MODEL_THREADS))
model_budget = $(or $($(1)_BUDGET),$(MODEL_VARIANT_BUDGET))

# The message model has no cycles, so a state without a rule is a deadlock.
# The pipeline model always has a clock rule and checks progress itself.
model_deadlock = $(if $(filter llc_messages messages_%,$(1)),stuck,off)

.PHONY: model
model: $(MODEL_BUILD)/llc_messages.pass $(MODEL_BUILD)/llc_pipeline.pass \
       $(addprefix $(MODEL_BUILD)/,$(addsuffix .fail,$(MODEL_VARIANTS)))
	@echo "model: summary"
	@for name in llc_messages llc_pipeline $(MODEL_VARIANTS); do \
	  printf '  %-30s %s\n' $$name "$$(grep -h 'rules fired in' $(MODEL_BUILD)/$$name.log | sed 's/^[[:space:]]*//')"; \
	done
	@echo "model: both models pass and every failing variant fails as expected"

$(MODEL_BUILD):
	mkdir -p $@

# Copy a model, or derive a variant by changing one constant. A variant
# sends fewer requests, so that its trace holds only the ones it needs.
$(MODEL_BUILD)/llc_%.m: $(MODEL_SOURCE)/llc_%.m | $(MODEL_BUILD)
	cp $< $@

define model_variant
$(MODEL_BUILD)/$(1).m: $(MODEL_SOURCE)/$($(1)_BASE).m | $(MODEL_BUILD)
	@echo "model: deriving $(1) ($($(1)_TO))"
	grep -qx '  $($(1)_FROM)' $$<
	sed -e 's/^  $($(1)_FROM)/  $($(1)_TO)/' \
	  -e 's/^  REQUEST_BUDGET: .*;/  REQUEST_BUDGET: $(call model_budget,$(1));/' $$< > $$@
	grep -qx '  $($(1)_TO)' $$@
	grep -qx '  REQUEST_BUDGET: $(call model_budget,$(1));' $$@
endef
$(foreach variant,$(MODEL_VARIANTS),$(eval $(call model_variant,$(variant))))

# Generate and compile a verifier
$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) --quiet --threads $(call model_threads,$*) --set-capacity $(MODEL_SET_BYTES) \
	  --deadlock-detection $(call model_deadlock,$*) --counterexample-trace full \
	  --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# Run a model that must pass
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	@echo "model: checking $* with $(MODEL_THREADS) threads"
	@rm -f $@
	@if ! $< > $(MODEL_BUILD)/$*.log 2>&1; then \
	  grep -A3 'error trace for' $(MODEL_BUILD)/$*.log; \
	  tail -5 $(MODEL_BUILD)/$*.log; \
	  echo "model: $* FAILED, see $(MODEL_BUILD)/$*.log"; exit 1; \
	fi
	@grep -q 'No error found' $(MODEL_BUILD)/$*.log || \
	  { echo "model: $* gave no verdict, see $(MODEL_BUILD)/$*.log"; exit 1; }
	@grep 'cover ' $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*/  /'
	@grep 'rules fired in' $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*/  /'
	@touch $@

# Run a variant that must fail with its error, and print the counterexample
$(MODEL_BUILD)/%.fail: $(MODEL_BUILD)/%.verifier
	@echo "model: checking failing variant $*"
	@rm -f $@
	@if $< > $(MODEL_BUILD)/$*.log 2>&1; then \
	  echo "model: variant $* PASSED but must fail"; exit 1; \
	fi
	@grep -qF '$($*_ERROR)' $(MODEL_BUILD)/$*.log || \
	  { tail -20 $(MODEL_BUILD)/$*.log; \
	    echo "model: variant $* failed without '$($*_ERROR)'"; exit 1; }
	@case $* in \
	  pipeline_*) $(MODEL_PYTHON) $(MODEL_SOURCE)/trace_table.py $(MODEL_BUILD)/$*.log \
	    > $(MODEL_BUILD)/$*.trace ;; \
	  *) grep -E '^(Startstate|Rule) .*fired' $(MODEL_BUILD)/$*.log \
	    > $(MODEL_BUILD)/$*.trace ;; \
	esac
	@sed 's/^/  /' $(MODEL_BUILD)/$*.trace
	@echo '  fails as expected: $($*_ERROR)'
	@touch $@

.SECONDARY: $(MODEL_BUILD)/llc_messages.m $(MODEL_BUILD)/llc_pipeline.m
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

# Leave the including makefile's default goal alone
.DEFAULT_GOAL := $(model_saved_goal)
