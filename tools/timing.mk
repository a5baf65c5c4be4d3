# timing of the routed levels with laypnr as the timer: flat across the
# hierarchy, clock figures, memory paths and the threshold mix
TIMING := $(BUILD)/timing
TIMING_PART_NETLIST ?= $(PART)/final.v
TIMING_PART_SPEF ?= $(PART)/final.spef
TIMING_PART_DEF ?= $(PART)/final.def
TIMING_TOP_NETLIST ?= $(BUILD)/harq_top/final.v
TIMING_TOP_SPEF ?= $(BUILD)/harq_top/final.spef
TIMING_TOP_DEF ?= $(BUILD)/harq_top/final.def
TIMING_UNANNOTATED_MAX ?= 0
TIMING_RUN ?= timing-$(shell git rev-parse --short HEAD)
TIMING_NOTE ?=

TIMING_SESSION := scripts/timing/session.tcl scripts/timing/clocks.tcl
TIMING_PART_INPUTS := $(TIMING)/part_inputs.sum
TIMING_TOP_INPUTS := $(TIMING)/top_inputs.sum
TIMER := REPORTS=$(TIMING) PART_NETLIST=$(TIMING_PART_NETLIST) PART_SPEF=$(TIMING_PART_SPEF) \
    TOP_NETLIST=$(TIMING_TOP_NETLIST) TOP_SPEF=$(TIMING_TOP_SPEF) laypnr -exit

.PHONY: flat-timing clock-report macro-slack vt-mix

# Stamps of the inputs' content and paths, so that other files named on
# the command line redo the sessions even when they are older.
$(TIMING)/part_inputs.sum: $(TIMING_PART_NETLIST) $(TIMING_PART_SPEF) $(wildcard constraints/harq_part/*.sdc) FORCE
	@$(stamp)
$(TIMING)/top_inputs.sum: $(TIMING_TOP_NETLIST) $(TIMING_TOP_SPEF) $(wildcard constraints/harq_top/*.sdc) FORCE
	@$(stamp)
$(TIMING)/def_inputs.sum: $(TIMING_PART_DEF) $(TIMING_TOP_DEF) FORCE
	@$(stamp)

# $(call timer_session,SCRIPT,CORNER,LOG): one timing session at one corner
define timer_session
@mkdir -p $(TIMING)/logs
CORNER=$(2) $(TIMER) $(1) > $(TIMING)/logs/$(3).log 2>&1 || (tail -20 $(TIMING)/logs/$(3).log; exit 1)
endef

# assembled hierarchy, each corner in a session of its own
flat-timing: $(TIMING)/flat_timing.pass
$(TIMING)/flat_SS.txt $(TIMING)/flat_FF.txt: $(TIMING)/flat_%.txt: scripts/timing/flat.tcl $(TIMING_SESSION) \
        $(TIMING_PART_INPUTS) $(TIMING_TOP_INPUTS)
	$(call timer_session,scripts/timing/flat.tcl,$*,flat_$*)
$(TIMING)/flat_timing.pass: scripts/flat_timing.py scripts/timing_reports.py $(TIMING)/flat_SS.txt $(TIMING)/flat_FF.txt
	$(PYTHON) scripts/flat_timing.py --slow $(TIMING)/flat_SS.txt --fast $(TIMING)/flat_FF.txt \
	    --unannotated-max $(TIMING_UNANNOTATED_MAX) --out $(TIMING)/flat_timing.txt
	touch $@

# Clock figures of the partition alone and of both levels in place. The
# committed record in runs/ is copied from here by make records.
clock-report: $(TIMING)/clock_trees.rst
$(TIMING)/clocks_harq_part_SS.txt $(TIMING)/clocks_harq_part_FF.txt: $(TIMING)/clocks_harq_part_%.txt: \
        scripts/timing/partition_clocks.tcl $(TIMING_SESSION) $(TIMING_PART_INPUTS)
	$(call timer_session,scripts/timing/partition_clocks.tcl,$*,clocks_harq_part_$*)
$(TIMING)/clock_trees.rst: scripts/clock_trees.py scripts/timing_reports.py $(TIMING)/clocks_harq_part_SS.txt \
        $(TIMING)/clocks_harq_part_FF.txt $(TIMING)/flat_SS.txt $(TIMING)/flat_FF.txt
	$(PYTHON) scripts/clock_trees.py --run "$(TIMING_RUN)" --note "$(TIMING_NOTE)" --unannotated-max $(TIMING_UNANNOTATED_MAX) \
	    --part-ss $(TIMING)/clocks_harq_part_SS.txt --part-ff $(TIMING)/clocks_harq_part_FF.txt \
	    --flat-ss $(TIMING)/flat_SS.txt --flat-ff $(TIMING)/flat_FF.txt --out $@

# setup into and out of the partition's memories
macro-slack: $(TIMING)/macro_slack.pass
$(TIMING)/macro_slack_SS.txt: scripts/timing/macro_slack.tcl $(TIMING_SESSION) $(TIMING_PART_INPUTS)
	$(call timer_session,scripts/timing/macro_slack.tcl,SS,macro_slack_SS)
$(TIMING)/macro_slack.pass: scripts/macro_slack.py scripts/timing_reports.py $(TIMING)/macro_slack_SS.txt
	$(PYTHON) scripts/macro_slack.py $(TIMING)/macro_slack_SS.txt --unannotated-max $(TIMING_UNANNOTATED_MAX) \
	    --out $(TIMING)/macro_slack.txt
	touch $@

vt-mix: $(TIMING)/vt_mix.pass
$(TIMING)/vt_mix.pass: scripts/vt_mix.py $(TIMING)/def_inputs.sum
	$(PYTHON) scripts/vt_mix.py harq_part=$(TIMING_PART_DEF) harq_top=$(TIMING_TOP_DEF) --out $(TIMING)/vt_mix.txt
	touch $@
