# ==============================================================================
# handoff_sdc.mk
# Standalone hand-off SDCs and their check
# ==============================================================================

HANDOFF_SDC_BUILD  := $(CHECKS_BUILD)/handoff_sdc
HANDOFF_SDC_SCRIPT := scripts/handoff_sdc.tcl
HANDOFF_STA        := timeout 1800 sta -no_init -no_splash -exit -threads 4

HANDOFF_SDC_VIEWS  := isq_slice_func isq_slice_shift isq_top_func isq_top_shift
HANDOFF_SDCS       := $(HANDOFF_SDC_VIEWS:%=$(HANDOFF)/%.sdc)
HANDOFF_BUDGETS    := $(HANDOFF_SDC_VIEWS:%=$(HANDOFF)/%_budgets.txt)
HANDOFF_SLACKS     := $(HANDOFF_SDC_VIEWS:%=$(HANDOFF_SDC_BUILD)/%_slacks.txt)
HANDOFF_SDC_CHECKS := $(HANDOFF_SDC_VIEWS:%=handoff-sdc-check-%)

SS_LIB_FILES       := $(foreach file,$(LIB_FILES),$(if $(findstring _SS_nldm_,$(file)),$(file)))

.PHONY: handoff-sdc handoff-sdc-check handoff-sdc-bad-input $(HANDOFF_SDC_CHECKS)

handoff-sdc: $(HANDOFF_SDCS) $(HANDOFF_BUDGETS)

# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------

view_mode  = $(lastword $(subst _, ,$(1)))
view_level = $(patsubst %_$(call view_mode,$(1)),%,$(1))

# $(1) view, $(2) step, $(3) SDC read
handoff_sdc_env = STEP=$(2) LEVEL=$(call view_level,$(1)) MODE=$(call view_mode,$(1)) SDC=$(3) \
                  NETLIST=$(HANDOFF)/$(call view_level,$(1)).v SPEF=$(HANDOFF)/$(call view_level,$(1))_SS.spef \
                  SLICE_LIB=$(HANDOFF)/isq_slice_SS.lib LIB_DIR=$(LIB_DIR) \
                  BUDGETS=$(HANDOFF)/$(1)_budgets.txt SLACKS=$(HANDOFF_SDC_BUILD)/$(1)_slacks.txt

# ------------------------------------------------------------------------------
# Written SDCs
# ------------------------------------------------------------------------------

# Each SDC is written from the committed one, read on the hand-off netlist and
# SS parasitics after the tree is built, with its budget and slack tables.
SLICE_SDC_INPUTS := $(HANDOFF_SDC_SCRIPT) $(HANDOFF)/isq_slice.v $(HANDOFF)/isq_slice_SS.spef $(SS_LIB_FILES)
TOP_SDC_INPUTS   := $(HANDOFF_SDC_SCRIPT) $(HANDOFF)/isq_top.v $(HANDOFF)/isq_top_SS.spef \
                    $(HANDOFF)/isq_slice_SS.lib $(SS_LIB_FILES)

$(HANDOFF)/isq_slice_func.sdc:  $(call src,$(SLICE_SDC_FUNC) $(SLICE_SDC_INPUTS))
$(HANDOFF)/isq_slice_shift.sdc: $(call src,$(SLICE_SDC_SHIFT) $(SLICE_SDC_INPUTS))
$(HANDOFF)/isq_top_func.sdc:    $(call src,$(TOP_SDC_FUNC) $(TOP_SDC_INPUTS))
$(HANDOFF)/isq_top_shift.sdc:   $(call src,$(TOP_SDC_SHIFT) $(TOP_SDC_INPUTS))

# $(1) view
define write_handoff_sdc
	@mkdir -p $(HANDOFF) $(HANDOFF_SDC_BUILD)
	$(call handoff_sdc_env,$(1),write,$(input)) OUT=$@ \
	    $(HANDOFF_STA) $(HANDOFF_SDC_SCRIPT) > $(HANDOFF_SDC_BUILD)/$(1)_write.log 2>&1 \
	    || (tail -20 $(HANDOFF_SDC_BUILD)/$(1)_write.log; rm -f $@; exit 1)
	@grep "^handoff_sdc:" $(HANDOFF_SDC_BUILD)/$(1)_write.log
endef

$(HANDOFF_SDCS):
	$(call write_handoff_sdc,$(basename $(@F)))

$(HANDOFF_BUDGETS): $(HANDOFF)/%_budgets.txt: $(HANDOFF)/%.sdc ;
$(HANDOFF_SLACKS): $(HANDOFF_SDC_BUILD)/%_slacks.txt: $(HANDOFF)/%.sdc ;

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

# Each written SDC is read alone on the hand-off views and timed again, so
# make -j2 runs two sessions side by side.
handoff-sdc-check: $(HANDOFF_SDC_CHECKS)

$(HANDOFF_SDC_CHECKS): handoff-sdc-check-%: $(HANDOFF)/%.sdc $(HANDOFF)/%_budgets.txt $(HANDOFF_SDC_BUILD)/%_slacks.txt
	$(call handoff_sdc_env,$*,check,$(HANDOFF)/$*.sdc) $(HANDOFF_STA) $(HANDOFF_SDC_SCRIPT) \
	    > $(HANDOFF_SDC_BUILD)/$*_check.log 2>&1 \
	    || { grep -E "^handoff_sdc: FAIL|^Error" $(HANDOFF_SDC_BUILD)/$*_check.log | head -30; \
	         echo "handoff-sdc-check: FAIL $*, see $(HANDOFF_SDC_BUILD)/$*_check.log"; exit 1; }
	@grep "^handoff_sdc: PASS" $(HANDOFF_SDC_BUILD)/$*_check.log

# ------------------------------------------------------------------------------
# Bad input
# ------------------------------------------------------------------------------

# A written slice SDC with one budget changed and one port renamed, checked
# against the tables of the slice's own written SDC.
BAD_HANDOFF_SDC := tests/cases/handoff_sdc_slice_func.sdc

handoff-sdc-bad-input: $(HANDOFF)/isq_slice_func_budgets.txt $(HANDOFF_SDC_BUILD)/isq_slice_func_slacks.txt
	@mkdir -p $(BAD_BUILD)
	$(call expect_failure,handoff_sdc_slice_func,env $(call handoff_sdc_env,isq_slice_func,check,$(BAD_HANDOFF_SDC)) \
	    $(HANDOFF_STA) $(HANDOFF_SDC_SCRIPT))
