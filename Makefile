# Every result is built under build/ from the committed files and the
# installed tools. The tools' own rules stand in tools/*.mk.
BUILD := build
PYTHON ?= python3
# the Python that carries the klayout module
PYTHON_EXE ?= /opt/eda/bin/python3
export FLOW_HOME ?= /opt/orfs/flow
export PYTHONDONTWRITEBYTECODE := 1

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.PHONY: all ci test bench mutants synth part abstract picture check check-top equivalence early FORCE

all: part abstract picture

# A stage depends on a stamp of its inputs' content, which is rewritten only
# when that content changes, so a new date alone redoes nothing.
stamp = $(PYTHON) flow/stamp.py $@ $(filter-out FORCE,$^)

comma := ,
space := $(subst ,, )

RTL := rtl/harq_pkg.sv $(filter-out rtl/harq_pkg.sv,$(sort $(wildcard rtl/*.sv)))
PART_RTL := $(shell $(PYTHON) flow/rtl_files.py harq_part $(RTL))
PART := $(BUILD)/harq_part
PART_SYNTH := $(PART)/synth
PART_LAYOUT_SDC := constraints/harq_part/layout.sdc constraints/harq_part/drivers.sdc \
    constraints/harq_part/derates.sdc constraints/harq_part/ports.sdc constraints/harq_part/memory_margin.sdc

include $(filter-out tools/eco.mk,$(wildcard tools/*.mk))
include scripts/docs.mk scripts/cell_growth.mk
include model/model.mk

# Floorplan and scan targets of the placed partition, and the row of
# partitions in the placed top. An ECO's sign-off names its routed layouts
# and report files instead.
CHECK_PART_DEF ?= $(PART)/8_detail_place.def
CHECK_PART_CHAINS ?= $(PART)/scan/chains.txt
CHECK_TOP_DEF ?= $(BUILD)/harq_top/7_detail_place.def
CHECK_FLOORPLAN ?= $(PART)/reports/check_floorplan.txt
CHECK_ROW ?= $(BUILD)/harq_top/reports/check_row.txt
check: $(CHECK_FLOORPLAN)
$(CHECK_FLOORPLAN): scripts/check_floorplan.py flow/partition.py flow/part/settings.tcl flow/part/outline.tcl \
        $(CHECK_PART_DEF) $(CHECK_PART_CHAINS) $(PART_SYNTH)/summary.txt
	@mkdir -p $(@D)
	$(PYTHON) scripts/check_floorplan.py --def $(CHECK_PART_DEF) --chains $(CHECK_PART_CHAINS) \
	    --summary $(PART_SYNTH)/summary.txt --outline flow/part/outline.tcl --settings flow/part/settings.tcl \
	    > $@.tmp || (cat $@.tmp; rm -f $@.tmp; exit 1)
	mv $@.tmp $@

check-top: $(CHECK_ROW)
$(CHECK_ROW): scripts/check_floorplan.py flow/partition.py $(CHECK_PART_DEF) $(CHECK_TOP_DEF)
	@mkdir -p $(@D)
	$(PYTHON) scripts/check_floorplan.py --def $(CHECK_PART_DEF) --settings flow/part/settings.tcl \
	    --top-def $(CHECK_TOP_DEF) > $@.tmp || (cat $@.tmp; rm -f $@.tmp; exit 1)
	mv $@.tmp $@

# Proofs that survivors of the top's mutant draw change no output, since the
# sign-off decides no survivor at the top's size. Each proof also runs on a
# broken copy of its module and must find a counterexample there.
MUTANT_PROOFS := $(BUILD)/mutant_proofs
.PHONY: mutant-proofs
mutant-proofs: $(MUTANT_PROOFS)/summary.txt
$(MUTANT_PROOFS)/summary.txt: scripts/mutant_proofs.py $(wildcard formal/*.sv) rtl/harq_pkg.sv rtl/job_disp.sv \
        rtl/desc_rmw.sv rtl/cbg_expand.sv
	$(PYTHON) scripts/mutant_proofs.py --out $(MUTANT_PROOFS).run > /dev/null || (cat $(MUTANT_PROOFS).run/summary.txt; exit 1)
	rm -rf $(MUTANT_PROOFS) && mv $(MUTANT_PROOFS).run $(MUTANT_PROOFS)

# constraints and taps of the placed partition against its limits
early: $(BUILD)/so_part_early/verdict.txt
$(BUILD)/so_part_early/verdict.txt: signoff/harq_part.toml signoff/harq_part.limits.toml signoff/harq_part.common.toml designs/harq_part.json \
        $(wildcard constraints/harq_part/*.sdc) $(PART)/8_detail_place.odb
	signoff run signoff/harq_part.toml --early $(PART)/8_detail_place.def --out $(BUILD)/so_part_early \
	    > $(BUILD)/so_part_early.log 2>&1 || (tail -40 $(BUILD)/so_part_early.log; exit 1)
	tail -1 $(BUILD)/so_part_early.log > $@

# The platform's deck on the partition's windows that the sign-off runs
# never drew, with the rules that those runs do not judge taken from their
# own marker files.
DRC_WINDOWS ?= 0,14 0,16 0,17 0,18 6,16 6,17 6,18
DRC_REFERENCE ?= $(BUILD)/signoff/harq_part
.PHONY: drc-windows
drc-windows: $(BUILD)/drc_windows/harq_part.txt
$(BUILD)/drc_windows/harq_part.txt: scripts/drc_window_check.py $(PART)/final.gds FORCE
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/drc_window_check.py --gds $(PART)/final.gds --top harq_part --windows "$(DRC_WINDOWS)" \
	    --deck $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc --reference $(DRC_REFERENCE) \
	    --out $(BUILD)/drc_windows/harq_part --threads 4 > $@.tmp || (cat $@.tmp; rm -f $@.tmp; exit 1)
	mv $@.tmp $@

# the floorplan check must fail on a floorplan that breaks its targets
test:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests

# Sign-off groups that need only the sources, run on every call because
# their inputs are the whole RTL, bench and configuration.
LEVELS := harq_part harq_top
bench: $(LEVELS:%=$(BUILD)/so_bench_%/verdict.txt)
$(BUILD)/so_bench_%/verdict.txt: FORCE
	@mkdir -p $(@D)
	signoff run signoff/$*.toml --only lock,design,bench,coverage --out $(BUILD)/so_bench_$* \
	    > $(BUILD)/so_bench_$*.log 2>&1 || (tail -60 $(BUILD)/so_bench_$*.log; exit 1)
	tail -1 $(BUILD)/so_bench_$*.log > $@

mutants: $(BUILD)/so_mutants_harq_top/verdict.txt
$(BUILD)/so_mutants_harq_top/verdict.txt: FORCE
	@mkdir -p $(@D)
	signoff run -j 4 signoff/harq_top.toml --only mutants --out $(BUILD)/so_mutants_harq_top \
	    > $(BUILD)/so_mutants_harq_top.log 2>&1 || (tail -60 $(BUILD)/so_mutants_harq_top.log; exit 1)
	tail -1 $(BUILD)/so_mutants_harq_top.log > $@

ci: mutants bench test $(PART)/8_detail_place.odb equivalence early check top-early

FORCE:

# Whole sign-off of each level, the partition first, since the top's run
# reads the partition's verdict on the same GDS. Each runs alone.
# A run compares its figures with the committed record in runs/signoff.csv.
# SIGNOFF_FLAGS=--record writes that record instead, on purpose, and
# SIGNOFF_FLAGS=--release compares it at the release bars.
SIGNOFF_CORES ?= 8
SIGNOFF_FLAGS ?=
.PHONY: signoff signoff-part signoff-top
signoff-part: $(BUILD)/signoff/harq_part.verdict
$(BUILD)/signoff/harq_part.verdict: $(PART)/final.gds $(ABSTRACT)/harq_part.lef $(ABSTRACT)/harq_part_SS.lib \
        $(ABSTRACT)/harq_part_TT.lib $(ABSTRACT)/harq_part_FF.lib FORCE
	@mkdir -p $(@D)
	signoff run -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) signoff/harq_part.toml > $(BUILD)/signoff/harq_part.log 2>&1; \
	    status=$$?; tail -1 $(BUILD)/signoff/harq_part.log > $@; exit $$status
signoff-top: $(BUILD)/signoff/harq_top.verdict
$(BUILD)/signoff/harq_top.verdict: $(BUILD)/signoff/harq_part.verdict $(TOP)/final.gds $(TOP)/bumps.toml FORCE
	signoff run -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) signoff/harq_top.toml > $(BUILD)/signoff/harq_top.log 2>&1; \
	    status=$$?; tail -1 $(BUILD)/signoff/harq_top.log > $@; exit $$status

# make signoff builds both levels to GDS, runs the sign-off of the partition
# and then of the top, and beside the top's run the project's own scripts,
# which need only the final layouts.
signoff: signoff-top gate flat-timing clock-report macro-slack vt-mix check check-top mutant-proofs

# Combinational paths from the input to the output ports of each level that
# ships, through cells and not through a register or macro, which the view
# check does not compare. The top follows each partition copy by the paths
# of the partition's own netlist. The hand-off and the view check fail on
# any such path.
COMB_ARCS := $(BUILD)/comb_arcs
COMB_ARCS_LIBS = $(addprefix --lib ,$(SS_LIBS)) $(addprefix --macro-lib ,$(MEMORY_LIBS))
.PHONY: comb-arcs
comb-arcs: $(COMB_ARCS)/harq_part.txt $(COMB_ARCS)/harq_top.txt
handoff view-check: comb-arcs
$(COMB_ARCS)/harq_part.txt: scripts/comb_arcs.py scripts/netlist.py $(HANDOFF_PART)/final.v
	@mkdir -p $(@D)
	$(PYTHON) scripts/comb_arcs.py --netlist $(HANDOFF_PART)/final.v --module harq_part $(COMB_ARCS_LIBS) \
	    --none --out $@.run > /dev/null || (grep "^arc" $@.run | head -20; tail -1 $@.run; exit 1)
	mv $@.run $@
$(COMB_ARCS)/harq_top.txt: scripts/comb_arcs.py scripts/netlist.py $(HANDOFF_PART)/final.v $(HANDOFF_TOP)/final.v
	@mkdir -p $(@D)
	$(PYTHON) scripts/comb_arcs.py --netlist $(HANDOFF_TOP)/final.v --module harq_top \
	    --block harq_part=$(HANDOFF_PART)/final.v $(COMB_ARCS_LIBS) \
	    --none --out $@.run > /dev/null || (grep "^arc" $@.run | head -20; tail -1 $@.run; exit 1)
	mv $@.run $@

# Reports that the repository keeps, each copied from the build on purpose
# as BUILT=COMMITTED.
RECORD_TIMING := $(TIMING)
DOCS_TABLES := bist_map.rst budgets_harq_part.rst budgets_harq_top.rst outline_harq_part.rst outline_harq_top.rst \
    pins_harq_part.rst pins_harq_top.rst scan_chains.rst scan_flops.txt
PICTURE_FILES := harq_part_placed.png harq_part_routed.png harq_top_placed.png harq_top_routed.png
RECORDS := $(RECORD_TIMING)/clock_trees.rst=runs/clock_trees.rst \
    $(foreach table,$(DOCS_TABLES),$(DOCS_GEN)/$(table)=doc/generated/$(table)) \
    $(foreach picture,$(PICTURE_FILES),$(PICTURES)/$(picture)=doc/images/$(picture))
.PHONY: records
# Nothing is copied unless every named report is built.
records:
	@for record in $(RECORDS); do \
	    [ -f $${record%%=*} ] || { echo "records: $${record%%=*} is not built"; exit 1; }; \
	done
	@for record in $(RECORDS); do \
	    cp $${record%%=*} $${record#*=} && echo "$${record%%=*} -> $${record#*=}"; \
	done
