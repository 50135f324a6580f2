MODEL_BUILD := $(BUILD)/model
MODEL_NAMES := rtr_msg rtr_pipe
MODEL_THREADS := 2
MODEL_TIME_LIMIT := 300
RUMUR ?= rumur
MODEL_CC ?= gcc

.PHONY: model

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

# The surroundings may hold traffic back for good, so a state without a
# successor is no fault. The liveness property of each model checks progress.
$(MODEL_BUILD)/%.c: $(call stamp,model/%.m)
	mkdir -p $(@D)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection off --pack-state off --output $@ model/$*.m

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# a model passes when its verifier finishes in time and reports no error
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	rm -f $@
	timeout $(MODEL_TIME_LIMIT) $< > $@.out 2>&1 || { tail -n 60 $@.out; echo "$*: model failed or did not finish"; exit 1; }
	grep -q 'No error found' $@.out || { tail -n 60 $@.out; echo "$*: no verdict"; exit 1; }
	grep -E 'states, .* rules fired' $@.out
	mv $@.out $@
