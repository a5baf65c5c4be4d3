# gate-level simulation of the final netlists with Poppy
PART_NETLIST ?= $(BUILD)/harq_part/final.v
TOP_NETLIST ?= $(BUILD)/harq_top/final.v
PART_CHAINS ?= $(BUILD)/harq_part/scan/chains.txt
TOP_CHAINS ?= $(BUILD)/harq_top/scan/chains.txt
GATE := $(BUILD)/gate
GATE_CASES := tests/cases/gate

# The kit models every cell at the regular threshold only, so the low and
# super-low twins are renamed copies, made at run time outside the repository.
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELLS := $(wildcard $(CELL_MODELS)/asap7sc7p5t_*.v) $(CELL_MODELS)/empty.v
MACRO_MODELS := sim/fakeram_256x64.v sim/fakeram7_256x32.v sim/fakeregfile_64x64.v
GATE_SIM = poppy sim -nospecify --threads 4 --seed 1 -I tb/gate

.PHONY: gate scan-shift gate-mbist four-state gate-latency gate-cases
gate: scan-shift gate-mbist four-state gate-latency gate-cases

$(GATE)/cells.f: $(KIT_CELLS)
	@mkdir -p $(GATE)/cells
	for model in $(KIT_CELLS); do for vt in L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(GATE)/cells/$${vt}_$$(basename $$model); \
	done; done
	ls $(KIT_CELLS) $(GATE)/cells/*.v > $@

$(GATE)/scan_expected.hex: scripts/scan_chains.py $(PART_CHAINS) $(TOP_CHAINS) $(PART_NETLIST) $(TOP_NETLIST)
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_chains.py --part-chains $(PART_CHAINS) --part-netlist $(PART_NETLIST) \
	    --top-chains $(TOP_CHAINS) --top-netlist $(TOP_NETLIST) --models $(CELL_MODELS) --out $@ \
	    > $(GATE)/scan_listed.txt

# $(call gate_run,LOG,BENCH,NETLISTS,MODELS,PLUSARGS,PASS WORDS): one
# simulation, passed only on a clean exit and its bench's pass line
define gate_run
	$(GATE_SIM) -f $(GATE)/cells.f $(4) $(3) $(2) --top $(basename $(notdir $(2))) $(5) > $(1) 2>&1; \
	    status=$$?; grep -q '^$(6)' $(1) && [ $$status -eq 0 ] || (grep -E '^(FAIL|ERROR|poppy)' $(1) | head -40; exit 1)
endef

GATE_NETLISTS := $(PART_NETLIST) $(TOP_NETLIST)
GATE_INPUTS := $(GATE)/cells.f $(MACRO_MODELS) $(GATE_NETLISTS) tb/gate/top_ports.svh tb/gate/reg_port.svh

scan-shift: $(GATE)/scan_shift.log
$(GATE)/scan_shift.log: tb/gate/scan_shift_tb.sv $(GATE)/scan_expected.hex $(GATE_INPUTS)
	$(call gate_run,$@.run,$<,$(GATE_NETLISTS),$(MACRO_MODELS),+expect=$(GATE)/scan_expected.hex,SCAN SHIFT PASS)
	mv $@.run $@

# The variant with a stuck bit must fail macro 16 alone, the result bank of
# partition 5.
STUCK_MODEL := $(GATE_CASES)/fakeram7_256x32_stuck.v
STUCK_MODELS := $(filter-out sim/fakeram7_256x32.v,$(MACRO_MODELS)) $(STUCK_MODEL)
gate-mbist: $(GATE)/mbist.log $(GATE)/mbist_stuck.log
$(GATE)/mbist.log: tb/gate/mbist_tb.sv $(GATE_INPUTS)
	$(call gate_run,$@.run,$<,$(GATE_NETLISTS),$(MACRO_MODELS),,GATE MBIST PASS)
	mv $@.run $@
$(GATE)/mbist_stuck.log: tb/gate/mbist_tb.sv $(STUCK_MODEL) $(GATE_INPUTS)
	$(call gate_run,$@.run,$<,$(GATE_NETLISTS),$(STUCK_MODELS),+expect_fail=10000,GATE MBIST PASS)
	mv $@.run $@

four-state: $(GATE)/four_state.log
$(GATE)/four_state.log: tb/gate/four_state_tb.sv $(GATE_INPUTS)
	$(call gate_run,$@.run,$<,$(GATE_NETLISTS),$(MACRO_MODELS),,FOUR STATE PASS)
	mv $@.run $@

gate-latency: $(GATE)/latency.log
$(GATE)/latency.log: tb/gate/latency_tb.sv $(GATE_INPUTS)
	$(call gate_run,$@.run,$<,$(GATE_NETLISTS),$(MACRO_MODELS),,GATE LATENCY PASS)
	mv $@.run $@

# Each check once more on its faulty input, where it must fail on exactly the
# items that the case names.
# $(call gate_case,CASE,BENCH)
define gate_case
$(GATE)/cases/$(1).verdict: $(GATE_CASES)/$(1).txt $(2) scripts/gate_case.py $(GATE)/scan_expected.hex \
        $(GATE_INPUTS) $(PART_CHAINS) $(TOP_CHAINS) $(wildcard $(GATE_CASES)/*.v)
	$(PYTHON) scripts/gate_case.py build $$< --part-netlist $(PART_NETLIST) --top-netlist $(TOP_NETLIST) \
	    --part-chains $(PART_CHAINS) --top-chains $(TOP_CHAINS) --models $(MACRO_MODELS) --out $(GATE)/cases/$(1)
	$(GATE_SIM) -f $(GATE)/cells.f -f $(GATE)/cases/$(1)/models.f $(GATE)/cases/$(1)/harq_part.v \
	    $(GATE)/cases/$(1)/harq_top.v $(2) --top $(basename $(notdir $(2))) +expect=$(GATE)/scan_expected.hex \
	    > $(GATE)/cases/$(1).log 2>&1; \
	    $(PYTHON) scripts/gate_case.py judge $$< $(GATE)/cases/$(1).log $$$$? > $$@.run || (cat $$@.run; exit 1)
	mv $$@.run $$@
endef

gate-cases: $(GATE)/cases/broken_chain.verdict $(GATE)/cases/stuck_result_bit.verdict \
    $(GATE)/cases/open_grant_ready.verdict $(GATE)/cases/open_llr_valid.verdict
$(eval $(call gate_case,broken_chain,tb/gate/scan_shift_tb.sv))
$(eval $(call gate_case,stuck_result_bit,tb/gate/mbist_tb.sv))
$(eval $(call gate_case,open_grant_ready,tb/gate/four_state_tb.sv))
$(eval $(call gate_case,open_llr_valid,tb/gate/latency_tb.sv))
