# the partition's layout with laypnr, through placement and its views
PART_SETTINGS := flow/part/settings.tcl
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
MEMORY_LEFS := $(KIT_LEF)/fakeram_256x64.lef $(KIT_LEF)/fakeram7_256x32.lef $(KIT_LEF)/fakeregfile_64x64.lef
LAYPNR := RESULTS=$(PART) laypnr

part: $(PART)/final.gds $(PART)/reports/timing.txt

# $(call stage,NAME,SCRIPT,INPUTS): one session of the layout, restarted from
# the stage before, with its stamp, database, DEF, log and run record
define stage
$(PART)/$(1).sum: flow/part/$(2).tcl $(PART_SETTINGS) $(PART_LAYOUT_SDC) $(3) FORCE
	@$$(stamp)
$(PART)/$(1).odb: $(PART)/$(1).sum
	@mkdir -p $(PART)/logs
	FLOW_HOOKS=tools/hooks/routed_repair.tcl $(LAYPNR) -exit flow/part/$(2).tcl > $(PART)/logs/$(1).log 2>&1 \
	    || (tail -30 $(PART)/logs/$(1).log; exit 1)
endef

$(eval $(call stage,1_floorplan,floorplan,$(PART_SYNTH)/harq_part.v flow/part/outline.tcl))
$(eval $(call stage,2_macros,macros,$(PART)/1_floorplan.odb))
$(eval $(call stage,3_pins,pins,$(PART)/2_macros.odb))
$(eval $(call stage,4_pdn,pdn,$(PART)/3_pins.odb))
$(eval $(call stage,5_scan_swap,scan_swap,$(PART)/4_pdn.odb))
$(eval $(call stage,6_global_place,global_place,$(PART)/5_scan_swap.odb))
$(eval $(call stage,7_scan_stitch,scan_stitch,$(PART)/6_global_place.odb))
$(eval $(call stage,8_detail_place,detail_place,$(PART)/7_scan_stitch.odb))
$(eval $(call stage,9_cts,cts,$(PART)/8_detail_place.odb))
$(eval $(call stage,10_global_route,global_route,flow/part/route_settings.tcl $(PART)/9_cts.odb))
$(eval $(call stage,11_detail_route,detail_route,flow/part/route_settings.tcl $(PART)/10_global_route.odb))
$(eval $(call stage,12_eco,eco,flow/part/route_settings.tcl tools/hooks/routed_repair.tcl $(PART)/11_detail_route.odb))
$(eval $(call stage,final,final,flow/part/route_settings.tcl $(PART)/12_eco.odb))
$(PART)/final.def $(PART)/final.v $(PART)/final.spef: $(PART)/final.odb ;

# the partition's GDS, streamed by KLayout with the kit's layer map; the
# kit ships no layout of its memories
KIT := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS := $(foreach vt,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(PART)/final.gds: flow/gds.py $(PART)/final.odb
	$(PYTHON_EXE) flow/gds.py --def $(PART)/final.def --tech $(KIT)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(KIT_LEFS) $(MEMORY_LEFS)) $(addprefix --cells ,$(KIT_GDS)) \
	    --allow-empty fakeram --allow-empty fakeregfile --out $@ > $(PART)/logs/gds.log 2>&1 \
	    || (tail -20 $(PART)/logs/gds.log; exit 1)

$(PART)/scan/chains.txt: $(PART)/7_scan_stitch.odb ;
$(PART)/8_detail_place.def $(PART)/8_detail_place.v: $(PART)/8_detail_place.odb ;
$(PART)/9_cts.def $(PART)/9_cts.v: $(PART)/9_cts.odb ;

# timing of the partition with its clock tree in each mode: setup and hold
# at the slow corner, hold at the fast one, and the tree's latency
$(PART)/reports/timing.txt: flow/part/report.tcl $(wildcard constraints/harq_part/*.sdc) $(PART)/9_cts.odb
	@mkdir -p $(@D)
	for mode in func shift mbist; do for corner in SS FF; do \
	    MODE=$$mode CORNER=$$corner $(LAYPNR) -exit flow/part/report.tcl \
	        > $(PART)/logs/report_$${mode}_$$corner.log 2>&1 || (tail -30 $(PART)/logs/report_$${mode}_$$corner.log; exit 1); \
	done; done
	head -3 $(PART)/reports/9_{func,shift,mbist}_SS.txt > $@
	for mode in func shift mbist; do echo "==> $$mode FF hold"; sed -n 3p $(PART)/reports/9_$${mode}_FF.txt; done >> $@
	cat $(PART)/reports/9_clock_SS.txt $(PART)/reports/9_clock_FF.txt >> $@

# the top's views of the partition: LEF abstract, and Liberty at each corner
ABSTRACT := $(PART)/abstract
abstract: $(ABSTRACT)/harq_part.lef $(ABSTRACT)/harq_part_SS.lib $(ABSTRACT)/harq_part_TT.lib $(ABSTRACT)/harq_part_FF.lib
$(ABSTRACT)/harq_part_%.lib: flow/part/abstract.tcl $(wildcard constraints/harq_part/*.sdc) $(PART)/final.odb
	@mkdir -p $(@D) $(PART)/logs
	CORNER=$* $(LAYPNR) -exit flow/part/abstract.tcl \
	    > $(PART)/logs/abstract_$*.log 2>&1 || (tail -30 $(PART)/logs/abstract_$*.log; exit 1)
$(ABSTRACT)/harq_part.lef: $(ABSTRACT)/harq_part_SS.lib ;

# Picture of the placed partition, drawn by OpenROAD's GUI without a screen
# and cut down to a few colours. The pictures in doc/images are copied from
# here by make records.
PICTURES := $(BUILD)/pictures
picture: $(PICTURES)/harq_part_placed.png
$(PICTURES)/harq_part_placed.png: flow/part/picture.tcl $(PART)/9_cts.odb
	@mkdir -p $(@D) $(PART)/logs
	PICTURE_DEF=$(PART)/9_cts.def PICTURE=$(PART)/reports/placed.png PICTURE_WIDTH=400 RESULTS=$(PART) \
	    QT_QPA_PLATFORM=offscreen openroad -exit flow/part/picture.tcl > $(PART)/logs/picture.log 2>&1 \
	    || (tail -20 $(PART)/logs/picture.log; exit 1)
	convert $(PART)/reports/placed.png -resize 300x -colors 8 PNG8:$@

# eqcheck proves the last netlist of the placement against the RTL, scan
# held off and the scan outputs taken out of both; it refuses links and
# inputs in its own folder, hence the real path and the in/ folder
EQ := $(PART)/equivalence
SS_LIBS = $(sort $(foreach vt,RVT LVT SLVT,$(foreach family,AO INVBUF OA SIMPLE SEQ, \
    $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_SS_nldm_2[12]*.lib*))))
MEMORY_LIBS = $(foreach memory,fakeram_256x64 fakeram7_256x32 fakeregfile_64x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(memory).lib)
equivalence: $(EQ)/pass
$(EQ)/pass: $(PART)/8_detail_place.odb flow/netlist_ports.py $(PART_RTL)
	rm -rf $(EQ) && mkdir -p $(EQ)/in
	gatesyn ref --top harq_part $(addprefix --lib ,$(SS_LIBS) $(MEMORY_LIBS)) --remove-port scan_out \
	    --findings $(EQ)/findings.txt -o $(EQ)/in/ref.v $(PART_RTL) > $(EQ)/ref.log 2>&1 || (tail -20 $(EQ)/ref.log; exit 1)
	$(PYTHON) flow/netlist_ports.py --drop scan_out $(PART)/8_detail_place.v $(EQ)/in/net.v
	cp -r $(PART_SYNTH)/hints $(EQ)/in/hints
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: harq_part"; \
	  echo "verilog_design2_top: harq_part"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(SS_LIBS) $(MEMORY_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/hints']"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: 900"; } > $(EQ)/job.yaml
	cd $$(realpath $(EQ)) && eqcheck --config job.yaml > eqcheck.log 2>&1 || (tail -30 eqcheck.log; exit 1)
	tail -3 $(EQ)/eqcheck.log > $@

# picture of the routed partition
picture: $(PICTURES)/harq_part_routed.png
$(PICTURES)/harq_part_routed.png: flow/part/picture.tcl $(PART)/final.odb
	@mkdir -p $(@D) $(PART)/logs
	PICTURE_DEF=$(PART)/final.def PICTURE=$(PART)/reports/routed.png PICTURE_WIDTH=400 RESULTS=$(PART) \
	    QT_QPA_PLATFORM=offscreen openroad -exit flow/part/picture.tcl > $(PART)/logs/picture_routed.log 2>&1 \
	    || (tail -20 $(PART)/logs/picture_routed.log; exit 1)
	convert $(PART)/reports/routed.png -resize 300x -colors 8 PNG8:$@
