# The open run of the top-level bench, in Poppy. It holds cases of budget
# stalls that the design does not resolve yet and is not among the runs that
# sign-off judges (designs/harq_top.json). It fails while any case fails.
BENCH_OPEN := $(BUILD)/bench_open
BENCH_TOP_FILES = $(shell $(PYTHON) -c 'import json; d = json.load(open("designs/harq_top.json")); \
    print(" ".join(d["files"] + d["bench"]["files"]))')

.PHONY: bench-open
bench-open: $(BENCH_OPEN)/open_stalls.log
$(BENCH_OPEN)/open_stalls.log: FORCE
	@mkdir -p $(@D)
	poppy sim --threads 4 --seed 1 --timescale 1ns/1ps -I tb $(BENCH_TOP_FILES) --top harq_tb \
	    +test=open_stalls +period_ns=1.25 > $@.run 2>&1; \
	    status=$$?; grep -E '^CASE ' $@.run; \
	    grep -q '^BENCH PASS$$' $@.run && ! grep -q 'BENCH FAIL' $@.run && [ $$status -eq 0 ] \
	    || (grep -E '^(BENCH FAIL|ERROR|poppy: error)' $@.run | head -40; exit 1)
	mv $@.run $@
