# ==============================================================================
# handoff.mk
# Hand-off views and peak-load drop results
# ==============================================================================

HANDOFF          := $(BUILD)/handoff
HANDOFF_OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
TOP_SDC_SHIFT    := constraints/isq_top_shift.sdc

.PHONY: handoff ir-results ir-results-bad-input

# ------------------------------------------------------------------------------
# Copies of the flow's views
# ------------------------------------------------------------------------------

HANDOFF_COPIES := $(addprefix $(HANDOFF)/,isq_slice.gds isq_top.gds isq_slice.lef \
                    isq_slice_SS.lib isq_slice_TT.lib isq_slice_FF.lib \
                    isq_slice_SS.spef isq_slice_TT.spef isq_slice_FF.spef \
                    isq_top_SS.spef isq_top_TT.spef isq_top_FF.spef \
                    bumps.csv)

$(HANDOFF)/isq_slice.gds:       $(SLICE_BUILD)/final.gds
$(HANDOFF)/isq_top.gds:         $(TOP_BUILD)/final.gds
$(HANDOFF)/isq_slice.lef:       $(SLICE_LEF)
$(HANDOFF)/isq_slice_SS.lib:    $(SLICE_LIB_SS)
$(HANDOFF)/isq_slice_TT.lib:    $(SLICE_LIB_TT)
$(HANDOFF)/isq_slice_FF.lib:    $(SLICE_LIB_FF)
$(HANDOFF)/isq_slice_SS.spef:   $(SLICE_BUILD)/final_SS.spef
$(HANDOFF)/isq_slice_TT.spef:   $(SLICE_BUILD)/final_TT.spef
$(HANDOFF)/isq_slice_FF.spef:   $(SLICE_BUILD)/final_FF.spef
$(HANDOFF)/isq_top_SS.spef:     $(TOP_BUILD)/final.spef
$(HANDOFF)/isq_top_TT.spef:     $(TOP_BUILD)/final.spef
$(HANDOFF)/isq_top_FF.spef:     $(TOP_BUILD)/final.spef
$(HANDOFF)/bumps.csv:           $(BUMP_MAP)

$(HANDOFF_COPIES):
	@mkdir -p $(@D)
	cp $< $@

# Standalone SDCs of both levels and modes, with their check
include flow/handoff_sdc.mk

# The top's LEF and Liberty views, with their check
include flow/handoff_top.mk

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The slice's extraction of final.odb is written by its timing report at each
# corner (slice.mk, report_final.tcl).
SLICE_SPEF := $(foreach corner,SS TT FF,$(SLICE_BUILD)/final_$(corner).spef)

$(SLICE_SPEF): $(SLICE_BUILD)/final_%.spef: $(SLICE_BUILD)/final_%.rpt ;

# The top has no extraction of its filled database, so the repair round's
# extraction session is run on it. The kit has one rule set, so this one file
# stands for every corner.
$(TOP_BUILD)/final.spef: $(TOP_BUILD)/final.odb $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/common.tcl $(SLICE_LIB_SS) \
                         $(LIB_FILES)
	$(call top_run,7_extract,TOP_DB_IN=$< EXTRACT=$@ $(HANDOFF_OPENROAD) $(TOP_FLOW)/eco.tcl)
	@test -s $@ || { echo "$@: the extraction wrote nothing"; exit 1; }

# ------------------------------------------------------------------------------
# Routed netlists
# ------------------------------------------------------------------------------

$(HANDOFF)/isq_slice.v: scripts/handoff_netlist.tcl $(SLICE_BUILD)/final.odb
	@mkdir -p $(@D)
	IN=$(SLICE_BUILD)/final.odb OUT=$@ timeout 900 $(HANDOFF_OPENROAD) $< \
	    > $(SLICE_BUILD)/handoff_netlist.log 2>&1 || (tail -20 $(SLICE_BUILD)/handoff_netlist.log; rm -f $@; exit 1)
	@grep "^handoff_netlist" $(SLICE_BUILD)/handoff_netlist.log

$(HANDOFF)/isq_top.v: scripts/handoff_netlist.tcl $(TOP_BUILD)/final.odb
	@mkdir -p $(@D)
	$(call top_run,7_netlist,IN=$(TOP_BUILD)/final.odb OUT=$@ timeout 900 $(HANDOFF_OPENROAD) $<)
	@grep "^handoff_netlist" $(TOP_LOGS)/7_netlist.log

# ------------------------------------------------------------------------------
# Manifest
# ------------------------------------------------------------------------------

HANDOFF_VIEWS := $(HANDOFF_COPIES) $(HANDOFF)/isq_slice.v $(HANDOFF)/isq_top.v $(TOP_VIEWS) $(HANDOFF_SDCS) $(HANDOFF_BUDGETS)
MANIFEST      := $(HANDOFF)/manifest.csv

SDC_NOTE     := standalone with every budget on a reference pin picked at SS on the built tree and checked by make handoff-sdc-check
BUDGET_NOTE  := port budgets as timed at SS on the hand-off netlist and parasitics
sdc_origin    = write_sdc of $(1) by scripts/handoff_sdc.tcl on $(HANDOFF)/$(2).v and $(HANDOFF)/$(2)_SS.spef
budget_origin = table of scripts/handoff_sdc.tcl beside $(1)
slice_spef_origin = copy of $(SLICE_BUILD)/final_$(1).spef from report_final.tcl
TOP_SPEF_ORIGIN  := extraction of $(TOP_BUILD)/final.odb by $(TOP_FLOW)/eco.tcl

GDS_NOTE     := streamed with the slice layout merged
NETLIST_NOTE := cells without a signal pin (fill and taps) are left out
TOP_LIB_NOTE := derated input constraints at 50 ps slew (0 at FF) and timed clock-to-output tables (shortest at FF) \
                without the false hresetn arcs
SPEF_NOTE    := the kit has one extraction rule set so the SS TT and FF files hold the same extraction

# $(1) file, $(2) level, $(3) corner, $(4) mode, $(5) make stage, $(6) origin, $(7) note
define manifest_row
	@test -s $(HANDOFF)/$(1) || { echo "handoff: $(HANDOFF)/$(1) is missing or empty"; exit 1; }
	@printf '%s,%s,%s,%s,%s,%s,%s,%s,%s\n' '$(1)' '$(2)' '$(3)' '$(4)' '$(5)' '$(6)' \
	    $$(stat -L -c %s $(HANDOFF)/$(1)) $$(sha256sum < $(HANDOFF)/$(1) | cut -c1-64) '$(7)' >> $(MANIFEST).tmp
endef

handoff: $(HANDOFF_VIEWS)
	@echo "file,level,corner,mode,stage,origin,bytes,sha256,note" > $(MANIFEST).tmp
	$(call manifest_row,isq_slice.gds,isq_slice,-,-,slice-final,copy of $(SLICE_BUILD)/final.gds,)
	$(call manifest_row,isq_top.gds,isq_top,-,-,top-final,copy of $(TOP_BUILD)/final.gds,$(GDS_NOTE))
	$(call manifest_row,isq_slice.lef,isq_slice,-,-,slice-abstract,copy of $(SLICE_LEF),)
	$(call manifest_row,isq_slice_SS.lib,isq_slice,SS,func,slice-abstract,copy of $(SLICE_LIB_SS),)
	$(call manifest_row,isq_slice_TT.lib,isq_slice,TT,func,slice-abstract,copy of $(SLICE_LIB_TT),)
	$(call manifest_row,isq_slice_FF.lib,isq_slice,FF,func,slice-abstract,copy of $(SLICE_LIB_FF),)
	$(call manifest_row,isq_top.lef,isq_top,-,-,handoff,write_abstract_lef of $(TOP_BUILD)/final.odb by $(TOP_FLOW)/abstract.tcl,supply pins are the M9 straps only)
	$(call manifest_row,isq_top_SS.lib,isq_top,SS,func,handoff,write_timing_model of $(TOP_BUILD)/final.odb by $(TOP_FLOW)/abstract.tcl,$(TOP_LIB_NOTE))
	$(call manifest_row,isq_top_TT.lib,isq_top,TT,func,handoff,write_timing_model of $(TOP_BUILD)/final.odb by $(TOP_FLOW)/abstract.tcl,$(TOP_LIB_NOTE))
	$(call manifest_row,isq_top_FF.lib,isq_top,FF,func,handoff,write_timing_model of $(TOP_BUILD)/final.odb by $(TOP_FLOW)/abstract.tcl,$(TOP_LIB_NOTE))
	$(call manifest_row,isq_slice.v,isq_slice,-,-,handoff,write_verilog of $(SLICE_BUILD)/final.odb,$(NETLIST_NOTE))
	$(call manifest_row,isq_top.v,isq_top,-,-,handoff,write_verilog of $(TOP_BUILD)/final.odb,$(NETLIST_NOTE))
	$(call manifest_row,isq_slice_SS.spef,isq_slice,SS,-,slice-final,$(call slice_spef_origin,SS),$(SPEF_NOTE))
	$(call manifest_row,isq_slice_TT.spef,isq_slice,TT,-,slice-final,$(call slice_spef_origin,TT),$(SPEF_NOTE))
	$(call manifest_row,isq_slice_FF.spef,isq_slice,FF,-,slice-final,$(call slice_spef_origin,FF),$(SPEF_NOTE))
	$(call manifest_row,isq_top_SS.spef,isq_top,SS,-,handoff,$(TOP_SPEF_ORIGIN),$(SPEF_NOTE))
	$(call manifest_row,isq_top_TT.spef,isq_top,TT,-,handoff,$(TOP_SPEF_ORIGIN),$(SPEF_NOTE))
	$(call manifest_row,isq_top_FF.spef,isq_top,FF,-,handoff,$(TOP_SPEF_ORIGIN),$(SPEF_NOTE))
	$(call manifest_row,isq_slice_func.sdc,isq_slice,-,func,handoff,$(call sdc_origin,$(SLICE_SDC_FUNC),isq_slice),$(SDC_NOTE))
	$(call manifest_row,isq_slice_shift.sdc,isq_slice,-,shift,handoff,$(call sdc_origin,$(SLICE_SDC_SHIFT),isq_slice),$(SDC_NOTE))
	$(call manifest_row,isq_top_func.sdc,isq_top,-,func,handoff,$(call sdc_origin,$(TOP_SDC_FUNC),isq_top),$(SDC_NOTE))
	$(call manifest_row,isq_top_shift.sdc,isq_top,-,shift,handoff,$(call sdc_origin,$(TOP_SDC_SHIFT),isq_top),$(SDC_NOTE))
	$(call manifest_row,isq_slice_func_budgets.txt,isq_slice,SS,func,handoff,$(call budget_origin,isq_slice_func.sdc),$(BUDGET_NOTE))
	$(call manifest_row,isq_slice_shift_budgets.txt,isq_slice,SS,shift,handoff,$(call budget_origin,isq_slice_shift.sdc),$(BUDGET_NOTE))
	$(call manifest_row,isq_top_func_budgets.txt,isq_top,SS,func,handoff,$(call budget_origin,isq_top_func.sdc),$(BUDGET_NOTE))
	$(call manifest_row,isq_top_shift_budgets.txt,isq_top,SS,shift,handoff,$(call budget_origin,isq_top_shift.sdc),$(BUDGET_NOTE))
	$(call manifest_row,bumps.csv,isq_top,-,-,top-bumps,copy of $(BUMP_MAP) as committed,)
	@test $$(( $$(wc -l < $(MANIFEST).tmp) - 1 )) -eq $(words $(HANDOFF_VIEWS)) || \
	    { echo "handoff: the manifest does not list every view"; exit 1; }
	@mv $(MANIFEST).tmp $(MANIFEST)
	@cut -d, -f1-6 $(MANIFEST) | column -s, -t

# ------------------------------------------------------------------------------
# Drop at peak load
# ------------------------------------------------------------------------------

IR_RESULTS := $(CHECKS_BUILD)/ir

ir-results: $(LIB_FILES)
	@mkdir -p $(IR_RESULTS)
	$(PYTHON) scripts/ir_results.py $(SIGNOFF_TOP) $(SIGNOFF_SLICE) --out $(IR_RESULTS)
	$(PYTHON) scripts/combined_drop.py $(SIGNOFF_TOP) $(SIGNOFF_SLICE) --lib-dir $(LIB_DIR) --keepout

# A sign-off run left partial by --only has no power check to read.
ir-results-bad-input:
	@mkdir -p $(BAD_BUILD)
	$(call expect_failure,ir_partial_run,$(PYTHON) scripts/ir_results.py tests/cases/ir_partial_run \
	    $(SIGNOFF_SLICE) --out $(BAD_BUILD)/ir)
