MODEL_BUILD := $(BUILD)/model
MODEL_THREADS := 4
MODEL_NAMES := harq_msgs desc_pipe

MODEL_SOURCE := model

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

# unpacked states keep the message model within its five minutes
$(MODEL_NAMES:%=$(MODEL_BUILD)/%.c): $(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --pack-state off --output $@ $<

$(MODEL_NAMES:%=$(MODEL_BUILD)/%): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -pthread -o $@ $<

# a run that does not finish within five minutes fails, like any error
$(MODEL_NAMES:%=$(MODEL_BUILD)/%.log): $(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%
	timeout 300 $< > $@.tmp 2>&1 || { tail -40 $@.tmp; exit 1; }
	grep -q "No error found" $@.tmp
	grep -E "cover|states, " $@.tmp
	mv $@.tmp $@
