# MURPHI MODELS

MODEL_BUILD := $(BUILD)/model
MODEL_THREADS ?= 3
MODEL_TIME_LIMIT ?= 300
MURPHI_MODELS := messages slice_pipe touch_reentry rob_egress

# The message model ends in a state whose only rule changes nothing.
RUMUR_FLAGS_messages := --deadlock-detection stuck
RUMUR_FLAGS_slice_pipe :=
RUMUR_FLAGS_touch_reentry :=
RUMUR_FLAGS_rob_egress :=

.PHONY: model
.SECONDARY: $(foreach name,$(MURPHI_MODELS),$(MODEL_BUILD)/$(name).c $(MODEL_BUILD)/$(name).bin)
model: $(foreach name,$(MURPHI_MODELS),$(MODEL_BUILD)/$(name).log)

$(MODEL_BUILD)/%.c: model/murphi/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) $(RUMUR_FLAGS_$*) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A run that reports an error, ends abnormally or passes the time limit fails.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	@rm -f $@
	@status=0; timeout $(MODEL_TIME_LIMIT) $< > $@.run 2>&1 || status=$$?; \
	grep -E "states, .* rules fired" $@.run | sed "s|^[[:space:]]*|$*: |"; \
	if [ $$status -eq 124 ]; then echo "$*: FAIL, past $(MODEL_TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $@.run; then \
	  sed -n '/error trace for the error/{n;n;p}' $@.run | sed "s|^[[:space:]]*|$*: FAIL, |"; \
	  echo "$*: FAIL, see $@.run"; exit 1; \
	fi; \
	mv $@.run $@; echo "$*: no error"
