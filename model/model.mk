# Murphi protocol models (rumur), run from the repository root

MODEL_DIR := model
MODEL_BUILD := build/model
MODEL_NAMES := ring_protocol stop_pipeline bridge_link
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_RUMUR := rumur --threads $(MODEL_THREADS) --pack-state off --colour off

.PHONY: model model-counterexamples

# A run passes only when the checker ends normally, reports no error and has
# explored states. A time-out, a crash or a missing tool fails the target.
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%)
	@for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 124 ]; then \
	    echo "model $$name: FAIL, over $(MODEL_TIMEOUT) s"; exit 1; \
	  fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $$log \
	     || grep -q "^[[:space:]]*0 states" $$log; then \
	    grep -A3 -E "error trace|failed|rror" $$log | head -20; \
	    echo "model $$name: FAIL (exit $$status), see $$log"; exit 1; \
	  fi; \
	  summary=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' $$log | tail -1 | sed 's/^[[:space:]]*//'); \
	  echo "model $$name: pass, $$summary"; \
	done

.SECONDARY: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c)

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	$(MODEL_RUMUR) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# Each variant below sets one rule of a model back to a rejected choice. The
# checker must then stop with the named failure, which keeps the properties
# from passing by accident.
MODEL_VARIANTS := $(MODEL_BUILD)/variants

define model_variant
	@mkdir -p $(MODEL_VARIANTS)
	sed -e '$(3)' $(MODEL_DIR)/$(2).m > $(MODEL_VARIANTS)/$(1).m
	cmp -s $(MODEL_DIR)/$(2).m $(MODEL_VARIANTS)/$(1).m && { echo "variant $(1): edit did not apply"; exit 1; } || true
	$(MODEL_RUMUR) --output $(MODEL_VARIANTS)/$(1).c $(MODEL_VARIANTS)/$(1).m
	cc -std=c11 -O2 -mcx16 -o $(MODEL_VARIANTS)/$(1) $(MODEL_VARIANTS)/$(1).c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_VARIANTS)/$(1) > $(MODEL_VARIANTS)/$(1).log 2>&1; \
	  test $$? -eq 1 || { echo "variant $(1): expected a counterexample"; exit 1; }
	grep -qE '$(4)' $(MODEL_VARIANTS)/$(1).log || { echo "variant $(1): wrong failure"; exit 1; }
	@echo "variant $(1): counterexample found as expected"
endef

model-counterexamples:
	$(call model_variant,bridge_short_settle,bridge_link,s/SETTLE: 8;/SETTLE: 3;/,credits never exceed|flit without a grant|ingress overflow|credit beyond)
	$(call model_variant,ring_bridge_destination,ring_protocol,s/DROP_BRIDGE_DEST: true;/DROP_BRIDGE_DEST: false;/,egress flit for)
	$(call model_variant,ring_short_hold_off,ring_protocol,s/HOLD_OFF: 7;/HOLD_OFF: 3;/,arrival without a promise|buffer overflow)
	$(call model_variant,ring_short_history,ring_protocol,s/HISTORY: 7; /HISTORY: 6; /;s/HOLD_OFF: 7;/HOLD_OFF: 6;/,arrival without a promise|buffer overflow)
	$(call model_variant,pipeline_sticky_flag,stop_pipeline,s/RESERVE_AFTER_TOKEN: true;/RESERVE_AFTER_TOKEN: false;/,bounded wait|bounded overtaking)
	$(call model_variant,pipeline_no_pass_budget,stop_pipeline,s/PASS_BUDGET: true;/PASS_BUDGET: false;/,bounded overtaking)
	$(call model_variant,pipeline_pace_always,stop_pipeline,s/PACE_ONLY_ON_LAPSE: true;/PACE_ONLY_ON_LAPSE: false;/,solo stream slower than its credit loop)
	$(call model_variant,pipeline_sticky_seen,stop_pipeline,s/STICKY_SEEN: false;/STICKY_SEEN: true;/,starvation bit without a recent token)
	$(call model_variant,pipeline_starving_only_exempt,stop_pipeline,s/EXEMPT_OVER_THRESHOLD: true;/EXEMPT_OVER_THRESHOLD: false;/,bounded overtaking)
