# murphi models of the duplicate filter and the peer pipeline, run outside CI
# rumur is Debian's package: apt-get update && apt-get install rumur

MODEL_DIR := $(BUILD)/model
MODEL_NAMES := window pipeline
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_THREADS ?= 2
MODEL_TIME_LIMIT ?= 300

# deadlock means a state with no rule enabled; each model has an explicit
# rule for its finished state, so the stuttering check would flag that state
MODEL_RUMUR_FLAGS := --deadlock-detection stuck --threads $(MODEL_THREADS) --quiet
MODEL_CFLAGS := -std=c11 -O2 -mcx16

# seeded faults for model-faults: model, sed script, text the run must print
FAULTS := no_buffer_commits duplicate_not_acknowledged half_range_too_small \
  loop_removed filter_register_not_forwarded forwarding_register_removed \
  bank_bits_not_compared uncommitted_update_forwarded pass_op_forwarded

FAULT_no_buffer_commits := window
FAULT_no_buffer_commits_sed := /-- NO_BUFFER leaves the entry as it was/{n;s/if delivered\[c\]\[m\] then/if true then/;}
FAULT_no_buffer_commits_expect := invariant "base at the first message not delivered" failed

FAULT_duplicate_not_acknowledged := window
FAULT_duplicate_not_acknowledged_sed := /-- acknowledged again/{n;s/:= !acked\[c\]\[m\];/:= acks[c][m];/;}
FAULT_duplicate_not_acknowledged_expect := liveness property "every message is delivered and acknowledged" violated

FAULT_half_range_too_small := window
FAULT_half_range_too_small_sed := s/^  HALF_RANGE: 4;/  HALF_RANGE: 2;/
FAULT_half_range_too_small_expect := DUPLICATE for a message that was never delivered

PIPELINE_FAULT_EXPECT := filter saw an entry that differs from the sequential model

FAULT_loop_removed := pipeline
FAULT_loop_removed_sed := s/loop := peer_op(read.op) & same_word(read.op.name, input.op.name);/loop := false;/
FAULT_loop_removed_expect := $(PIPELINE_FAULT_EXPECT)

FAULT_filter_register_not_forwarded := pipeline
FAULT_filter_register_not_forwarded_sed := s/if peer_op(filter.op) & same_word(filter.op.name, input.op.name) then/if false then/
FAULT_filter_register_not_forwarded_expect := $(PIPELINE_FAULT_EXPECT)

FAULT_forwarding_register_removed := pipeline
FAULT_forwarding_register_removed_sed := s/elsif forward.valid & forward.bank = bank_of(input.op.name)/elsif false \& forward.bank = bank_of(input.op.name)/
FAULT_forwarding_register_removed_expect := $(PIPELINE_FAULT_EXPECT)

FAULT_bank_bits_not_compared := pipeline
FAULT_bank_bits_not_compared_sed := s/elsif forward.valid & forward.bank = bank_of(input.op.name)/elsif forward.valid/
FAULT_bank_bits_not_compared_expect := $(PIPELINE_FAULT_EXPECT)

FAULT_uncommitted_update_forwarded := pipeline
FAULT_uncommitted_update_forwarded_sed := s/next_filter.entry := after;/if status = NO_BUFFER then next_filter.entry := accepted(seen, read.op.seq); else next_filter.entry := after; end;/
FAULT_uncommitted_update_forwarded_expect := $(PIPELINE_FAULT_EXPECT)

FAULT_pass_op_forwarded := pipeline
FAULT_pass_op_forwarded_sed := /-- filter register moves on to the forwarding register/,/next_forward.valid := true/s/if peer_op(filter.op) then/if filter.op.valid then/
FAULT_pass_op_forwarded_expect := $(PIPELINE_FAULT_EXPECT)

# verifiers
$(MODEL_DIR)/%.c: model/murphi/%.m mk/model.mk
	@mkdir -p $(@D)
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found, install Debian's rumur"; exit 1; }
	$(RUMUR) $(MODEL_RUMUR_FLAGS) --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# a run passes only on exit 0 and the verifier's own pass line
model: $(addprefix $(MODEL_DIR)/,$(addsuffix .verifier,$(MODEL_NAMES)))
	@failed=0; \
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_DIR)/$$name.log; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_DIR)/$$name.verifier > $$log 2>&1; status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -E '^[[:space:]]+[0-9]+ states, ' $$log | tail -1 | sed -E 's/^[[:space:]]*([0-9]+) states, ([0-9]+) rules.*/\1 states, \2 rules fired/'); \
	  if [ $$status -eq 124 ]; then \
	    echo "model $$name: FAIL, time limit of $(MODEL_TIME_LIMIT) s reached ($$log)"; failed=1; \
	  elif [ $$status -ne 0 ] || ! grep -q 'No error found' $$log; then \
	    echo "model $$name: FAIL, exit $$status ($$log)"; \
	    grep -E -A2 'error trace for|not hit|violated|failed' $$log | head -12; failed=1; \
	  else \
	    echo "model $$name: pass, $$states, $$seconds s"; \
	  fi; \
	done; \
	exit $$failed

# every seeded fault must make its model fail with the expected message
model-faults:
	@mkdir -p $(MODEL_DIR)/faults
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found, install Debian's rumur"; exit 1; }
	@failed=0; \
	$(foreach f,$(FAULTS), \
	  source=model/murphi/$(FAULT_$(f)).m; \
	  seeded=$(MODEL_DIR)/faults/$(f).m; \
	  sed -e '$(FAULT_$(f)_sed)' $$source > $$seeded; \
	  if cmp -s $$source $$seeded; then \
	    echo "fault $(f): FAIL, the sed script changed nothing"; failed=1; \
	  elif ! $(RUMUR) $(MODEL_RUMUR_FLAGS) --output $(MODEL_DIR)/faults/$(f).c $$seeded \
	       || ! $(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/faults/$(f).verifier $(MODEL_DIR)/faults/$(f).c -lpthread; then \
	    echo "fault $(f): FAIL, the seeded model does not build"; failed=1; \
	  else \
	    timeout $(MODEL_TIME_LIMIT) $(MODEL_DIR)/faults/$(f).verifier > $(MODEL_DIR)/faults/$(f).log 2>&1; status=$$?; \
	    if [ $$status -eq 1 ] && grep -qF '$(FAULT_$(f)_expect)' $(MODEL_DIR)/faults/$(f).log; then \
	      echo "fault $(f): caught, $(FAULT_$(f)_expect)"; \
	    else \
	      echo "fault $(f): FAIL, exit $$status without the expected message"; failed=1; \
	    fi; \
	  fi; \
	) \
	exit $$failed

.PHONY: model model-faults
.PRECIOUS: $(MODEL_DIR)/%.c $(MODEL_DIR)/%.verifier
