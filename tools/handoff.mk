# The hand-off of both levels, with laypnr as the timer: the top's LEF and timing views, the check
# of each level's views against its final netlist with its parasitics, the
# self-contained constraints and their check, and a folder of each level's
# hand-off files. This file is read before part.mk and top.mk, so it names
# their files by path.
HANDOFF := $(BUILD)/handoff
HANDOFF_PART := $(PART)
HANDOFF_TOP := $(BUILD)/harq_top
HANDOFF_CORNERS := SS TT FF
HANDOFF_LEVELS := harq_part harq_top
HANDOFF_MODES := func shift mbist
VIEW_CHECK := $(BUILD)/views
handoff_results = $(if $(filter harq_part,$(1)),$(HANDOFF_PART),$(HANDOFF_TOP))

# The tolerance of the view check, in ps; see runs/handoff_views.rst.
VIEW_TOLERANCE := 2

.PHONY: top-abstract view-check handoff

# the top's LEF abstract, and its timing views one corner a session
top-abstract: $(HANDOFF_TOP)/abstract/harq_top.lef $(HANDOFF_CORNERS:%=$(HANDOFF_TOP)/abstract/harq_top_%.lib)
$(HANDOFF_TOP)/abstract/harq_top_%.lib: flow/top/abstract.tcl flow/top/settings.tcl flow/top/route_settings.tcl \
        scripts/timing/port_wire.tcl scripts/view_port_wire.py \
        $(wildcard constraints/harq_top/*.sdc) $(HANDOFF_PART)/abstract/harq_part.lef \
        $(HANDOFF_PART)/abstract/harq_part_%.lib $(HANDOFF_TOP)/final.odb
	@mkdir -p $(@D) $(HANDOFF_TOP)/logs
	CORNER=$* RESULTS=$(HANDOFF_TOP) PART_ABSTRACT=$(HANDOFF_PART)/abstract laypnr -exit flow/top/abstract.tcl \
	    > $(HANDOFF_TOP)/logs/abstract_$*.log 2>&1 || (tail -30 $(HANDOFF_TOP)/logs/abstract_$*.log; exit 1)
	$(PYTHON) scripts/view_port_wire.py --view $(HANDOFF_TOP)/abstract/harq_top_$*.raw.lib \
	    --growth $(HANDOFF_TOP)/abstract/harq_top_$*.port_wire --out $@
$(HANDOFF_TOP)/abstract/harq_top.lef: $(HANDOFF_TOP)/abstract/harq_top_SS.lib ;

# Each level's final netlist timed at one corner a session, under the
# constraints that its views were written from.
VIEW_SESSION := scripts/timing/views.tcl scripts/timing/session.tcl
$(VIEW_CHECK)/views_harq_part_%.txt: $(VIEW_SESSION) $(wildcard constraints/harq_part/*.sdc) $(HANDOFF_PART)/final.v \
        $(HANDOFF_PART)/final.spef
	@mkdir -p $(VIEW_CHECK)/logs
	LEVEL=harq_part CORNER=$* NETLIST=$(HANDOFF_PART)/final.v SPEF=$(HANDOFF_PART)/final.spef \
	    SDC=constraints/harq_part/abstract.sdc \
	    REPORTS=$(VIEW_CHECK) laypnr -exit scripts/timing/views.tcl > $(VIEW_CHECK)/logs/harq_part_$*.log 2>&1 \
	    || (tail -20 $(VIEW_CHECK)/logs/harq_part_$*.log; exit 1)
$(VIEW_CHECK)/views_harq_top_%.txt: $(VIEW_SESSION) $(wildcard constraints/harq_top/*.sdc) $(HANDOFF_TOP)/final.v \
        $(HANDOFF_TOP)/final.spef $(HANDOFF_PART)/abstract/harq_part_%.lib
	@mkdir -p $(VIEW_CHECK)/logs
	LEVEL=harq_top CORNER=$* NETLIST=$(HANDOFF_TOP)/final.v SPEF=$(HANDOFF_TOP)/final.spef SDC=constraints/harq_top/abstract.sdc \
	    PART_VIEWS=$(HANDOFF_PART)/abstract REPORTS=$(VIEW_CHECK) laypnr -exit scripts/timing/views.tcl \
	    > $(VIEW_CHECK)/logs/harq_top_$*.log 2>&1 || (tail -20 $(VIEW_CHECK)/logs/harq_top_$*.log; exit 1)

# The report is kept when the views fail, so that the hand-off can name
# its verdict. Only a report that ends on a verdict counts as run.
VIEW_CHECK_SCRIPTS := scripts/view_check.py scripts/liberty_tables.py scripts/timing_reports.py
view-check: $(HANDOFF_LEVELS:%=$(VIEW_CHECK)/%.pass)
$(VIEW_CHECK)/harq_part.txt: $(VIEW_CHECK_SCRIPTS) $(HANDOFF_CORNERS:%=$(VIEW_CHECK)/views_harq_part_%.txt) \
        $(HANDOFF_CORNERS:%=$(HANDOFF_PART)/abstract/harq_part_%.lib)
$(VIEW_CHECK)/harq_top.txt: $(VIEW_CHECK_SCRIPTS) $(HANDOFF_CORNERS:%=$(VIEW_CHECK)/views_harq_top_%.txt) \
        $(HANDOFF_CORNERS:%=$(HANDOFF_TOP)/abstract/harq_top_%.lib)
$(HANDOFF_LEVELS:%=$(VIEW_CHECK)/%.txt): $(VIEW_CHECK)/%.txt:
	rm -f $@
	$(PYTHON) scripts/view_check.py --level $* --tolerance $(VIEW_TOLERANCE) --out $@ \
	    $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner)=$(call handoff_results,$*)/abstract/$*_$(corner).lib,$(VIEW_CHECK)/views_$*_$(corner).txt) \
	    > /dev/null || grep -qx "view check of $*: FAIL" $@
$(VIEW_CHECK)/%.pass: $(VIEW_CHECK)/%.txt
	grep -qx "view check of $*: PASS" $< || (grep "^miss" $< | head -20; exit 1)
	touch $@

# The files of a level, copied from its build, and the MANIFEST that lists
# them. Each mode's constraints are copied as signoff/LEVEL.toml lists them,
# with the files that they source, so that they read as sign-off reads them.
handoff_files = $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).lef $(HANDOFF_CORNERS:%=$(HANDOFF)/$(1)/$(1)_%.lib) \
    $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).spef
handoff_sdc_files = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(HANDOFF)/$(1)/sdc/$(1)_$(mode)_%.sdc))
define handoff_copy
$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef
define handoff_level
$(call handoff_copy,$(HANDOFF)/$(1)/$(1).gds,$(call handoff_results,$(1))/final.gds)
$(call handoff_copy,$(HANDOFF)/$(1)/$(1).v,$(call handoff_results,$(1))/final.v)
$(call handoff_copy,$(HANDOFF)/$(1)/$(1).spef,$(call handoff_results,$(1))/final.spef)
$(call handoff_copy,$(HANDOFF)/$(1)/$(1).lef,$(call handoff_results,$(1))/abstract/$(1).lef)
$(call handoff_copy,$(HANDOFF_CORNERS:%=$(HANDOFF)/$(1)/$(1)_%.lib): $(HANDOFF)/$(1)/$(1)_%.lib,$(call handoff_results,$(1))/abstract/$(1)_%.lib)
$(VIEW_CHECK)/sdc/$(1).copied: scripts/handoff.py signoff/$(1).toml signoff/$(1).common.toml $(wildcard constraints/$(1)/*.sdc)
	@mkdir -p $$(@D)
	$(PYTHON) scripts/handoff.py constraints --toml signoff/$(1).toml --folder $(HANDOFF)/$(1)/sdc --keep '$(1)_*_*.sdc'
	touch $$@
$(HANDOFF)/$(1)/MANIFEST: scripts/handoff.py signoff/$(1).toml signoff/$(1).common.toml $(VIEW_CHECK)/sdc/$(1).copied \
        $(VIEW_CHECK)/$(1).txt $(VIEW_CHECK)/sdc/$(1).txt $(call handoff_files,$(1)) $(call handoff_sdc_files,$(1))
	$(PYTHON) scripts/handoff.py manifest --level $(1) --folder $(HANDOFF)/$(1) --toml signoff/$(1).toml \
	    --view-check $(VIEW_CHECK)/$(1).txt --sdc-check $(VIEW_CHECK)/sdc/$(1).txt --corners $(HANDOFF_CORNERS)
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# Self-contained constraints of each mode and corner. A session reads a
# level's final netlist and parasitics with the mode's copy from the
# hand-off folder, as sign-off reads it, times the level, and writes the
# constraints as read, which the clean step holds to plain SDC. A second
# session reads that file alone, and the check compares the two sessions'
# worst paths and the worst slack through every port.
HANDOFF_SDC_SESSION := scripts/timing/handoff_sdc.tcl scripts/timing/session.tcl
handoff_sdc_timer = LEVEL=$(1) MODE=$(2) CORNER=$(3) NETLIST=$(call handoff_results,$(1))/final.v \
    SPEF=$(call handoff_results,$(1))/final.spef PART_VIEWS=$(HANDOFF_PART)/abstract REPORTS=$(VIEW_CHECK)/sdc
handoff_sdc_inputs = $(HANDOFF_SDC_SESSION) $(call handoff_results,$(1))/final.v $(call handoff_results,$(1))/final.spef \
    $(if $(filter harq_top,$(1)),$(HANDOFF_PART)/abstract/harq_part.lef $(HANDOFF_PART)/abstract/harq_part_$(3).lib)

# $(call handoff_sdc,LEVEL,MODE,CORNER)
define handoff_sdc
$(VIEW_CHECK)/sdc/$(1)_$(2)_$(3).copy.txt $(VIEW_CHECK)/sdc/$(1)_$(2)_$(3).written.sdc &: $(call handoff_sdc_inputs,$(1),$(2),$(3)) \
        $(VIEW_CHECK)/sdc/$(1).copied
	@mkdir -p $(VIEW_CHECK)/sdc/logs
	$(call handoff_sdc_timer,$(1),$(2),$(3)) SDC=$(HANDOFF)/$(1)/sdc/$(2).sdc \
	    WRITE=$(VIEW_CHECK)/sdc/$(1)_$(2)_$(3).written.sdc FIGURES=$(VIEW_CHECK)/sdc/$(1)_$(2)_$(3).copy.txt \
	    laypnr -exit scripts/timing/handoff_sdc.tcl > $(VIEW_CHECK)/sdc/logs/$(1)_$(2)_$(3).copy.log 2>&1 \
	    || (tail -20 $(VIEW_CHECK)/sdc/logs/$(1)_$(2)_$(3).copy.log; exit 1)
$(HANDOFF)/$(1)/sdc/$(1)_$(2)_$(3).sdc: scripts/handoff_sdc.py $(VIEW_CHECK)/sdc/$(1)_$(2)_$(3).written.sdc \
        $(VIEW_CHECK)/sdc/$(1).copied
	$(PYTHON) scripts/handoff_sdc.py clean $(VIEW_CHECK)/sdc/$(1)_$(2)_$(3).written.sdc $$@
$(VIEW_CHECK)/sdc/$(1)_$(2)_$(3).self.txt: $(call handoff_sdc_inputs,$(1),$(2),$(3)) $(HANDOFF)/$(1)/sdc/$(1)_$(2)_$(3).sdc
	$(call handoff_sdc_timer,$(1),$(2),$(3)) SDC=$(HANDOFF)/$(1)/sdc/$(1)_$(2)_$(3).sdc FIGURES=$$@ \
	    laypnr -exit scripts/timing/handoff_sdc.tcl > $(VIEW_CHECK)/sdc/logs/$(1)_$(2)_$(3).self.log 2>&1 \
	    || (tail -20 $(VIEW_CHECK)/sdc/logs/$(1)_$(2)_$(3).self.log; exit 1)
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call handoff_sdc,$(level),$(mode),$(corner))))))

# As with the views, the report is kept when the check fails, and only a
# report that ends on a verdict counts as run.
handoff_sdc_pairs = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    --pair $(mode)_$(corner)=$(VIEW_CHECK)/sdc/$(1)_$(mode)_$(corner).copy.txt,$(VIEW_CHECK)/sdc/$(1)_$(mode)_$(corner).self.txt))
define handoff_sdc_check
$(VIEW_CHECK)/sdc/$(1).txt: scripts/handoff_sdc.py \
        $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(VIEW_CHECK)/sdc/$(1)_$(mode)_%.copy.txt)) \
        $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(VIEW_CHECK)/sdc/$(1)_$(mode)_%.self.txt))
	rm -f $$@
	$(PYTHON) scripts/handoff_sdc.py check --level $(1) $(call handoff_sdc_pairs,$(1)) --out $$@ \
	    > /dev/null || grep -qx "self-contained constraints of $(1): FAIL" $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_sdc_check,$(level))))
view-check: $(HANDOFF_LEVELS:%=$(VIEW_CHECK)/sdc/%.pass)
$(VIEW_CHECK)/sdc/%.pass: $(VIEW_CHECK)/sdc/%.txt
	grep -qx "self-contained constraints of $*: PASS" $< || (grep "^miss" $< | head -20; exit 1)
	touch $@

# The check must fail on a self-contained file with one input delay
# changed, as tests/cases/handoff_sdc/wrong_input_delay.txt gives it, and
# name that port alone.
HANDOFF_SDC_CASE := tests/cases/handoff_sdc/wrong_input_delay.txt
.PHONY: handoff-sdc-case
handoff-sdc-case: $(VIEW_CHECK)/sdc/cases/wrong_input_delay.verdict
$(VIEW_CHECK)/sdc/cases/wrong_input_delay.verdict: $(HANDOFF_SDC_CASE) scripts/handoff_sdc.py \
        $(call handoff_sdc_inputs,harq_part,func,SS) $(VIEW_CHECK)/sdc/harq_part_func_SS.copy.txt \
        $(HANDOFF)/harq_part/sdc/harq_part_func_SS.sdc
	@mkdir -p $(@D)
	$(PYTHON) scripts/handoff_sdc.py plant --case $(HANDOFF_SDC_CASE) $(HANDOFF)/harq_part/sdc/harq_part_func_SS.sdc \
	    $(@D)/wrong_input_delay.sdc
	$(call handoff_sdc_timer,harq_part,func,SS) SDC=$(@D)/wrong_input_delay.sdc FIGURES=$(@D)/wrong_input_delay.txt \
	    laypnr -exit scripts/timing/handoff_sdc.tcl > $(@D)/wrong_input_delay.log 2>&1 \
	    || (tail -20 $(@D)/wrong_input_delay.log; exit 1)
	$(PYTHON) scripts/handoff_sdc.py check --level harq_part \
	    --pair func_SS=$(VIEW_CHECK)/sdc/harq_part_func_SS.copy.txt,$(@D)/wrong_input_delay.txt \
	    --out $(@D)/wrong_input_delay.check > /dev/null; \
	    $(PYTHON) scripts/handoff_sdc.py judge --case $(HANDOFF_SDC_CASE) --status $$? $(@D)/wrong_input_delay.check > $@.run \
	    || (cat $@.run; exit 1)
	mv $@.run $@

# The hand-off is complete, its views and constraints checked or not,
# before the checks' verdicts end the run.
handoff: $(HANDOFF_LEVELS:%=$(HANDOFF)/%/MANIFEST)
	@status=0; for level in $(HANDOFF_LEVELS); do \
	    for report in $(VIEW_CHECK)/$$level.txt $(VIEW_CHECK)/sdc/$$level.txt; do \
	        tail -1 $$report; \
	        tail -1 $$report | grep -q ': PASS$$' || { grep "^miss" $$report | head -20; status=1; }; \
	    done; \
	done; exit $$status
