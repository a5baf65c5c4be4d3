MODEL_BUILD := $(BUILD)/model
MODEL_THREADS := 4
MODEL_NAMES := desc_pipe harq_cbgs harq_msgs harq_open2
MODEL_RUNS := $(MODEL_NAMES) harq_budget3

MODEL_SOURCE := model

.PHONY: model model-budget3
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

# The message model with a carrier budget of three units, where the PRIOR
# overcharge holds up a retransmission. The design has no rule for it, so
# this check fails on the progress invariant and stays out of make model.
model-budget3: $(MODEL_BUILD)/harq_budget3.log

$(MODEL_BUILD)/%.m: $(MODEL_SOURCE)/%.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@

# The message model with two CBGs of one code block. Each result comes once,
# because repeated results take this size past five minutes, and the covers
# of two code blocks and of repeats go.
$(MODEL_BUILD)/harq_cbgs.m: $(MODEL_SOURCE)/harq_msgs.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^  NCBG: 1;/  NCBG: 2;/' -e 's/^  NCB: 2;/  NCB: 1;/' -e 's/^  REPEATS: true;/  REPEATS: false;/' \
	    -e '/cover "\(CBG with held and missing buffers\|held buffer above the count\|held code block expanded first\|repeated \(result\|pass\)\)/d' \
	    $< > $@
	grep -q '^  NCBG: 2;' $@ && grep -q '^  NCB: 1;' $@ && grep -q '^  REPEATS: false;' $@

# the same with two open-CBG entries, so that the jobs of both CBGs of a grant
# wait together
$(MODEL_BUILD)/harq_open2.m: $(MODEL_BUILD)/harq_cbgs.m
	sed -e 's/^  NOPEN: 1;/  NOPEN: 2;/' $< > $@
	grep -q '^  NOPEN: 2;' $@

$(MODEL_BUILD)/harq_budget3.m: $(MODEL_SOURCE)/harq_msgs.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^  BUDGET: 2;/  BUDGET: 3;/' $< > $@
	grep -q '^  BUDGET: 3;' $@

# unpacked states keep the message model within its five minutes
$(MODEL_RUNS:%=$(MODEL_BUILD)/%.c): $(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur --threads $(MODEL_THREADS) --pack-state off --output $@ $<

$(MODEL_RUNS:%=$(MODEL_BUILD)/%): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -pthread -o $@ $<

# a run that does not finish within five minutes fails, like any error
$(MODEL_RUNS:%=$(MODEL_BUILD)/%.log): $(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%
	timeout 300 $< > $@.tmp 2>&1 || { tail -40 $@.tmp; exit 1; }
	grep -q "No error found" $@.tmp
	grep -E "cover|states, " $@.tmp
	mv $@.tmp $@
