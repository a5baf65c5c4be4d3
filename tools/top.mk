# the top level's layout with laypnr, from the floorplan to the GDS, with
# the eight partitions as hard macros from their abstract
TOP := $(BUILD)/harq_top
TOP_SETTINGS := flow/top/settings.tcl
TOP_SDC := $(filter-out %/abstract.sdc,$(wildcard constraints/harq_top/*.sdc))
PART_ABSTRACT := $(PART)/abstract
PART_VIEWS := $(PART_ABSTRACT)/harq_part.lef $(PART_ABSTRACT)/harq_part_SS.lib $(PART_ABSTRACT)/harq_part_TT.lib \
    $(PART_ABSTRACT)/harq_part_FF.lib
TOP_LAYPNR := RESULTS=$(TOP) PART_ABSTRACT=$(PART_ABSTRACT) NETLIST=$(TOP_SYNTH)/harq_top.v laypnr --run-record

.PHONY: top top-picture top-early top-routed top-gds
top: $(TOP)/7_detail_place.odb $(TOP)/reports/timing.txt $(TOP)/bumps.toml
top-routed: $(TOP)/reports/8_cts_timing.txt $(TOP)/reports/final_timing.txt
top-gds: $(TOP)/final.gds

# $(call top_stage,NAME,SCRIPT,INPUTS[,CHECKS[,ENV]]): one laypnr session,
# restarted from the stage before, with its stamp, database, DEF, log and
# run record. CHECKS names the end checks that apply at that stage, and
# ENV sets variables of the session. Every stage times the partitions by
# their views, which the database does not hold, so the views are inputs
# of each stamp.
define top_stage
$(TOP)/$(1).sum: flow/top/$(2).tcl $(TOP_SETTINGS) $(TOP_SDC) tools/top_stage.tcl $(PART_VIEWS) $(3) FORCE
	@$$(stamp)
$(TOP)/$(1).odb: $(TOP)/$(1).sum
	@mkdir -p $(TOP)/logs
	STAGE_SCRIPT=flow/top/$(2).tcl STAGE_CHECKS="$(4)" $(5) $(TOP_LAYPNR) $(TOP)/logs/$(1).json -exit tools/top_stage.tcl \
	    > $(TOP)/logs/$(1).log 2>&1 || (tail -30 $(TOP)/logs/$(1).log; exit 1)
endef

# Until the cells are legal they miss the rails, and the scan inputs are
# untimed until the chains are stitched. Detailed placement ends on all
# checks that apply before the clock tree.
UNPLACED_CHECKS := clocked
STITCHED_CHECKS := clocked timed

# From the clock tree on, the stages end on a legal placement, a
# connected grid and clocked registers. Slack is judged in the reports of
# each mode, since a stage may leave a near miss to the next.
BUILT_CHECKS := placement power_grid clocked
ROUTED_CHECKS := $(BUILT_CHECKS) routed
TOP_ROUTE_SETTINGS := flow/top/route_settings.tcl
TOP_REPAIR_HOOK := tools/hooks/top_routed_repair.tcl
TOP_ROUTE_OPTIONS := tools/hooks/top_route_options.tcl

$(eval $(call top_stage,1_floorplan,floorplan,$(TOP_SYNTH)/harq_top.v))
$(eval $(call top_stage,2_pins,pins,$(TOP)/1_floorplan.odb))
$(eval $(call top_stage,3_pdn,pdn,$(TOP)/2_pins.odb))
$(eval $(call top_stage,4_scan_swap,scan_swap,$(TOP)/3_pdn.odb))
$(eval $(call top_stage,5_global_place,global_place,$(TOP_ROUTE_OPTIONS) $(TOP)/4_scan_swap.odb,$(UNPLACED_CHECKS),ROUTE_OPTIONS=$(TOP_ROUTE_OPTIONS)))
$(eval $(call top_stage,6_scan_stitch,scan_stitch,$(TOP)/5_global_place.odb,$(STITCHED_CHECKS)))
$(eval $(call top_stage,7_detail_place,detail_place,$(TOP)/6_scan_stitch.odb))
$(eval $(call top_stage,8_cts,cts,$(TOP_ROUTE_SETTINGS) $(TOP)/7_detail_place.odb,$(BUILT_CHECKS)))
$(eval $(call top_stage,9_global_route,global_route,$(TOP_ROUTE_SETTINGS) $(TOP_ROUTE_OPTIONS) $(TOP)/8_cts.odb,$(BUILT_CHECKS),ROUTE_OPTIONS=$(TOP_ROUTE_OPTIONS)))
$(eval $(call top_stage,10_detail_route,detail_route,$(TOP_ROUTE_SETTINGS) $(TOP)/9_global_route.odb,$(ROUTED_CHECKS)))
$(eval $(call top_stage,10_eco,eco,$(TOP_ROUTE_SETTINGS) $(TOP_REPAIR_HOOK) $(TOP)/10_detail_route.odb,$(ROUTED_CHECKS),ROUTED_REPAIR=$(TOP_REPAIR_HOOK)))
$(eval $(call top_stage,final,final,$(TOP_ROUTE_SETTINGS) $(TOP)/10_eco.odb,$(ROUTED_CHECKS)))

$(TOP)/scan/chains.txt: $(TOP)/6_scan_stitch.odb ;
$(TOP)/synchronizers.txt: $(TOP)/4_scan_swap.odb ;
$(TOP)/7_detail_place.def $(TOP)/7_detail_place.v: $(TOP)/7_detail_place.odb ;
$(TOP)/8_cts.def $(TOP)/8_cts.v: $(TOP)/8_cts.odb ;
$(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef: $(TOP)/final.odb ;

# The top's GDS, streamed by KLayout with the kit's layer map, with the
# partition's own GDS in each of the eight instances. The kit ships no
# layout of the partition's memories.
TOP_KIT := $(FLOW_HOME)/platforms/asap7
TOP_KIT_LEFS := $(TOP_KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(TOP_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TOP_KIT_GDS := $(foreach vt,R L SL,$(TOP_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(TOP)/final.gds: flow/gds.py $(TOP)/final.odb $(PART)/final.gds
	$(PYTHON_EXE) flow/gds.py --def $(TOP)/final.def --tech $(TOP_KIT)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(TOP_KIT_LEFS) $(PART_ABSTRACT)/harq_part.lef) $(addprefix --cells ,$(TOP_KIT_GDS)) \
	    --block harq_part=$(PART)/final.gds --allow-empty fakeram --allow-empty fakeregfile \
	    --out $@ > $(TOP)/logs/gds.log 2>&1 || (tail -20 $(TOP)/logs/gds.log; exit 1)

# bump feed points on the mesh, for sign-off's power sources
$(TOP)/bumps.toml: flow/top_bumps.py $(TOP)/3_pdn.odb
	$(PYTHON) flow/top_bumps.py $(TOP)/3_pdn.def $@

# slow-corner timing of the placed top in each mode
$(TOP)/reports/timing.txt: flow/top/report.tcl $(TOP_SDC) $(TOP)/7_detail_place.odb
	@mkdir -p $(@D)
	for mode in func shift mbist; do \
	    MODE=$$mode STAGE_SCRIPT=flow/top/report.tcl STAGE_CHECKS="$(STITCHED_CHECKS)" \
	        $(TOP_LAYPNR) $(TOP)/logs/report_$$mode.json -exit tools/top_stage.tcl \
	        > $(TOP)/logs/report_$$mode.log 2>&1 || { tail -30 $(TOP)/logs/report_$$mode.log; exit 1; }; \
	done
	head -3 $(TOP)/reports/7_{func,shift,mbist}.txt > $@

# $(call top_report,STAGE[,ENV]): timing of a stage with its clock tree,
# one session for each mode and corner, and the slack lines of each. ENV
# sets variables of the sessions, such as the SPEF to read.
define top_report
$(TOP)/reports/$(1)_timing.txt: flow/top/report.tcl $(TOP_SETTINGS) $(TOP_ROUTE_SETTINGS) $(TOP_SDC) tools/top_stage.tcl \
        $(PART_VIEWS) $(TOP)/$(1).odb
	@mkdir -p $$(@D)
	for mode in func shift mbist; do for corner in SS FF; do \
	    STAGE=$(1) MODE=$$$$mode CORNER=$$$$corner $(2) STAGE_SCRIPT=flow/top/report.tcl STAGE_CHECKS=clocked \
	        $(TOP_LAYPNR) $(TOP)/logs/report_$(1)_$$$${mode}_$$$$corner.json -exit tools/top_stage.tcl \
	        > $(TOP)/logs/report_$(1)_$$$${mode}_$$$$corner.log 2>&1 \
	        || { tail -30 $(TOP)/logs/report_$(1)_$$$${mode}_$$$$corner.log; exit 1; }; \
	done; done
	for file in $(TOP)/reports/$(firstword $(subst _, ,$(1)))_{func,shift,mbist}_{SS,FF}.txt; do \
	    echo "==> $$$$file"; grep "^worst\|^tns" $$$$file; done > $$@
endef

$(eval $(call top_report,8_cts))
$(eval $(call top_report,final,SPEF=$(TOP)/final.spef))

# picture of the placed top, drawn by OpenROAD's GUI without a screen
top-picture: $(PICTURES)/harq_top_placed.png
$(PICTURES)/harq_top_placed.png: flow/top/picture.tcl $(TOP)/7_detail_place.odb
	@mkdir -p $(@D)
	PICTURE_DEF=$(TOP)/7_detail_place.def PICTURE=$@ PICTURE_WIDTH=640 RESULTS=$(TOP) PART_ABSTRACT=$(PART_ABSTRACT) \
	    QT_QPA_PLATFORM=offscreen openroad -gui -exit flow/top/picture.tcl > $(TOP)/logs/picture.log 2>&1 \
	    || (tail -20 $(TOP)/logs/picture.log; exit 1)

# The top is not placed in CI, so its constraints are held to the limits
# on the synthesized netlist.
top-early: $(BUILD)/so_top_early/verdict.txt
$(BUILD)/so_top_early/verdict.txt: signoff/harq_top.toml signoff/harq_top.common.toml signoff/harq_top.limits.toml signoff/harq_top.bumps.toml \
        $(TOP_SDC) $(TOP_SYNTH)/harq_top.v
	signoff run -j 4 signoff/harq_top.toml --early $(TOP_SYNTH)/harq_top.v --out $(BUILD)/so_top_early \
	    > $(BUILD)/so_top_early.log 2>&1 || (tail -40 $(BUILD)/so_top_early.log; exit 1)
	tail -1 $(BUILD)/so_top_early.log > $@

# picture of the routed top: wires of M2 to M7 over the cells, without
# fillers, supplies and tracks
top-picture: $(PICTURES)/harq_top_routed.png
$(PICTURES)/harq_top_routed.png: flow/top/picture_routed.tcl $(TOP)/final.odb
	@mkdir -p $(@D)
	PICTURE_DEF=$(TOP)/final.def PICTURE=$(TOP)/reports/routed.png PICTURE_WIDTH=1200 RESULTS=$(TOP) \
	    PART_ABSTRACT=$(PART_ABSTRACT) QT_QPA_PLATFORM=offscreen openroad -gui -exit flow/top/picture_routed.tcl \
	    > $(TOP)/logs/picture_routed.log 2>&1 || (tail -20 $(TOP)/logs/picture_routed.log; exit 1)
	convert $(TOP)/reports/routed.png -resize 640x -colors 16 PNG8:$@
