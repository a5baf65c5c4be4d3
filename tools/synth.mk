# synthesis with gatesyn, at the slow corner, both levels
TOP_SYNTH := $(BUILD)/harq_top/synth
HARQ_TOP_SDC ?= constraints/harq_top/func.sdc
HARQ_TOP_SDC_FILES ?= $(wildcard constraints/harq_top/*.sdc)

synth: $(PART_SYNTH)/harq_part.v $(TOP_SYNTH)/harq_top.v

$(PART_SYNTH)/inputs.sum: tools/synth.tcl $(PART_RTL) $(PART_LAYOUT_SDC) FORCE
	@$(stamp)
$(PART_SYNTH)/harq_part.v: $(PART_SYNTH)/inputs.sum
	@mkdir -p $(@D)
	gatesyn --run-record $(@D)/run.json tools/synth.tcl top=harq_part out=$(@D) \
	    sdc=constraints/harq_part/layout.sdc reset=rst files="$(PART_RTL)" > $(@D)/synth.log 2>&1 \
	    || (tail -30 $(@D)/synth.log; exit 1)
$(PART_SYNTH)/summary.txt: $(PART_SYNTH)/harq_part.v ;

# The partitions stay black boxes at the top level.
$(TOP_SYNTH)/inputs.sum: tools/synth.tcl $(RTL) $(HARQ_TOP_SDC_FILES) FORCE
	@$(stamp)
$(TOP_SYNTH)/harq_top.v: $(TOP_SYNTH)/inputs.sum
	@mkdir -p $(@D)
	gatesyn --run-record $(@D)/run.json tools/synth.tcl top=harq_top out=$(@D) \
	    sdc=$(HARQ_TOP_SDC) reset="rst_n reg_rst_n" blackbox=harq_part files="$(RTL)" > $(@D)/synth.log 2>&1 \
	    || (tail -30 $(@D)/synth.log; exit 1)
$(TOP_SYNTH)/summary.txt: $(TOP_SYNTH)/harq_top.v ;
