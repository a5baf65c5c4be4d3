# the top level's layout with laypnr, through placement, with the eight
# partitions as hard macros from their abstract
TOP := $(BUILD)/harq_top
TOP_SETTINGS := flow/top/settings.tcl
TOP_SDC := $(wildcard constraints/harq_top/*.sdc)
PART_ABSTRACT := $(PART)/abstract
PART_VIEWS := $(PART_ABSTRACT)/harq_part.lef $(PART_ABSTRACT)/harq_part_SS.lib $(PART_ABSTRACT)/harq_part_TT.lib \
    $(PART_ABSTRACT)/harq_part_FF.lib
TOP_LAYPNR := RESULTS=$(TOP) PART_ABSTRACT=$(PART_ABSTRACT) NETLIST=$(TOP_SYNTH)/harq_top.v laypnr --run-record

.PHONY: top top-picture top-early
top: $(TOP)/7_detail_place.odb $(TOP)/reports/timing.txt $(TOP)/bumps.toml

# $(call top_stage,NAME,SCRIPT,INPUTS[,CHECKS]): one laypnr session,
# restarted from the stage before, with its stamp, database, DEF, log and
# run record. CHECKS names the end checks that apply at that stage.
define top_stage
$(TOP)/$(1).sum: flow/top/$(2).tcl $(TOP_SETTINGS) $(TOP_SDC) tools/top_stage.tcl $(3) FORCE
	@$$(stamp)
$(TOP)/$(1).odb: $(TOP)/$(1).sum
	@mkdir -p $(TOP)/logs
	STAGE_SCRIPT=flow/top/$(2).tcl STAGE_CHECKS="$(4)" $(TOP_LAYPNR) $(TOP)/logs/$(1).json -exit tools/top_stage.tcl \
	    > $(TOP)/logs/$(1).log 2>&1 || (tail -30 $(TOP)/logs/$(1).log; exit 1)
endef

# Until the cells are legal they miss the rails, and the scan inputs are
# untimed until the chains are stitched. Detailed placement ends on all
# checks that apply before the clock tree.
UNPLACED_CHECKS := clocked
STITCHED_CHECKS := clocked timed

$(eval $(call top_stage,1_floorplan,floorplan,$(TOP_SYNTH)/harq_top.v $(PART_VIEWS)))
$(eval $(call top_stage,2_pins,pins,$(TOP)/1_floorplan.odb))
$(eval $(call top_stage,3_pdn,pdn,$(TOP)/2_pins.odb))
$(eval $(call top_stage,4_scan_swap,scan_swap,$(TOP)/3_pdn.odb))
$(eval $(call top_stage,5_global_place,global_place,$(TOP)/4_scan_swap.odb,$(UNPLACED_CHECKS)))
$(eval $(call top_stage,6_scan_stitch,scan_stitch,$(TOP)/5_global_place.odb,$(STITCHED_CHECKS)))
$(eval $(call top_stage,7_detail_place,detail_place,$(TOP)/6_scan_stitch.odb))

$(TOP)/scan/chains.txt: $(TOP)/6_scan_stitch.odb ;
$(TOP)/7_detail_place.def $(TOP)/7_detail_place.v: $(TOP)/7_detail_place.odb ;

# bump feed points on the mesh, for sign-off's power sources
$(TOP)/bumps.toml: flow/top_bumps.py $(TOP)/3_pdn.odb
	$(PYTHON) flow/top_bumps.py $(TOP)/3_pdn.def $@

# slow-corner timing of the placed top in each mode
$(TOP)/reports/timing.txt: flow/top/report.tcl $(TOP_SDC) $(TOP)/7_detail_place.odb
	@mkdir -p $(@D)
	for mode in func shift mbist; do \
	    MODE=$$mode STAGE_SCRIPT=flow/top/report.tcl STAGE_CHECKS="$(STITCHED_CHECKS)" \
	        $(TOP_LAYPNR) $(TOP)/logs/report_$$mode.json -exit tools/top_stage.tcl \
	        > $(TOP)/logs/report_$$mode.log 2>&1 || (tail -30 $(TOP)/logs/report_$$mode.log; exit 1); \
	done
	head -3 $(TOP)/reports/7_{func,shift,mbist}.txt > $@

# picture of the placed top, drawn by OpenROAD's GUI without a screen
top-picture: doc/images/harq_top_placed.png
doc/images/harq_top_placed.png: flow/top/picture.tcl $(TOP)/7_detail_place.odb
	@mkdir -p $(@D)
	PICTURE_DEF=$(TOP)/7_detail_place.def PICTURE=$@ PICTURE_WIDTH=640 RESULTS=$(TOP) PART_ABSTRACT=$(PART_ABSTRACT) \
	    QT_QPA_PLATFORM=offscreen openroad -gui -exit flow/top/picture.tcl > $(TOP)/logs/picture.log 2>&1 \
	    || (tail -20 $(TOP)/logs/picture.log; exit 1)

# The top is not placed in CI, so its constraints are held to the limits
# on the synthesized netlist.
top-early: $(BUILD)/so_top_early/verdict.txt
$(BUILD)/so_top_early/verdict.txt: signoff/harq_top.toml signoff/harq_top.limits.toml signoff/harq_top.bumps.toml \
        $(TOP_SDC) $(TOP_SYNTH)/harq_top.v
	signoff run -j 4 signoff/harq_top.toml --early $(TOP_SYNTH)/harq_top.v --out $(BUILD)/so_top_early \
	    > $(BUILD)/so_top_early.log 2>&1 || (tail -40 $(BUILD)/so_top_early.log; exit 1)
	tail -1 $(BUILD)/so_top_early.log > $@
