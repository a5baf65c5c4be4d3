# gate-level simulation of the final routed netlists with Poppy, with the
# delays of both levels at SS and FF
GATE_PART_NETLIST ?= $(BUILD)/harq_part/final.v
GATE_TOP_NETLIST ?= $(BUILD)/harq_top/final.v
GATE_PART_SPEF ?= $(BUILD)/harq_part/final.spef
GATE_TOP_SPEF ?= $(BUILD)/harq_top/final.spef
GATE_PART_CHAINS ?= $(BUILD)/harq_part/scan/chains.txt
GATE_TOP_CHAINS ?= $(BUILD)/harq_top/scan/chains.txt
GATE_SYNCHRONIZERS ?= $(BUILD)/harq_top/synchronizers.txt
GATE := $(BUILD)/gate
GATE_CASES := tests/cases/gate
GATE_CORNERS := SS FF
GATE_ORDERS := both core register

# The kit models every cell at the regular threshold only, so the low and
# super-low twins are renamed copies, made at run time outside the repository.
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELLS := $(wildcard $(CELL_MODELS)/asap7sc7p5t_*.v) $(CELL_MODELS)/empty.v
MACRO_MODELS := sim/fakeram_256x64.v sim/fakeram7_256x32.v sim/fakeregfile_64x64.v
MACRO_MODULES := fakeram_256x64,fakeram7_256x32,fakeregfile_64x64
GATE_SIM = poppy sim --threads 4 --seed 1 -I tb/gate

.PHONY: gate gate-sdf scan-shift gate-mbist four-state gate-latency gate-cases
gate: scan-shift gate-mbist four-state gate-latency gate-cases $(GATE)/summary.txt
gate-sdf: $(GATE_CORNERS:%=$(GATE)/sdf/harq_top_%.sdf)

$(GATE)/cells.f: $(KIT_CELLS)
	@mkdir -p $(GATE)/cells
	for model in $(KIT_CELLS); do for vt in L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(GATE)/cells/$${vt}_$$(basename $$model); \
	done; done
	ls $(KIT_CELLS) $(GATE)/cells/*.v > $@

$(GATE)/scan_expected.hex: scripts/scan_chains.py $(GATE_PART_CHAINS) $(GATE_TOP_CHAINS) $(GATE_PART_NETLIST) $(GATE_TOP_NETLIST)
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_chains.py --part-chains $(GATE_PART_CHAINS) --part-netlist $(GATE_PART_NETLIST) \
	    --top-chains $(GATE_TOP_CHAINS) --top-netlist $(GATE_TOP_NETLIST) --models $(CELL_MODELS) --out $@ \
	    > $(GATE)/scan_listed.txt

# delays of the assembled hierarchy, from the same sessions as flat timing
$(GATE)/sdf/harq_top_%.sdf: scripts/gate_sdf.tcl scripts/timing/session.tcl $(GATE_PART_NETLIST) \
        $(GATE_TOP_NETLIST) $(GATE_PART_SPEF) $(GATE_TOP_SPEF) $(wildcard constraints/harq_top/*.sdc)
	@mkdir -p $(@D)
	CORNER=$* REPORTS=$(@D) PART_NETLIST=$(GATE_PART_NETLIST) PART_SPEF=$(GATE_PART_SPEF) \
	    TOP_NETLIST=$(GATE_TOP_NETLIST) TOP_SPEF=$(GATE_TOP_SPEF) laypnr -exit scripts/gate_sdf.tcl \
	    > $(@D)/harq_top_$*.log 2>&1 || (tail -20 $(@D)/harq_top_$*.log; exit 1)

# The slow corner runs on the late delays and the fast corner on the early
# ones. Timing checks only report, so that a violation leaves no unknown
# behind and the judge can tell a synchronizer's from any other.
# $(call gate_delays,CORNER,BENCH,LOG)
gate_delays = -sdf $(if $(filter FF,$(1)),min,max):$(basename $(notdir $(2))).dut=$(GATE)/sdf/harq_top_$(1).sdf \
    -sdf_macro $(MACRO_MODULES) -sdf_port_wires -tchk_report $(3).tchk +delays=$(1)

# $(call gate_run,LOG,BENCH,CORNER,MODELS,PLUSARGS,PASS WORDS): one
# simulation, passed only on a clean exit, its bench's pass line, a full
# annotation and no timing violation beyond the synchronizers
GATE_NETLISTS := $(GATE_PART_NETLIST) $(GATE_TOP_NETLIST)

# The functional and BIST benches hold scan_en at 0 throughout, so the
# judge leaves out the checks of the scan flops' SI and SE pins in their
# runs. It confirms the constant in the bench and finds each check's pin
# in the run's SDF. Scan shift keeps these checks.
GATE_SCAN_OFF_BENCHES := tb/gate/mbist_tb.sv tb/gate/four_state_tb.sv tb/gate/latency_tb.sv
gate_scan_off = $(if $(filter $(1),$(GATE_SCAN_OFF_BENCHES)),--scan-enable-low $(1) --sdf $(GATE)/sdf/harq_top_$(2).sdf)
define gate_run
	@mkdir -p $(dir $(1))
	$(GATE_SIM) -f $(GATE)/cells.f $(4) $(GATE_NETLISTS) $(2) --top $(basename $(notdir $(2))) \
	    $(call gate_delays,$(3),$(2),$(1)) $(5) > $(1).run 2>&1; \
	    status=$$?; grep -q '^$(6)' $(1).run && [ $$status -eq 0 ] || (grep -E '^(FAIL|ERROR|poppy)' $(1).run | head -40; exit 1)
	$(PYTHON) tools/gate_timing.py --log $(1).run --report $(1).tchk --synchronizers $(GATE_SYNCHRONIZERS) \
	    --scope $(basename $(notdir $(2))).dut $(call gate_scan_off,$(2),$(3)) >> $(1).run 2>&1 || (tail -20 $(1).run; exit 1)
	mv $(1).run $(1)
endef

GATE_INPUTS := $(GATE)/cells.f $(MACRO_MODELS) $(GATE_NETLISTS) tb/gate/top_ports.svh tb/gate/reg_port.svh \
    tb/gate/clocks.svh tools/gate_timing.py $(GATE_SYNCHRONIZERS)

scan-shift: $(GATE_CORNERS:%=$(GATE)/%/scan_shift.log)
$(GATE)/%/scan_shift.log: tb/gate/scan_shift_tb.sv $(GATE)/scan_expected.hex $(GATE)/sdf/harq_top_%.sdf $(GATE_INPUTS)
	$(call gate_run,$@,$<,$*,$(MACRO_MODELS),+expect=$(GATE)/scan_expected.hex,SCAN SHIFT PASS)

# The variant with a stuck bit must fail macro 16 alone, the result bank of
# partition 5.
STUCK_MODEL := $(GATE_CASES)/fakeram7_256x32_stuck.v
STUCK_MODELS := $(filter-out sim/fakeram7_256x32.v,$(MACRO_MODELS)) $(STUCK_MODEL)
gate-mbist: $(GATE_CORNERS:%=$(GATE)/%/mbist.log) $(GATE_CORNERS:%=$(GATE)/%/mbist_stuck.log)
$(GATE)/%/mbist.log: tb/gate/mbist_tb.sv $(GATE)/sdf/harq_top_%.sdf $(GATE_INPUTS)
	$(call gate_run,$@,$<,$*,$(MACRO_MODELS),,GATE MBIST PASS)
$(GATE)/%/mbist_stuck.log: tb/gate/mbist_tb.sv $(STUCK_MODEL) $(GATE)/sdf/harq_top_%.sdf $(GATE_INPUTS)
	$(call gate_run,$@,$<,$*,$(STUCK_MODELS),+expect_fail=10000,GATE MBIST PASS)

# both resets released together, then each alone with the other held
four-state: $(foreach corner,$(GATE_CORNERS),$(GATE_ORDERS:%=$(GATE)/$(corner)/four_state_%.log))
define four_state_rule
$(GATE)/%/four_state_$(1).log: tb/gate/four_state_tb.sv $(GATE)/sdf/harq_top_%.sdf $(GATE_INPUTS)
	$$(call gate_run,$$@,$$<,$$*,$(MACRO_MODELS),+release=$(1),FOUR STATE PASS)
endef
$(foreach order,$(GATE_ORDERS),$(eval $(call four_state_rule,$(order))))

gate-latency: $(GATE_CORNERS:%=$(GATE)/%/latency.log)
$(GATE)/%/latency.log: tb/gate/latency_tb.sv $(GATE)/sdf/harq_top_%.sdf $(GATE_INPUTS)
	$(call gate_run,$@,$<,$*,$(MACRO_MODELS),,GATE LATENCY PASS)

# pass lines and figures of every run
GATE_LOGS := $(foreach corner,$(GATE_CORNERS),$(addprefix $(GATE)/$(corner)/,scan_shift.log mbist.log \
    mbist_stuck.log $(GATE_ORDERS:%=four_state_%.log) latency.log))
$(GATE)/summary.txt: $(GATE_LOGS)
	for log in $^; do echo "$$log"; grep -E '^(.*PASS|annotation|timing checks|carrier|LLR|BIST_CYCLES|release order|top control|grant|occ|ID read|chain 0:|chain 56:)' $$log \
	    | sed 's/^/    /'; done > $@

# The bench log of a judged run keeps the bench's lines and the judge's, and
# leaves Poppy's own annotation and timing check lines in the raw .log, so
# that the document checks read no message of the simulator.
GATE_BENCH_LOGS := $(GATE_LOGS:.log=.bench)
gate: $(GATE_BENCH_LOGS)
$(GATE)/%.bench: $(GATE)/%.log
	sed -E '/^\[(sdf|tchk)\] /d' $< > $@.run
	mv $@.run $@

# Each check once more on its faulty input at SS, where it must fail on
# exactly the items that the case names.
# $(call gate_case,CASE,BENCH)
define gate_case
$(GATE)/cases/$(1).verdict: $(GATE_CASES)/$(1).txt $(2) scripts/gate_case.py $(GATE)/scan_expected.hex \
        $(GATE)/sdf/harq_top_SS.sdf $(GATE_INPUTS) $(GATE_PART_CHAINS) $(GATE_TOP_CHAINS) $(wildcard $(GATE_CASES)/*.v)
	$(PYTHON) scripts/gate_case.py build $$< --part-netlist $(GATE_PART_NETLIST) --top-netlist $(GATE_TOP_NETLIST) \
	    --part-chains $(GATE_PART_CHAINS) --top-chains $(GATE_TOP_CHAINS) --models $(MACRO_MODELS) --out $(GATE)/cases/$(1)
	$(GATE_SIM) -f $(GATE)/cells.f -f $(GATE)/cases/$(1)/models.f -f $(GATE)/cases/$(1)/plusargs.f \
	    $(GATE)/cases/$(1)/harq_part.v $(GATE)/cases/$(1)/harq_top.v $(2) --top $(basename $(notdir $(2))) \
	    $(call gate_delays,SS,$(2),$(GATE)/cases/$(1).log) +expect=$(GATE)/scan_expected.hex \
	    > $(GATE)/cases/$(1).log 2>&1; \
	    $(PYTHON) scripts/gate_case.py judge $$< $(GATE)/cases/$(1).log $$$$? > $$@.run || (cat $$@.run; exit 1)
	mv $$@.run $$@
endef

# the timing judge on a stored log and report of a run
# $(call timing_case,CASE)
define timing_case
$(GATE)/cases/$(1).verdict: $(GATE_CASES)/$(1).txt $(GATE_CASES)/$(1).log $(GATE_CASES)/$(1).tchk \
        tools/gate_timing.py scripts/gate_case.py $(GATE_SYNCHRONIZERS)
	@mkdir -p $$(@D)
	$(PYTHON) tools/gate_timing.py --log $(GATE_CASES)/$(1).log --report $(GATE_CASES)/$(1).tchk \
	    --synchronizers $(GATE_SYNCHRONIZERS) --scope four_state_tb.dut > $(GATE)/cases/$(1).log 2>&1; \
	    $(PYTHON) scripts/gate_case.py judge $$< $(GATE)/cases/$(1).log $$$$? > $$@.run || (cat $$@.run; exit 1)
	mv $$@.run $$@
endef

GATE_BENCH_CASES := broken_chain stuck_result_bit open_grant_ready open_llr_valid core_reset_from_register
GATE_TIMING_CASES := timing_violation sdf_unmatched
gate-cases: $(addprefix $(GATE)/cases/,$(addsuffix .verdict,$(GATE_BENCH_CASES) $(GATE_TIMING_CASES)))
$(eval $(call gate_case,broken_chain,tb/gate/scan_shift_tb.sv))
$(eval $(call gate_case,stuck_result_bit,tb/gate/mbist_tb.sv))
$(eval $(call gate_case,open_grant_ready,tb/gate/four_state_tb.sv))
$(eval $(call gate_case,open_llr_valid,tb/gate/latency_tb.sv))
$(eval $(call gate_case,core_reset_from_register,tb/gate/four_state_tb.sv))
$(foreach case,$(GATE_TIMING_CASES),$(eval $(call timing_case,$(case))))
