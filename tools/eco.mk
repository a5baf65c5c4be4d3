# Functional ECOs (their settings in eco/*.mk, in the order of ECOS), each on
# a copy of the routed partition that it starts from: the frozen one, or the
# one of the ECO named as its base. For each: the patched sources, their
# synthesis with gatesyn, the patched netlist, laypnr's ECO stage, the
# partition's views and the top's GDS with the changed partition. The frozen
# build stays as it is.

# $(1) is the ECO's name, $(2) the build folder it starts from.
define functional_eco
$(1)_DIR := $(BUILD)/eco_$(1)
$(1)_PART := $$($(1)_DIR)/harq_part
$(1)_TOP := $$($(1)_DIR)/harq_top
$(1)_SRC := $$($(1)_DIR)/src
$(1)_PART_RTL := $$(PART_RTL:rtl/%=$$($(1)_SRC)/rtl/%)
$(1)_VIEWS := $$($(1)_PART)/abstract/harq_part.lef \
    $$(foreach corner,SS TT FF,$$($(1)_PART)/abstract/harq_part_$$(corner).lib)
$(1)_START_PART := $$(if $$($(1)_BASE),$(BUILD)/eco_$$($(1)_BASE)/harq_part,$$(PART))
$(1)_START_TOP := $$(if $$($(1)_BASE),$(BUILD)/eco_$$($(1)_BASE)/harq_top,$(BUILD)/harq_top)
$(1)_START_SYNTH := $$(if $$($(1)_BASE),$(BUILD)/eco_$$($(1)_BASE)/synth/harq_part_patched.v,$$(PART_SYNTH)/harq_part.v)
$(1)_CONES := $$(foreach register,$$($(1)_REGISTERS),--register '$$(register)') \
    $$(foreach pair,$$($(1)_RENAMES),--rename '$$(pair)') $$($(1)_CHANGED)

.PHONY: eco-$(1) eco-signoff-$(1) eco-signoff-$(1)-part eco-signoff-$(1)-top eco-scripts-$(1) \
    eco-test-$(1) eco-bench-$(1)
eco-$(1): $$($(1)_PART)/final.gds $$($(1)_VIEWS) $$($(1)_TOP)/final.gds $$($(1)_DIR)/synth/harq_part_patched.v

# sources with the patches applied in order, and the levels' design files
# pointed at them
$$($(1)_DIR)/src.sum: $$($(1)_PATCHES) $$(RTL) $$(wildcard tb/*.sv tb/*.svh tests/*.py) model/harq_ref.py \
        designs/harq_part.json designs/harq_top.json FORCE
	@mkdir -p $$(@D)
	@$$(stamp)
$$($(1)_SRC)/patched: $$($(1)_DIR)/src.sum
	rm -rf $$($(1)_SRC) && mkdir -p $$($(1)_SRC)/designs
	cp -r rtl tb model tests $$($(1)_SRC)/
	for patch in $$($(1)_PATCHES); do \
	    patch -d $$($(1)_SRC) -p1 --no-backup-if-mismatch --quiet < $$$$patch || exit 1; \
	done
	for level in harq_part harq_top; do \
	    sed -E 's#"(rtl|tb|model)/#"$$($(1)_SRC)/\1/#; s#^( *)"tb"#\1"$$($(1)_SRC)/tb"#' designs/$$$$level.json \
	        > $$($(1)_SRC)/designs/$$$$level.json; \
	done
	touch $$@
$$($(1)_PART_RTL): $$($(1)_SRC)/patched ;

# the patched bench, run through the top, which tests every partition copy,
# and the patched reference model's tests
eco-bench-$(1): $$($(1)_DIR)/so_bench/verdict.txt
$$($(1)_DIR)/so_bench/verdict.txt: $$($(1)_SRC)/patched FORCE
	@mkdir -p $$(@D)
	signoff run signoff/harq_top_$(1).toml --only lock,design,bench,coverage --out $$($(1)_DIR)/so_bench \
	    > $$($(1)_DIR)/so_bench.log 2>&1 || (tail -60 $$($(1)_DIR)/so_bench.log; exit 1)
	tail -1 $$($(1)_DIR)/so_bench.log > $$@
eco-test-$(1): $$($(1)_SRC)/patched
	cd $$($(1)_SRC) && $$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_ref_model.py

$$($(1)_DIR)/synth/harq_part.v: $$($(1)_SRC)/patched tools/synth.tcl $$(PART_LAYOUT_SDC)
	@mkdir -p $$(@D)
	gatesyn --run-record $$(@D)/run.json tools/synth.tcl top=harq_part out=$$(@D) \
	    sdc=constraints/harq_part/layout.sdc reset=rst files="$$($(1)_PART_RTL)" \
	    $$(if $$($(1)_UNGATED),ungated="$$($(1)_UNGATED)") > $$(@D)/synth.log 2>&1 \
	    || (tail -30 $$(@D)/synth.log; exit 1)

# the starting layout's netlist with the changed endpoints' inputs copied in
$$($(1)_DIR)/patched.v $$($(1)_PART)/scan/chains.txt &: flow/eco_netlist.py scripts/netlist.py \
        $$($(1)_DIR)/synth/harq_part.v $$($(1)_START_PART)/final.v $$($(1)_START_PART)/scan/chains.txt eco/$(1).mk
	@mkdir -p $$($(1)_PART)/scan
	$$(PYTHON) flow/eco_netlist.py --layout $$($(1)_START_PART)/final.v --synth $$($(1)_DIR)/synth/harq_part.v \
	    --module harq_part --models $$(CELL_MODELS) --macro-models $$(MACRO_MODELS) --prefix $$($(1)_PREFIX) \
	    $$($(1)_CONES) --chains $$($(1)_START_PART)/scan/chains.txt $$($(1)_PART)/scan/chains.txt \
	    --out $$($(1)_DIR)/patched.v > $$($(1)_DIR)/patched.log

# The starting synthesis with the same cones copied in is the reference of
# the equivalence check: its other logic is the layout's own, whereas a
# whole new synthesis restructures it, and some of it then goes unproved.
$$($(1)_DIR)/synth/harq_part_patched.v: flow/eco_netlist.py scripts/netlist.py $$($(1)_DIR)/synth/harq_part.v \
        $$($(1)_START_SYNTH) eco/$(1).mk
	$$(PYTHON) flow/eco_netlist.py --layout $$($(1)_START_SYNTH) --synth $$($(1)_DIR)/synth/harq_part.v \
	    --module harq_part --models $$(CELL_MODELS) --macro-models $$(MACRO_MODELS) --prefix $$($(1)_PREFIX) \
	    $$($(1)_CONES) --out $$@ > $$($(1)_DIR)/synth/patched.log

# laypnr's stage on a copy of the starting routed database
$$($(1)_PART)/0_start.odb: $$($(1)_START_PART)/final.odb
	@mkdir -p $$(@D)
	cp $$< $$@
$$($(1)_PART)/final.sum: flow/part/functional_eco.tcl flow/part/route_settings.tcl flow/part/settings.tcl \
        $$(PART_LAYOUT_SDC) tools/hooks/functional_eco.tcl tools/hooks/routed_repair.tcl \
        $$($(1)_PART)/0_start.odb $$($(1)_DIR)/patched.v eco/$(1).mk $$($(1)_HOOKS) FORCE
	@$$(stamp)
$$($(1)_PART)/final.odb: $$($(1)_PART)/final.sum
	@mkdir -p $$($(1)_PART)/logs
	RESULTS=$$($(1)_PART) ECO_NETLIST=$$($(1)_DIR)/patched.v ECO_KEEP_PLACES=$$($(1)_KEEP_PLACES) \
	    FLOW_HOOKS="tools/hooks/routed_repair.tcl tools/hooks/functional_eco.tcl $$($(1)_HOOKS)" \
	    laypnr -exit flow/part/functional_eco.tcl > $$($(1)_PART)/logs/eco.log 2>&1 \
	    || (tail -30 $$($(1)_PART)/logs/eco.log; exit 1)
$$($(1)_PART)/final.def $$($(1)_PART)/final.v $$($(1)_PART)/final.spef: $$($(1)_PART)/final.odb ;

$$($(1)_PART)/final.gds: flow/gds.py $$($(1)_PART)/final.odb
	$$(PYTHON_EXE) flow/gds.py --def $$($(1)_PART)/final.def --tech $$(KIT)/KLayout/asap7.lyt \
	    $$(addprefix --lef ,$$(KIT_LEFS) $$(MEMORY_LEFS)) $$(addprefix --cells ,$$(KIT_GDS)) \
	    --allow-empty fakeram --allow-empty fakeregfile --out $$@ > $$($(1)_PART)/logs/gds.log 2>&1 \
	    || (tail -20 $$($(1)_PART)/logs/gds.log; exit 1)

$$($(1)_PART)/abstract/harq_part_%.lib: flow/part/abstract.tcl $$(wildcard constraints/harq_part/*.sdc) \
        $$($(1)_PART)/final.odb
	@mkdir -p $$(@D)
	CORNER=$$* RESULTS=$$($(1)_PART) laypnr -exit flow/part/abstract.tcl \
	    > $$($(1)_PART)/logs/abstract_$$*.log 2>&1 || (tail -30 $$($(1)_PART)/logs/abstract_$$*.log; exit 1)
$$($(1)_PART)/abstract/harq_part.lef: $$($(1)_PART)/abstract/harq_part_SS.lib ;

# The top's own logic is unchanged: its routed database is timed with the
# changed partition's views, and repaired only where they leave a miss. Its
# GDS holds the changed partition.
$$($(1)_TOP)/0_start.odb: $$($(1)_START_TOP)/final.odb
	@mkdir -p $$(@D)
	cp $$< $$@
$$($(1)_TOP)/final.sum: flow/top/functional_eco.tcl flow/top/route_settings.tcl flow/top/settings.tcl \
        $$(filter-out %/abstract.sdc,$$(wildcard constraints/harq_top/*.sdc)) tools/top_stage.tcl \
        tools/hooks/top_routed_repair.tcl $$($(1)_VIEWS) $$($(1)_TOP)/0_start.odb FORCE
	@$$(stamp)
$$($(1)_TOP)/final.odb: $$($(1)_TOP)/final.sum
	@mkdir -p $$($(1)_TOP)/logs
	STAGE_SCRIPT=flow/top/functional_eco.tcl STAGE_CHECKS="$$(ROUTED_CHECKS)" ROUTED_REPAIR=$$(TOP_REPAIR_HOOK) \
	    RESULTS=$$($(1)_TOP) PART_ABSTRACT=$$($(1)_PART)/abstract NETLIST=$$(TOP_SYNTH)/harq_top.v \
	    laypnr --run-record $$($(1)_TOP)/logs/final.json -exit tools/top_stage.tcl \
	    > $$($(1)_TOP)/logs/final.log 2>&1 || (tail -30 $$($(1)_TOP)/logs/final.log; exit 1)
$$($(1)_TOP)/final.def $$($(1)_TOP)/final.v $$($(1)_TOP)/final.spef: $$($(1)_TOP)/final.odb ;

$$($(1)_TOP)/final.gds: flow/gds.py $$($(1)_TOP)/final.odb $$($(1)_PART)/final.gds $$($(1)_PART)/abstract/harq_part.lef
	$$(PYTHON_EXE) flow/gds.py --def $$($(1)_TOP)/final.def --tech $$(TOP_KIT)/KLayout/asap7.lyt \
	    $$(addprefix --lef ,$$(TOP_KIT_LEFS) $$($(1)_PART)/abstract/harq_part.lef) $$(addprefix --cells ,$$(TOP_KIT_GDS)) \
	    --block harq_part=$$($(1)_PART)/final.gds --allow-empty fakeram --allow-empty fakeregfile \
	    --out $$@ > $$($(1)_TOP)/logs/gds.log 2>&1 || (tail -20 $$($(1)_TOP)/logs/gds.log; exit 1)

# Sign-off of the changed partition, then of the top that holds it, each
# with its own configuration and each alone.
eco-signoff-$(1): eco-signoff-$(1)-top eco-scripts-$(1)
eco-signoff-$(1)-part: $(BUILD)/signoff/harq_part_$(1).verdict
$(BUILD)/signoff/harq_part_$(1).verdict: $$($(1)_PART)/final.gds $$($(1)_VIEWS) $$($(1)_SRC)/patched \
        $$($(1)_DIR)/synth/harq_part_patched.v FORCE
	@mkdir -p $$(@D)
	signoff run -j $$(SIGNOFF_CORES) $$(SIGNOFF_FLAGS) signoff/harq_part_$(1).toml \
	    > $(BUILD)/signoff/harq_part_$(1).log 2>&1; \
	    status=$$$$?; tail -1 $(BUILD)/signoff/harq_part_$(1).log > $$@; exit $$$$status
eco-signoff-$(1)-top: $(BUILD)/signoff/harq_top_$(1).verdict
$(BUILD)/signoff/harq_top_$(1).verdict: $(BUILD)/signoff/harq_part_$(1).verdict $$($(1)_TOP)/final.gds FORCE
	signoff run -j $$(SIGNOFF_CORES) $$(SIGNOFF_FLAGS) signoff/harq_top_$(1).toml \
	    > $(BUILD)/signoff/harq_top_$(1).log 2>&1; \
	    status=$$$$?; tail -1 $(BUILD)/signoff/harq_top_$(1).log > $$@; exit $$$$status

# The project's own scripts on both levels of the ECO. The floorplan and
# scan checks read its routed layouts.
eco-scripts-$(1): $$($(1)_PART)/final.v $$($(1)_PART)/final.spef $$($(1)_PART)/final.def $$($(1)_PART)/scan/chains.txt \
        $$($(1)_TOP)/final.v $$($(1)_TOP)/final.spef $$($(1)_TOP)/final.def
	$$(MAKE) gate flat-timing clock-report macro-slack vt-mix check check-top GATE=$$($(1)_DIR)/gate TIMING=$$($(1)_DIR)/timing \
	    CHECK_PART_DEF=$$($(1)_PART)/final.def CHECK_PART_CHAINS=$$($(1)_PART)/scan/chains.txt \
	    CHECK_TOP_DEF=$$($(1)_TOP)/final.def CHECK_FLOORPLAN=$$($(1)_DIR)/checks/floorplan.txt \
	    CHECK_ROW=$$($(1)_DIR)/checks/row.txt \
	    GATE_PART_NETLIST=$$($(1)_PART)/final.v GATE_PART_SPEF=$$($(1)_PART)/final.spef \
	    GATE_PART_CHAINS=$$($(1)_PART)/scan/chains.txt TIMING_PART_NETLIST=$$($(1)_PART)/final.v \
	    TIMING_PART_SPEF=$$($(1)_PART)/final.spef TIMING_PART_DEF=$$($(1)_PART)/final.def \
	    GATE_TOP_NETLIST=$$($(1)_TOP)/final.v GATE_TOP_SPEF=$$($(1)_TOP)/final.spef \
	    TIMING_TOP_NETLIST=$$($(1)_TOP)/final.v TIMING_TOP_SPEF=$$($(1)_TOP)/final.spef \
	    TIMING_TOP_DEF=$$($(1)_TOP)/final.def
endef

$(foreach eco,$(ECOS),$(eval $(call functional_eco,$(eco))))

# every ECO, their sign-off one ECO after the other, and for CI the bench
# and model tests of the last, whose patches include those of the ones
# before it
ECO_LAST := $(lastword $(ECOS))
.PHONY: eco eco-signoff eco-bench eco-test
eco: $(addprefix eco-,$(ECOS))
eco-signoff:
	for eco in $(ECOS); do $(MAKE) eco-signoff-$$eco || exit 1; done
eco-bench: eco-bench-$(ECO_LAST)
eco-test: eco-test-$(ECO_LAST)
