# The hand-off of both levels with laypnr as the timer: the top's LEF and
# timing views, the check of each level's views against its final netlist
# with its parasitics, and a folder of each level's hand-off files. This
# file is read before part.mk and top.mk, so it names their files by path.
HANDOFF := $(BUILD)/handoff
HANDOFF_TOP := $(BUILD)/harq_top
HANDOFF_CORNERS := SS TT FF
HANDOFF_LEVELS := harq_part harq_top
VIEW_CHECK := $(BUILD)/views

# The tolerance of the view check, in ps; see runs/handoff_views.rst.
VIEW_TOLERANCE := 2

.PHONY: top-abstract view-check handoff

# the top's LEF abstract, and its timing views one corner a session
top-abstract: $(HANDOFF_TOP)/abstract/harq_top.lef $(HANDOFF_CORNERS:%=$(HANDOFF_TOP)/abstract/harq_top_%.lib)
$(HANDOFF_TOP)/abstract/harq_top_%.lib: flow/top/abstract.tcl flow/top/settings.tcl flow/top/route_settings.tcl \
        scripts/timing/port_wire.tcl scripts/view_port_wire.py \
        $(wildcard constraints/harq_top/*.sdc) $(PART)/abstract/harq_part.lef $(PART)/abstract/harq_part_%.lib \
        $(HANDOFF_TOP)/final.odb
	@mkdir -p $(@D) $(HANDOFF_TOP)/logs
	CORNER=$* RESULTS=$(HANDOFF_TOP) PART_ABSTRACT=$(PART)/abstract laypnr -exit flow/top/abstract.tcl \
	    > $(HANDOFF_TOP)/logs/abstract_$*.log 2>&1 || (tail -30 $(HANDOFF_TOP)/logs/abstract_$*.log; exit 1)
	$(PYTHON) scripts/view_port_wire.py --view $(HANDOFF_TOP)/abstract/harq_top_$*.raw.lib \
	    --growth $(HANDOFF_TOP)/abstract/harq_top_$*.port_wire --out $@
$(HANDOFF_TOP)/abstract/harq_top.lef: $(HANDOFF_TOP)/abstract/harq_top_SS.lib ;

# Each level's final netlist timed at one corner a session, under the
# constraints that its views were written from.
VIEW_SESSION := scripts/timing/views.tcl scripts/timing/session.tcl
$(VIEW_CHECK)/views_harq_part_%.txt: $(VIEW_SESSION) $(wildcard constraints/harq_part/*.sdc) $(PART)/final.v $(PART)/final.spef
	@mkdir -p $(VIEW_CHECK)/logs
	LEVEL=harq_part CORNER=$* NETLIST=$(PART)/final.v SPEF=$(PART)/final.spef SDC=constraints/harq_part/abstract.sdc \
	    REPORTS=$(VIEW_CHECK) laypnr -exit scripts/timing/views.tcl > $(VIEW_CHECK)/logs/harq_part_$*.log 2>&1 \
	    || (tail -20 $(VIEW_CHECK)/logs/harq_part_$*.log; exit 1)
$(VIEW_CHECK)/views_harq_top_%.txt: $(VIEW_SESSION) $(wildcard constraints/harq_top/*.sdc) $(HANDOFF_TOP)/final.v \
        $(HANDOFF_TOP)/final.spef $(PART)/abstract/harq_part_%.lib
	@mkdir -p $(VIEW_CHECK)/logs
	LEVEL=harq_top CORNER=$* NETLIST=$(HANDOFF_TOP)/final.v SPEF=$(HANDOFF_TOP)/final.spef SDC=constraints/harq_top/abstract.sdc \
	    PART_VIEWS=$(PART)/abstract REPORTS=$(VIEW_CHECK) laypnr -exit scripts/timing/views.tcl \
	    > $(VIEW_CHECK)/logs/harq_top_$*.log 2>&1 || (tail -20 $(VIEW_CHECK)/logs/harq_top_$*.log; exit 1)

# The report is kept when the views fail, so that the hand-off can name
# its verdict. Only a report that ends on a verdict counts as run.
VIEW_CHECK_SCRIPTS := scripts/view_check.py scripts/liberty_tables.py scripts/timing_reports.py
view-check: $(HANDOFF_LEVELS:%=$(VIEW_CHECK)/%.pass)
$(VIEW_CHECK)/harq_part.txt: $(VIEW_CHECK_SCRIPTS) $(HANDOFF_CORNERS:%=$(VIEW_CHECK)/views_harq_part_%.txt) \
        $(HANDOFF_CORNERS:%=$(PART)/abstract/harq_part_%.lib)
$(VIEW_CHECK)/harq_top.txt: $(VIEW_CHECK_SCRIPTS) $(HANDOFF_CORNERS:%=$(VIEW_CHECK)/views_harq_top_%.txt) \
        $(HANDOFF_CORNERS:%=$(HANDOFF_TOP)/abstract/harq_top_%.lib)
$(HANDOFF_LEVELS:%=$(VIEW_CHECK)/%.txt): $(VIEW_CHECK)/%.txt:
	rm -f $@
	$(PYTHON) scripts/view_check.py --level $* --tolerance $(VIEW_TOLERANCE) --out $@ \
	    $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner)=$(BUILD)/$*/abstract/$*_$(corner).lib,$(VIEW_CHECK)/views_$*_$(corner).txt) \
	    > /dev/null || grep -qx "view check of $*: FAIL" $@
$(VIEW_CHECK)/%.pass: $(VIEW_CHECK)/%.txt
	grep -qx "view check of $*: PASS" $< || (grep "^miss" $< | head -20; exit 1)
	touch $@

# The files of a level, copied from its build, and the MANIFEST that lists
# them. Each mode's constraints are copied as signoff/LEVEL.toml lists them,
# with the files that they source, so that they read as sign-off reads them.
handoff_files = $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).lef $(HANDOFF_CORNERS:%=$(HANDOFF)/$(1)/$(1)_%.lib) \
    $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).spef
define handoff_copy
$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef
define handoff_level
$(call handoff_copy,$(HANDOFF)/$(1)/$(1).gds,$(BUILD)/$(1)/final.gds)
$(call handoff_copy,$(HANDOFF)/$(1)/$(1).v,$(BUILD)/$(1)/final.v)
$(call handoff_copy,$(HANDOFF)/$(1)/$(1).spef,$(BUILD)/$(1)/final.spef)
$(call handoff_copy,$(HANDOFF)/$(1)/$(1).lef,$(BUILD)/$(1)/abstract/$(1).lef)
$(call handoff_copy,$(HANDOFF_CORNERS:%=$(HANDOFF)/$(1)/$(1)_%.lib): $(HANDOFF)/$(1)/$(1)_%.lib,$(BUILD)/$(1)/abstract/$(1)_%.lib)
$(HANDOFF)/$(1)/MANIFEST: scripts/handoff.py signoff/$(1).toml signoff/$(1).common.toml $(wildcard constraints/$(1)/*.sdc) $(VIEW_CHECK)/$(1).txt \
        $(call handoff_files,$(1))
	$(PYTHON) scripts/handoff.py constraints --toml signoff/$(1).toml --folder $(HANDOFF)/$(1)/sdc
	$(PYTHON) scripts/handoff.py manifest --level $(1) --folder $(HANDOFF)/$(1) --toml signoff/$(1).toml \
	    --view-check $(VIEW_CHECK)/$(1).txt
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# The hand-off is complete, its views checked or not, before the view
# check's verdict ends the run.
handoff: $(HANDOFF_LEVELS:%=$(HANDOFF)/%/MANIFEST)
	@status=0; for level in $(HANDOFF_LEVELS); do \
	    tail -1 $(VIEW_CHECK)/$$level.txt; \
	    grep -qx "view check of $$level: PASS" $(VIEW_CHECK)/$$level.txt \
	        || { grep "^miss" $(VIEW_CHECK)/$$level.txt | head -20; status=1; }; \
	done; exit $$status
