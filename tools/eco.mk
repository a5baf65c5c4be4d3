# A functional ECO (its settings in eco/*.mk) on a copy of the frozen routed
# partition: the patched sources, their synthesis with gatesyn, the patched
# netlist, laypnr's ECO stage, the partition's views and the top's GDS with
# the changed partition. The frozen build stays as it is.
ECO_PART := $(ECO)/harq_part
ECO_TOP := $(ECO)/harq_top
ECO_SRC := $(ECO)/src
ECO_PART_RTL := $(PART_RTL:rtl/%=$(ECO_SRC)/rtl/%)
ECO_VIEWS := $(ECO_PART)/abstract/harq_part.lef $(foreach corner,SS TT FF,$(ECO_PART)/abstract/harq_part_$(corner).lib)

.PHONY: eco eco-signoff eco-signoff-part eco-signoff-top eco-scripts eco-test eco-bench
eco: $(ECO_PART)/final.gds $(ECO_VIEWS) $(ECO_TOP)/final.gds $(ECO)/synth/harq_part_patched.v

# sources with the patch applied, and the levels' design files pointed at them
$(ECO)/src.sum: $(ECO_PATCH) $(RTL) $(wildcard tb/*.sv tb/*.svh tests/*.py) model/harq_ref.py \
        designs/harq_part.json designs/harq_top.json FORCE
	@mkdir -p $(@D)
	@$(stamp)
$(ECO_SRC)/patched: $(ECO)/src.sum
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/designs
	cp -r rtl tb model tests $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --quiet < $(ECO_PATCH)
	for level in harq_part harq_top; do \
	    sed -E 's#"(rtl|tb|model)/#"$(ECO_SRC)/\1/#; s#^( *)"tb"#\1"$(ECO_SRC)/tb"#' designs/$$level.json \
	        > $(ECO_SRC)/designs/$$level.json; \
	done
	touch $@
$(ECO_PART_RTL): $(ECO_SRC)/patched ;

# for CI: the patched bench, run through the top, which tests every
# partition copy, and the patched reference model's tests
eco-bench: $(ECO)/so_bench/verdict.txt
$(ECO)/so_bench/verdict.txt: $(ECO_SRC)/patched FORCE
	@mkdir -p $(@D)
	signoff run signoff/harq_top_new_data.toml --only lock,design,bench,coverage --out $(ECO)/so_bench \
	    > $(ECO)/so_bench.log 2>&1 || (tail -60 $(ECO)/so_bench.log; exit 1)
	tail -1 $(ECO)/so_bench.log > $@
eco-test: $(ECO_SRC)/patched
	cd $(ECO_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider tests/test_ref_model.py

$(ECO)/synth/harq_part.v: $(ECO_SRC)/patched tools/synth.tcl $(PART_LAYOUT_SDC)
	@mkdir -p $(@D)
	gatesyn --run-record $(@D)/run.json tools/synth.tcl top=harq_part out=$(@D) \
	    sdc=constraints/harq_part/layout.sdc reset=rst files="$(ECO_PART_RTL)" > $(@D)/synth.log 2>&1 \
	    || (tail -30 $(@D)/synth.log; exit 1)

# the frozen layout's netlist with the changed registers' inputs copied in
$(ECO)/patched.v $(ECO_PART)/scan/chains.txt &: flow/eco_netlist.py scripts/netlist.py $(ECO)/synth/harq_part.v \
        $(PART)/final.v $(PART)/scan/chains.txt $(wildcard eco/*.mk)
	@mkdir -p $(ECO_PART)/scan
	$(PYTHON) flow/eco_netlist.py --layout $(PART)/final.v --synth $(ECO)/synth/harq_part.v --module harq_part \
	    --models $(CELL_MODELS) --macro-models $(MACRO_MODELS) --prefix eco_ \
	    $(foreach register,$(ECO_REGISTERS),--register '$(register)') \
	    $(foreach pair,$(ECO_RENAMES),--rename '$(pair)') \
	    --chains $(PART)/scan/chains.txt $(ECO_PART)/scan/chains.txt --out $(ECO)/patched.v > $(ECO)/patched.log

# The frozen synthesis with the same cones copied in is the reference of the
# equivalence check: its other logic is the frozen layout's own, whereas a
# whole new synthesis restructures it, and some of it then goes unproved.
$(ECO)/synth/harq_part_patched.v: flow/eco_netlist.py scripts/netlist.py $(ECO)/synth/harq_part.v \
        $(PART_SYNTH)/harq_part.v $(wildcard eco/*.mk)
	$(PYTHON) flow/eco_netlist.py --layout $(PART_SYNTH)/harq_part.v --synth $(ECO)/synth/harq_part.v --module harq_part \
	    --models $(CELL_MODELS) --macro-models $(MACRO_MODELS) --prefix eco_ \
	    $(foreach register,$(ECO_REGISTERS),--register '$(register)') \
	    $(foreach pair,$(ECO_RENAMES),--rename '$(pair)') --out $@ > $(ECO)/synth/patched.log

# laypnr's stage on a copy of the frozen routed database
$(ECO_PART)/0_start.odb: $(PART)/final.odb
	@mkdir -p $(@D)
	cp $< $@
$(ECO_PART)/final.sum: flow/part/functional_eco.tcl flow/part/route_settings.tcl flow/part/settings.tcl $(PART_LAYOUT_SDC) \
        tools/hooks/functional_eco.tcl tools/hooks/routed_repair.tcl $(ECO_PART)/0_start.odb $(ECO)/patched.v FORCE
	@$(stamp)
$(ECO_PART)/final.odb: $(ECO_PART)/final.sum
	@mkdir -p $(ECO_PART)/logs
	RESULTS=$(ECO_PART) ECO_NETLIST=$(ECO)/patched.v \
	    FLOW_HOOKS="tools/hooks/routed_repair.tcl tools/hooks/functional_eco.tcl" \
	    laypnr -exit flow/part/functional_eco.tcl > $(ECO_PART)/logs/eco.log 2>&1 \
	    || (tail -30 $(ECO_PART)/logs/eco.log; exit 1)
$(ECO_PART)/final.def $(ECO_PART)/final.v $(ECO_PART)/final.spef: $(ECO_PART)/final.odb ;

$(ECO_PART)/final.gds: flow/gds.py $(ECO_PART)/final.odb
	$(PYTHON_EXE) flow/gds.py --def $(ECO_PART)/final.def --tech $(KIT)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(KIT_LEFS) $(MEMORY_LEFS)) $(addprefix --cells ,$(KIT_GDS)) \
	    --allow-empty fakeram --allow-empty fakeregfile --out $@ > $(ECO_PART)/logs/gds.log 2>&1 \
	    || (tail -20 $(ECO_PART)/logs/gds.log; exit 1)

$(ECO_PART)/abstract/harq_part_%.lib: flow/part/abstract.tcl $(wildcard constraints/harq_part/*.sdc) $(ECO_PART)/final.odb
	@mkdir -p $(@D)
	CORNER=$* RESULTS=$(ECO_PART) laypnr -exit flow/part/abstract.tcl \
	    > $(ECO_PART)/logs/abstract_$*.log 2>&1 || (tail -30 $(ECO_PART)/logs/abstract_$*.log; exit 1)
$(ECO_PART)/abstract/harq_part.lef: $(ECO_PART)/abstract/harq_part_SS.lib ;

# The top's own logic is unchanged: its routed database is timed with the
# changed partition's views, and repaired only where they leave a miss. Its
# GDS holds the changed partition.
$(ECO_TOP)/0_start.odb: $(BUILD)/harq_top/final.odb
	@mkdir -p $(@D)
	cp $< $@
$(ECO_TOP)/final.sum: flow/top/functional_eco.tcl flow/top/route_settings.tcl flow/top/settings.tcl \
        $(filter-out %/abstract.sdc,$(wildcard constraints/harq_top/*.sdc)) tools/top_stage.tcl \
        tools/hooks/top_routed_repair.tcl $(ECO_VIEWS) $(ECO_TOP)/0_start.odb FORCE
	@$(stamp)
$(ECO_TOP)/final.odb: $(ECO_TOP)/final.sum
	@mkdir -p $(ECO_TOP)/logs
	STAGE_SCRIPT=flow/top/functional_eco.tcl STAGE_CHECKS="$(ROUTED_CHECKS)" ROUTED_REPAIR=$(TOP_REPAIR_HOOK) \
	    RESULTS=$(ECO_TOP) PART_ABSTRACT=$(ECO_PART)/abstract NETLIST=$(TOP_SYNTH)/harq_top.v \
	    laypnr --run-record $(ECO_TOP)/logs/final.json -exit tools/top_stage.tcl > $(ECO_TOP)/logs/final.log 2>&1 \
	    || (tail -30 $(ECO_TOP)/logs/final.log; exit 1)
$(ECO_TOP)/final.def $(ECO_TOP)/final.v $(ECO_TOP)/final.spef: $(ECO_TOP)/final.odb ;

$(ECO_TOP)/final.gds: flow/gds.py $(ECO_TOP)/final.odb $(ECO_PART)/final.gds $(ECO_PART)/abstract/harq_part.lef
	$(PYTHON_EXE) flow/gds.py --def $(ECO_TOP)/final.def --tech $(TOP_KIT)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(TOP_KIT_LEFS) $(ECO_PART)/abstract/harq_part.lef) $(addprefix --cells ,$(TOP_KIT_GDS)) \
	    --block harq_part=$(ECO_PART)/final.gds --allow-empty fakeram --allow-empty fakeregfile \
	    --out $@ > $(ECO_TOP)/logs/gds.log 2>&1 || (tail -20 $(ECO_TOP)/logs/gds.log; exit 1)

# Sign-off of the changed partition, then of the top that holds it, each
# with its own configuration; each runs alone.
eco-signoff: eco-signoff-top eco-scripts
eco-signoff-part: $(BUILD)/signoff/harq_part_new_data.verdict
$(BUILD)/signoff/harq_part_new_data.verdict: $(ECO_PART)/final.gds $(ECO_VIEWS) $(ECO_SRC)/patched \
        $(ECO)/synth/harq_part_patched.v FORCE
	@mkdir -p $(@D)
	signoff run -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) signoff/harq_part_new_data.toml \
	    > $(BUILD)/signoff/harq_part_new_data.log 2>&1; \
	    status=$$?; tail -1 $(BUILD)/signoff/harq_part_new_data.log > $@; exit $$status
eco-signoff-top: $(BUILD)/signoff/harq_top_new_data.verdict
$(BUILD)/signoff/harq_top_new_data.verdict: $(BUILD)/signoff/harq_part_new_data.verdict $(ECO_TOP)/final.gds FORCE
	signoff run -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) signoff/harq_top_new_data.toml \
	    > $(BUILD)/signoff/harq_top_new_data.log 2>&1; \
	    status=$$?; tail -1 $(BUILD)/signoff/harq_top_new_data.log > $@; exit $$status

# the project's own scripts on both levels of the ECO
eco-scripts: $(ECO_PART)/final.v $(ECO_PART)/final.spef $(ECO_PART)/scan/chains.txt $(ECO_TOP)/final.v $(ECO_TOP)/final.spef
	$(MAKE) gate flat-timing macro-slack vt-mix GATE=$(ECO)/gate TIMING=$(ECO)/timing \
	    GATE_PART_NETLIST=$(ECO_PART)/final.v GATE_PART_SPEF=$(ECO_PART)/final.spef \
	    GATE_PART_CHAINS=$(ECO_PART)/scan/chains.txt TIMING_PART_NETLIST=$(ECO_PART)/final.v \
	    TIMING_PART_SPEF=$(ECO_PART)/final.spef TIMING_PART_DEF=$(ECO_PART)/final.def \
	    GATE_TOP_NETLIST=$(ECO_TOP)/final.v GATE_TOP_SPEF=$(ECO_TOP)/final.spef \
	    TIMING_TOP_NETLIST=$(ECO_TOP)/final.v TIMING_TOP_SPEF=$(ECO_TOP)/final.spef TIMING_TOP_DEF=$(ECO_TOP)/final.def
