# cells that each level's layout added to its synthesized netlist, by cause
# and by the layout stage that added them
CELL_GROWTH := $(BUILD)/cell_growth
CELL_GROWTH_RUN ?= layout-$(shell git rev-parse --short HEAD)
TOP_GROWTH_RUN ?= $(CELL_GROWTH_RUN)
PART_GROWTH_RUN ?= $(CELL_GROWTH_RUN)
GROWTH_TOP := $(BUILD)/harq_top
GROWTH_KIT := $(FLOW_HOME)/platforms/asap7/lef
GROWTH_LEFS := $(GROWTH_KIT)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(GROWTH_KIT)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TOP_GROWTH_STAGES := 4_scan_swap 5_global_place 6_scan_stitch 7_detail_place 8_cts 9_global_route 10_detail_route \
    10_eco final
PART_GROWTH_STAGES := 5_scan_swap 6_global_place 7_scan_stitch 8_detail_place 9_cts 10_global_route 11_detail_route \
    12_eco final

.PHONY: cell-growth unit-cells

# $(call cell_growth,LEVEL,RESULTS,SYNTH,STAGES,DEF,LEFS,RUN)
define cell_growth
$(CELL_GROWTH)/$(1).rst: scripts/cell_growth.py $(3)/$(1).v $(3)/summary.txt $(4:%=$(2)/%.odb) $(2)/$(5).odb
	@mkdir -p $$(@D)
	$(PYTHON) scripts/cell_growth.py --level $(1) --run "$(7)" --synth $(3)/$(1).v \
	    --synth-cells $$$$(awk '$$$$1 == "cells" { print $$$$2 }' $(3)/summary.txt) \
	    $(foreach stage,$(4),--stage $(stage)=$(2)/$(stage).v) --def $(2)/$(5).def \
	    $(addprefix --lef ,$(GROWTH_LEFS) $(6)) --out $$@ > $(CELL_GROWTH)/$(1).log || (tail -5 $(CELL_GROWTH)/$(1).log; exit 1)
endef

cell-growth: $(CELL_GROWTH)/harq_top.rst $(CELL_GROWTH)/harq_part.rst
$(eval $(call cell_growth,harq_top,$(GROWTH_TOP),$(GROWTH_TOP)/synth,$(TOP_GROWTH_STAGES),10_eco,\
    $(PART)/abstract/harq_part.lef,$(TOP_GROWTH_RUN)))
$(eval $(call cell_growth,harq_part,$(PART),$(PART)/synth,$(PART_GROWTH_STAGES),12_eco,\
    $(foreach memory,fakeram_256x64 fakeram7_256x32 fakeregfile_64x64,$(GROWTH_KIT)/$(memory).lef),$(PART_GROWTH_RUN)))

# cells of each RTL unit in the synthesized and the final netlist
unit-cells: $(CELL_GROWTH)/units_harq_top.txt $(CELL_GROWTH)/units_harq_part.txt
$(CELL_GROWTH)/units_harq_top.txt: scripts/unit_cells.py scripts/cell_growth.py $(GROWTH_TOP)/synth/harq_top.v \
        $(GROWTH_TOP)/final.odb
	@mkdir -p $(@D)
	$(PYTHON) scripts/unit_cells.py --level harq_top --netlist synthesis=$(GROWTH_TOP)/synth/harq_top.v \
	    --netlist final=$(GROWTH_TOP)/final.v $(addprefix --lef ,$(GROWTH_LEFS) $(PART)/abstract/harq_part.lef) --out $@
$(CELL_GROWTH)/units_harq_part.txt: scripts/unit_cells.py scripts/cell_growth.py $(PART)/synth/harq_part.v $(PART)/final.odb
	@mkdir -p $(@D)
	$(PYTHON) scripts/unit_cells.py --level harq_part --netlist synthesis=$(PART)/synth/harq_part.v \
	    --netlist final=$(PART)/final.v \
	    $(addprefix --lef ,$(GROWTH_LEFS) $(foreach memory,fakeram_256x64 fakeram7_256x32 fakeregfile_64x64,$(GROWTH_KIT)/$(memory).lef)) \
	    --out $@
