# ==============================================================================
# top.mk
# Top-level flow stages of isq_top
# ==============================================================================

TOP_BUILD    := $(BUILD)/isq_top
TOP_LOGS     := $(TOP_BUILD)/logs
TOP_REPORTS  := $(TOP_BUILD)/reports
TOP_THREADS  := 8
# Detailed routing runs alone on the machine, so it takes nearly every core.
TOP_ROUTE_THREADS := 14
TOP_FLOW     := flow/top

# ------------------------------------------------------------------------------
# Inputs from the slice flow and the constraints
# ------------------------------------------------------------------------------

# SLICE_LEF, SLICE_LIB_SS, LIB_DIR, LIB_FILES and RTL_FILES come from slice.mk.
TOP_SDC      ?= constraints/isq_top_flow.sdc
TOP_SDC_FUNC ?= constraints/isq_top_func.sdc
BUMP_MAP     := $(TOP_FLOW)/bumps.csv

TOP_ENV      := FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LIB_DIR=$(LIB_DIR) \
                SLICE_LEF=$(SLICE_LEF) SLICE_LIB=$(SLICE_LIB_SS) TOP_SDC=$(TOP_SDC) \
                BUMP_MAP=$(BUMP_MAP) TOP_REPORTS=$(TOP_REPORTS)
TOP_OPENROAD := openroad -no_init -exit -threads $(TOP_THREADS)
TOP_ROUTE_OPENROAD := openroad -no_init -exit -threads $(TOP_ROUTE_THREADS)

# Each stage logs to its own file and shows the tail when it fails.
define top_run
	@mkdir -p $(TOP_LOGS) $(TOP_REPORTS)
	@echo "top: $(1)"
	@$(TOP_ENV) $(2) > $(TOP_LOGS)/$(1).log 2>&1 || (tail -n 30 $(TOP_LOGS)/$(1).log; exit 1)
endef

.PHONY: top-synth top-floorplan top-grid top-place top-timing top-congestion top-bumps top-sources top-image \
        top-cts top-route top-final top-route-image

top-synth:     $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_3_taps.odb
top-grid:      $(TOP_BUILD)/2_4_grid.odb
top-place:     $(TOP_BUILD)/placed.odb $(TOP_REPORTS)/place_timing.txt
top-sources:   $(TOP_REPORTS)/power_sources.toml
top-timing:    $(TOP_REPORTS)/place_timing.txt
top-congestion: $(TOP_REPORTS)/place_wire_length.txt
top-cts:       $(TOP_BUILD)/4_2_cts_repair.odb
top-route:     $(TOP_BUILD)/5_2_route.odb
top-eco:       $(TOP_BUILD)/5_3_eco.odb
top-final:     $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.gds

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

$(TOP_BUILD)/1_synth.v: $(call src,flow/synth.tcl $(RTL_FILES) design.json $(LIB_FILES))
	$(call top_run,1_synth,SYNTH_TOP=isq_top SYNTH_LEVEL=top SYNTH_OUT=$@ \
	    SYNTH_FILES="$(RTL_FILES)" THREADS=$(TOP_THREADS) yosys -c flow/synth.tcl)
	@grep -E "cells$$|Chip area" $(TOP_BUILD)/synth_stat.txt

# ------------------------------------------------------------------------------
# Floorplan, pins, taps and grid
# ------------------------------------------------------------------------------

$(TOP_BUILD)/2_1_floorplan.odb: $(call src,$(TOP_BUILD)/1_synth.v $(SLICE_LEF) $(TOP_FLOW)/floorplan.py)
	$(call top_run,2_1_floorplan,TOP_NETLIST=$(input) TOP_DB_OUT=$@ $(TOP_OPENROAD) -python $(TOP_FLOW)/floorplan.py)

$(TOP_BUILD)/2_2_pins.odb: $(call src,$(TOP_BUILD)/2_1_floorplan.odb $(TOP_FLOW)/pins.py)
	$(call top_run,2_2_pins,TOP_DB_IN=$(input) TOP_DB_OUT=$@ $(TOP_OPENROAD) -python $(TOP_FLOW)/pins.py)

$(TOP_BUILD)/2_3_taps.odb: $(call src,$(TOP_BUILD)/2_2_pins.odb $(TOP_FLOW)/taps.tcl)
	$(call top_run,2_3_taps,TOP_DB_IN=$(input) TOP_DB_OUT=$@ $(TOP_OPENROAD) $(TOP_FLOW)/taps.tcl)

# The grid, then the supply stitches of the spine's outer rows.
$(TOP_BUILD)/2_4_grid.odb: $(call src,$(TOP_BUILD)/2_3_taps.odb $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/pdn_edge.py $(BUMP_MAP))
	$(call top_run,2_4_grid,TOP_DB_IN=$(input) TOP_DB_OUT=$(TOP_BUILD)/2_4_stripes.odb $(TOP_OPENROAD) $(TOP_FLOW)/pdn.tcl)
	$(call top_run,2_4_edge,TOP_DB_IN=$(TOP_BUILD)/2_4_stripes.odb TOP_DB_OUT=$@ $(TOP_OPENROAD) -python $(TOP_FLOW)/pdn_edge.py)
	@grep "^pdn_edge" $(TOP_LOGS)/2_4_edge.log

# The bump map is committed. It is written again only on request, and the
# grid stage stops when its die no longer matches the floorplan.
top-bumps: $(TOP_BUILD)/2_1_floorplan.odb
	$(call top_run,bumps,TOP_DB_IN=$(input) $(TOP_OPENROAD) -python $(TOP_FLOW)/bumps.py)

# Feed points for the drop analysis of sign-off, on the straps under each pad
$(TOP_REPORTS)/power_sources.toml: $(call src,$(TOP_BUILD)/2_4_grid.odb $(TOP_FLOW)/bump_sources.py $(BUMP_MAP))
	$(call top_run,sources,TOP_DB_IN=$(input) TOP_SOURCES=$@ $(TOP_OPENROAD) -python $(TOP_FLOW)/bump_sources.py)

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Placement reads the slice's view from before its repair round (slice.mk).
TOP_PLACE_DEPS := $(TOP_FLOW)/common.tcl $(SLICE_EARLY_LIB_SS) $(TOP_SDC)
TOP_PLACE_LIB  := SLICE_LIB=$(SLICE_EARLY_LIB_SS)

$(TOP_BUILD)/2_5_scan.odb: $(call src,$(TOP_BUILD)/2_4_grid.odb $(TOP_FLOW)/scan.py)
	$(call top_run,2_5_scan,TOP_DB_IN=$(input) TOP_DB_OUT=$@ $(TOP_OPENROAD) -python $(TOP_FLOW)/scan.py swap)

$(TOP_BUILD)/3_1_global.odb: $(call src,$(TOP_BUILD)/2_5_scan.odb $(TOP_FLOW)/place_global.tcl $(TOP_PLACE_DEPS))
	$(call top_run,3_1_global,$(TOP_PLACE_LIB) TOP_DB_IN=$(input) TOP_DB_OUT=$@ $(TOP_OPENROAD) $(TOP_FLOW)/place_global.tcl)

# The top's own chains are stitched by location once the flops are placed.
$(TOP_BUILD)/3_2_stitch.odb: $(call src,$(TOP_BUILD)/3_1_global.odb $(TOP_FLOW)/scan.py)
	$(call top_run,3_2_stitch,TOP_DB_IN=$(input) TOP_DB_OUT=$@ SCAN_REPORT=$(TOP_REPORTS)/scan_chains.txt \
	    $(TOP_OPENROAD) -python $(TOP_FLOW)/scan.py stitch)

$(TOP_BUILD)/3_3_repair.odb: $(call src,$(TOP_BUILD)/3_2_stitch.odb $(TOP_FLOW)/place_repair.tcl $(TOP_PLACE_DEPS))
	$(call top_run,3_3_repair,$(TOP_PLACE_LIB) TOP_DB_IN=$(input) TOP_DB_OUT=$@ $(TOP_OPENROAD) $(TOP_FLOW)/place_repair.tcl)

$(TOP_BUILD)/3_4_detail.odb: $(call src,$(TOP_BUILD)/3_3_repair.odb $(TOP_FLOW)/place_detail.tcl $(TOP_PLACE_DEPS))
	$(call top_run,3_4_detail,$(TOP_PLACE_LIB) TOP_DB_IN=$(input) TOP_DB_OUT=$@ $(TOP_OPENROAD) $(TOP_FLOW)/place_detail.tcl)

$(TOP_BUILD)/placed.odb: $(call src,$(TOP_BUILD)/3_4_detail.odb)
	cp $(input) $@

# Placement runs on the flow SDC, with the test controls free, and placed
# timing is reported in the functional mode.
$(TOP_REPORTS)/place_timing.txt: $(call src,$(TOP_BUILD)/3_4_detail.odb $(TOP_FLOW)/timing.tcl $(TOP_PLACE_DEPS) $(TOP_SDC_FUNC))
	$(call top_run,3_5_timing,$(TOP_PLACE_LIB) TOP_DB_IN=$(input) TOP_SDC=$(TOP_SDC_FUNC) $(TOP_OPENROAD) $(TOP_FLOW)/timing.tcl)

# Global routing of the placed top, to check the spine's track budget
$(TOP_REPORTS)/place_wire_length.txt: $(call src,$(TOP_BUILD)/3_4_detail.odb $(TOP_FLOW)/congestion.tcl $(TOP_PLACE_DEPS))
	$(call top_run,3_6_congestion,$(TOP_PLACE_LIB) TOP_DB_IN=$(input) $(TOP_OPENROAD) $(TOP_FLOW)/congestion.tcl)
	@grep -A12 "Final congestion report" $(TOP_LOGS)/3_6_congestion.log

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Repair after the tree reads the slice views of all three corners.
TOP_TREE_DEPS := $(TOP_FLOW)/common.tcl $(SLICE_VIEWS) $(TOP_SDC)

$(TOP_BUILD)/4_1_cts.odb: $(call src,$(TOP_BUILD)/3_4_detail.odb $(TOP_FLOW)/cts.tcl $(TOP_TREE_DEPS))
	$(call top_run,4_1_cts,TOP_DB_IN=$(input) TOP_DB_OUT=$@ $(TOP_OPENROAD) $(TOP_FLOW)/cts.tcl)
	@cat $(TOP_REPORTS)/cts_skew.txt

$(TOP_BUILD)/4_2_cts_repair.odb: $(call src,$(TOP_BUILD)/4_1_cts.odb $(TOP_FLOW)/cts_repair.tcl $(TOP_TREE_DEPS))
	$(call top_run,4_2_cts_repair,TOP_DB_IN=$(input) TOP_DB_OUT=$@ $(TOP_OPENROAD) $(TOP_FLOW)/cts_repair.tcl)
	@cat $(TOP_REPORTS)/cts_timing.txt

# ------------------------------------------------------------------------------
# Routing and fill
# ------------------------------------------------------------------------------

$(TOP_BUILD)/5_1_grt.odb: $(call src,$(TOP_BUILD)/4_2_cts_repair.odb $(TOP_FLOW)/route_global.tcl $(TOP_TREE_DEPS))
	$(call top_run,5_1_grt,TOP_DB_IN=$(input) TOP_DB_OUT=$@ $(TOP_OPENROAD) $(TOP_FLOW)/route_global.tcl)
	@cat $(TOP_REPORTS)/route_global_timing.txt

$(TOP_BUILD)/5_2_route.odb: $(call src,$(TOP_BUILD)/5_1_grt.odb $(TOP_FLOW)/route_detail.tcl $(TOP_TREE_DEPS))
	$(call top_run,5_2_route,TOP_DB_IN=$(input) TOP_DB_OUT=$@ $(TOP_ROUTE_OPENROAD) $(TOP_FLOW)/route_detail.tcl)
	@grep -E "DRT-0199|Total wire length|Total number of vias" $(TOP_LOGS)/5_2_route.log | tail -3

# The repair on the extracted wires of the routed top (see flow/top/eco.tcl).
# The extraction runs in a session of its own.
$(TOP_BUILD)/5_2_route.spef: $(call src,$(TOP_BUILD)/5_2_route.odb $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/common.tcl)
	$(call top_run,5_3_extract,TOP_DB_IN=$(input) EXTRACT=$@ $(TOP_OPENROAD) $(TOP_FLOW)/eco.tcl)

TOP_ECO_DEPS := $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/eco_timing.tcl $(TOP_FLOW)/clock_balance.tcl $(TOP_TREE_DEPS)

$(TOP_BUILD)/5_3_eco.odb: $(call src,$(TOP_BUILD)/5_2_route.spef $(TOP_FLOW)/eco_paths.tcl $(TOP_ECO_DEPS))
	$(call top_run,5_3_eco,TOP_DB_IN=$(TOP_BUILD)/5_2_route.odb TOP_SPEF=$(input) TOP_DB_OUT=$@ \
	    $(TOP_ROUTE_OPENROAD) $(TOP_FLOW)/eco.tcl)
	@grep -E "^eco" $(TOP_LOGS)/5_3_eco.log

# The electrical touch-up on the round's own extraction (ELECTRICAL_ONLY).
$(TOP_BUILD)/5_3_eco.spef: $(call src,$(TOP_BUILD)/5_3_eco.odb $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/common.tcl)
	$(call top_run,5_4_extract,TOP_DB_IN=$(input) EXTRACT=$@ $(TOP_OPENROAD) $(TOP_FLOW)/eco.tcl)

$(TOP_BUILD)/5_4_electrical.odb: $(call src,$(TOP_BUILD)/5_3_eco.spef $(TOP_ECO_DEPS))
	$(call top_run,5_4_electrical,TOP_DB_IN=$(TOP_BUILD)/5_3_eco.odb TOP_SPEF=$(input) TOP_DB_OUT=$@ \
	    ELECTRICAL_ONLY=1 $(TOP_ROUTE_OPENROAD) $(TOP_FLOW)/eco.tcl)
	@grep -E "^electrical" $(TOP_LOGS)/5_4_electrical.log

# A flavour swap on the touch-up's own extraction, which needs no routing
# (see flow/top/eco_swap.tcl).
$(TOP_BUILD)/5_4_electrical.spef: $(call src,$(TOP_BUILD)/5_4_electrical.odb $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/common.tcl)
	$(call top_run,5_5_extract,TOP_DB_IN=$(input) EXTRACT=$@ $(TOP_OPENROAD) $(TOP_FLOW)/eco.tcl)

$(TOP_BUILD)/5_5_swap.odb: $(call src,$(TOP_BUILD)/5_4_electrical.spef $(TOP_FLOW)/eco_swap.tcl $(TOP_ECO_DEPS))
	$(call top_run,5_5_swap,TOP_DB_IN=$(TOP_BUILD)/5_4_electrical.odb TOP_SPEF=$(input) TOP_DB_OUT=$@ \
	    $(TOP_OPENROAD) $(TOP_FLOW)/eco_swap.tcl)
	@grep -E "^eco" $(TOP_LOGS)/5_5_swap.log

$(TOP_BUILD)/final.odb: $(call src,$(TOP_BUILD)/5_5_swap.odb $(TOP_FLOW)/fill.tcl $(TOP_TREE_DEPS))
	$(call top_run,5_3_fill,TOP_DB_IN=$(input) TOP_DB_OUT=$@ TOP_DEF_OUT=$(TOP_BUILD)/final.def \
	    $(TOP_OPENROAD) $(TOP_FLOW)/fill.tcl)

$(TOP_BUILD)/final.def: $(call src,$(TOP_BUILD)/final.odb) ;

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

TOP_SLICE_GDS := $(SLICE_BUILD)/final.gds

$(TOP_BUILD)/final.gds: $(call src,$(TOP_BUILD)/final.def $(TOP_FLOW)/gds.py $(TOP_SLICE_GDS) $(SLICE_LEF))
	$(call top_run,6_gds,TOP_DEF=$(input) TOP_GDS=$@ SLICE_GDS=$(TOP_SLICE_GDS) \
	    klayout -b -r $(TOP_FLOW)/gds.py)
	@if grep -E "not found|dummy" $(TOP_LOGS)/6_gds.log; then echo "$(TOP_LOGS)/6_gds.log: a view was not found"; rm -f $@; exit 1; fi
	@tail -n 1 $(TOP_LOGS)/6_gds.log

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

top-route-image: $(TOP_BUILD)/final.odb
	$(call top_run,route_image,TOP_DB_IN=$(input) TOP_IMAGE=runs/isq_top_route.png $(TOP_OPENROAD) -python $(TOP_FLOW)/image.py)

top-image: $(TOP_BUILD)/3_4_detail.odb
	$(call top_run,image,TOP_DB_IN=$(input) TOP_IMAGE=runs/isq_top_place.png $(TOP_OPENROAD) -python $(TOP_FLOW)/image.py)
