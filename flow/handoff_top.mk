# ==============================================================================
# handoff_top.mk
# Top LEF and Liberty views and their check
# ==============================================================================

TOP_ABSTRACT     := $(TOP_FLOW)/abstract.tcl
TOP_ABSTRACT_SDC := $(TOP_BUILD)/abstract.sdc
TOP_VIEW_LIBS    := $(foreach corner,SS TT FF,$(HANDOFF)/isq_top_$(corner).lib)
TOP_VIEWS        := $(HANDOFF)/isq_top.lef $(TOP_VIEW_LIBS)
TOP_VIEWS_CHECK  := $(CHECKS_BUILD)/top_views
TOP_VIEWS_SCRIPT := scripts/compare_top_views.tcl
TOP_VIEWS_BAD    := tests/cases/top_views_shifted_arc.tcl

.PHONY: handoff-top-views handoff-top-views-check handoff-top-views-bad-input

handoff-top-views: $(TOP_VIEWS)

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# Views are written from the functional SDC without its port drivers, since
# write_timing_model adds the clock port's driver to every arc.
$(TOP_ABSTRACT_SDC): $(call src,$(TOP_SDC_FUNC))
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $(input) > $@

$(HANDOFF)/isq_top.lef: $(call src,$(TOP_BUILD)/final.odb $(TOP_ABSTRACT) $(TOP_FLOW)/common.tcl)
	@mkdir -p $(@D)
	$(call top_run,7_abstract_lef,TOP_DB_IN=$(input) OUT=$@ timeout 900 $(HANDOFF_OPENROAD) $(TOP_ABSTRACT))
	@grep "^abstract" $(TOP_LOGS)/7_abstract_lef.log

# Each corner is written in a session of its own, on the slice's view of the
# same corner.
$(TOP_VIEW_LIBS): $(HANDOFF)/isq_top_%.lib: $(call src,$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef \
                  $(TOP_ABSTRACT_SDC) $(TOP_ABSTRACT) $(TOP_FLOW)/common.tcl $(SLICE_BUILD)/isq_slice_%.lib) $(LIB_FILES)
	@mkdir -p $(@D)
	$(call top_run,7_abstract_$*,VIEW_CORNER=$* TOP_DB_IN=$(input) TOP_SPEF=$(TOP_BUILD)/final.spef \
	    TOP_SDC=$(TOP_ABSTRACT_SDC) OUT=$@ timeout 1800 $(HANDOFF_OPENROAD) $(TOP_ABSTRACT))
	@grep "^abstract" $(TOP_LOGS)/7_abstract_$*.log

# ------------------------------------------------------------------------------
# Views against the routed netlist
# ------------------------------------------------------------------------------

# $(1) corner, $(2) step (netlist or view), $(3) Liberty view
define top_views_session
	COMPARE_CORNER=$(1) COMPARE_STEP=$(2) TOP_VIEW=$(3) COMPARE_SDC=$(TOP_ABSTRACT_SDC) \
	COMPARE_TABLE=$(TOP_VIEWS_CHECK)/netlist_$(1).txt TOP_NETLIST=$(HANDOFF)/isq_top.v \
	TOP_SPEF=$(TOP_BUILD)/final.spef SLICE_VIEW=$(SLICE_BUILD)/isq_slice_$(1).lib LIB_DIR=$(LIB_DIR) \
	    timeout 1800 sta -no_init -no_splash -threads $(THREADS) -exit $(TOP_VIEWS_SCRIPT)
endef

# The routed netlist's figures at each port, one corner a session
TOP_VIEWS_TABLES := $(foreach corner,SS TT FF,$(TOP_VIEWS_CHECK)/netlist_$(corner).txt)
.SECONDARY: $(TOP_VIEWS_TABLES)

$(TOP_VIEWS_CHECK)/netlist_%.txt: $(call src,$(TOP_VIEWS_SCRIPT) $(HANDOFF)/isq_top_%.lib $(HANDOFF)/isq_top.v \
                                  $(TOP_BUILD)/final.spef $(TOP_ABSTRACT_SDC) $(SLICE_BUILD)/isq_slice_%.lib) $(LIB_FILES)
	@mkdir -p $(@D)
	$(call top_views_session,$*,netlist,$(HANDOFF)/isq_top_$*.lib) > $(TOP_VIEWS_CHECK)/netlist_$*.log 2>&1 || \
	    { grep -v "^Warning 1212" $(TOP_VIEWS_CHECK)/netlist_$*.log | tail -20; rm -f $@; exit 1; }
	@grep "^compare_top_views" $(TOP_VIEWS_CHECK)/netlist_$*.log

# The three corners are targets of their own, so that make -j2 runs two side
# by side.
top-views-compare-%: $(TOP_VIEWS_CHECK)/netlist_%.txt
	$(call top_views_session,$*,view,$(HANDOFF)/isq_top_$*.lib) > $(TOP_VIEWS_CHECK)/view_$*.log 2>&1; \
	    status=$$?; grep -E "^(compare_top_views|Error)" $(TOP_VIEWS_CHECK)/view_$*.log; exit $$status

handoff-top-views-check: $(addprefix top-views-compare-,SS TT FF)

# A view with one clock-to-output arc 5 ps short must fail at SS.
handoff-top-views-bad-input: $(TOP_VIEWS_CHECK)/netlist_SS.txt $(TOP_VIEWS_BAD)
	@mkdir -p $(BAD_BUILD)
	tclsh $(TOP_VIEWS_BAD) $(HANDOFF)/isq_top_SS.lib $(BAD_BUILD)/isq_top_SS_shifted.lib
	$(call expect_failure,top_views_shifted_arc,$(call top_views_session,SS,view,$(BAD_BUILD)/isq_top_SS_shifted.lib))
