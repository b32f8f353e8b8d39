# ==============================================================================
# slice.mk
# Slice synthesis through routing, stream and abstracts
# ==============================================================================

include flow/rtl_files.mk

OPENROAD      ?= openroad
YOSYS         ?= yosys
KIT_LIBS      := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIB_DIR       := $(BUILD)/lib
SLICE_BUILD   := $(BUILD)/isq_slice
SLICE_FLOW    := flow/slice
SLICE_COMMON  := $(SLICE_FLOW)/common.tcl $(SLICE_FLOW)/settings.tcl

# ------------------------------------------------------------------------------
# Hand-off to the top
# ------------------------------------------------------------------------------

SLICE_LEF     := $(SLICE_BUILD)/isq_slice.lef
SLICE_LIB_SS  := $(SLICE_BUILD)/isq_slice_SS.lib
SLICE_LIB_TT  := $(SLICE_BUILD)/isq_slice_TT.lib
SLICE_LIB_FF  := $(SLICE_BUILD)/isq_slice_FF.lib
SLICE_VIEWS   := $(SLICE_LEF) $(SLICE_LIB_SS) $(SLICE_LIB_TT) $(SLICE_LIB_FF)

# The top is placed on the routed slice before its repair round, whose LEF is
# the final one (the round changes no pin, outline or layer), and whose SS
# view differs only by the round's repairs. From the clock tree on, the top
# reads the final views.
SLICE_EARLY_LIB_SS := $(SLICE_BUILD)/early/isq_slice_SS.lib

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

SLICE_SDC_FUNC  := constraints/isq_slice_func.sdc
SLICE_SDC_SHIFT := constraints/isq_slice_shift.sdc
SLICE_SDC_FLOW  := constraints/isq_slice_flow.sdc

# ------------------------------------------------------------------------------
# Kit views
# ------------------------------------------------------------------------------

LIB_GROUPS := AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120 \
              SIMPLE_%s_%s_nldm_211120 SEQ_%s_%s_nldm_220123
LIB_FILES  := $(foreach vt,RVT LVT SLVT,$(foreach corner,SS TT FF,$(foreach group,$(LIB_GROUPS), \
                $(LIB_DIR)/asap7sc7p5t_$(subst %s_%s,$(vt)_$(corner),$(group)).lib)))

$(LIB_DIR)/%.lib: $(call src,$(KIT_LIBS)/%.lib.gz)
	@mkdir -p $(@D)
	gunzip -c $(input) > $@

$(LIB_DIR)/%.lib: $(call src,$(KIT_LIBS)/%.lib)
	@mkdir -p $(@D)
	ln -sf $(input) $@

# ------------------------------------------------------------------------------
# Stage runner
# ------------------------------------------------------------------------------

# The slice's stages run on a fixed number of threads, since the placer,
# repair and router give the same result only at the same count.
SLICE_THREADS := 8

export FLOW_HOME LIB_DIR
SLICE_ENV := FLOW_DIR=$(SLICE_FLOW) SLICE_BUILD=$(SLICE_BUILD)

# A warning from the timer (a name that matches nothing, an empty -from) fails
# the stage like an error, and its database is removed so that make retries.
define check_log
	@if grep -E '^\[(ERROR|WARNING STA)' $(1); then echo "$(1): the stage warned or failed"; rm -f $@; exit 1; fi
endef

# $(1) script, $(2) input database, $(3) further variables, $(4) log name
define slice_stage
	@mkdir -p $(SLICE_BUILD)
	$(SLICE_ENV) IN=$(2) OUT=$@ $(3) \
	    $(OPENROAD) -no_init -no_splash -threads $(SLICE_THREADS) -exit $(SLICE_FLOW)/$(1).tcl \
	    > $(SLICE_BUILD)/$(or $(4),$(1)).log 2>&1 || (tail -20 $(SLICE_BUILD)/$(or $(4),$(1)).log; exit 1)
	$(call check_log,$(SLICE_BUILD)/$(or $(4),$(1)).log)
endef

define slice_python
	@mkdir -p $(SLICE_BUILD)
	$(OPENROAD) -python -no_splash -exit $(1) > $(2) 2>&1 || (tail -20 $(2); exit 1)
	@cat $(2) | grep -v ORD-0039
endef

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

$(SLICE_BUILD)/synth.v: $(call src,flow/synth.tcl $(RTL_FILES) design.json $(LIB_FILES))
	@mkdir -p $(@D)
	SYNTH_TOP=isq_slice SYNTH_LEVEL=slice SYNTH_FILES="$(RTL_FILES)" SYNTH_OUT=$@ THREADS=$(SLICE_THREADS) \
	    $(YOSYS) -c flow/synth.tcl > $(SLICE_BUILD)/synth.log 2>&1 || (tail -20 $(SLICE_BUILD)/synth.log; exit 1)
	@grep -E "cells$$|Chip area" $(SLICE_BUILD)/synth_stat.txt

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

$(SLICE_BUILD)/1_1_floorplan.odb: $(call src,$(SLICE_FLOW)/floorplan.tcl $(SLICE_COMMON) $(SLICE_BUILD)/synth.v)
	$(call slice_stage,floorplan,,NETLIST=$(SLICE_BUILD)/synth.v)
	@grep "^outline:" $(SLICE_BUILD)/floorplan.log

$(SLICE_BUILD)/1_2_pins.odb: $(call src,$(SLICE_FLOW)/pins.tcl $(SLICE_COMMON) $(SLICE_BUILD)/1_1_floorplan.odb)
	$(call slice_stage,pins,$(SLICE_BUILD)/1_1_floorplan.odb)

$(SLICE_BUILD)/1_3_taps.odb: $(call src,$(SLICE_FLOW)/taps.tcl $(SLICE_COMMON) $(SLICE_BUILD)/1_2_pins.odb)
	$(call slice_stage,taps,$(SLICE_BUILD)/1_2_pins.odb)

$(SLICE_BUILD)/1_4_pdn.odb: $(call src,$(SLICE_FLOW)/pdn.tcl $(SLICE_COMMON) $(SLICE_BUILD)/1_3_taps.odb)
	$(call slice_stage,pdn,$(SLICE_BUILD)/1_3_taps.odb)

# ------------------------------------------------------------------------------
# Scan and placement
# ------------------------------------------------------------------------------

$(SLICE_BUILD)/2_1_scan.odb: $(call src,$(SLICE_FLOW)/scan.py $(SLICE_FLOW)/settings.tcl $(SLICE_BUILD)/1_4_pdn.odb)
	$(call slice_python,$(SLICE_FLOW)/scan.py swap $(SLICE_BUILD)/1_4_pdn.odb $@ $(SLICE_FLOW)/settings.tcl,$(SLICE_BUILD)/scan_swap.log)

$(SLICE_BUILD)/3_1_place_global.odb: $(call src,$(SLICE_FLOW)/place_global.tcl $(SLICE_COMMON) $(SLICE_SDC_FLOW) $(SLICE_BUILD)/2_1_scan.odb)
	$(call slice_stage,place_global,$(SLICE_BUILD)/2_1_scan.odb,SDC=$(SLICE_SDC_FLOW))

$(SLICE_BUILD)/3_2_stitch.odb: $(call src,$(SLICE_FLOW)/scan.py $(SLICE_FLOW)/settings.tcl $(SLICE_BUILD)/3_1_place_global.odb)
	$(call slice_python,$(SLICE_FLOW)/scan.py stitch $(SLICE_BUILD)/3_1_place_global.odb $@ $(SLICE_FLOW)/settings.tcl $(SLICE_BUILD)/scan_chains.txt,$(SLICE_BUILD)/scan_stitch.log)

$(SLICE_BUILD)/3_3_broadcast.odb: $(call src,$(SLICE_FLOW)/broadcast.py $(SLICE_FLOW)/scan.py $(SLICE_FLOW)/settings.tcl $(SLICE_BUILD)/3_2_stitch.odb)
	$(call slice_python,$(SLICE_FLOW)/broadcast.py $(SLICE_BUILD)/3_2_stitch.odb $@ $(SLICE_FLOW)/settings.tcl,$(SLICE_BUILD)/broadcast.log)

$(SLICE_BUILD)/3_4_place_repair.odb: $(call src,$(SLICE_FLOW)/place_repair.tcl $(SLICE_COMMON) $(SLICE_SDC_FLOW) $(SLICE_BUILD)/3_3_broadcast.odb)
	$(call slice_stage,place_repair,$(SLICE_BUILD)/3_3_broadcast.odb,SDC=$(SLICE_SDC_FLOW))

$(SLICE_BUILD)/3_5_place_detail.odb: $(call src,$(SLICE_FLOW)/place_detail.tcl $(SLICE_COMMON) $(SLICE_SDC_FLOW) $(SLICE_BUILD)/3_4_place_repair.odb)
	$(call slice_stage,place_detail,$(SLICE_BUILD)/3_4_place_repair.odb,SDC=$(SLICE_SDC_FLOW))

$(SLICE_BUILD)/placed.odb: $(call src,$(SLICE_BUILD)/3_5_place_detail.odb)
	cp $(input) $@

$(SLICE_BUILD)/placed_timing.rpt: $(call src,$(SLICE_FLOW)/report_placed.tcl $(SLICE_COMMON) $(SLICE_SDC_FUNC) $(SLICE_BUILD)/placed.odb)
	$(call slice_stage,report_placed,$(SLICE_BUILD)/placed.odb,SDC=$(SLICE_SDC_FUNC) REPORT=$@ SUMMARY=$(SLICE_BUILD)/placed_summary.txt)

# ------------------------------------------------------------------------------
# Clock tree and routing
# ------------------------------------------------------------------------------

$(SLICE_BUILD)/4_1_cts.odb: $(call src,$(SLICE_FLOW)/cts.tcl $(SLICE_COMMON) $(SLICE_SDC_FLOW) $(SLICE_BUILD)/placed.odb)
	$(call slice_stage,cts,$(SLICE_BUILD)/placed.odb,SDC=$(SLICE_SDC_FLOW))

# Cells are mirrored in a session of their own, directly after the read
# (mirror.tcl gives the reason).
$(SLICE_BUILD)/4_2_mirror.odb: $(call src,$(SLICE_FLOW)/mirror.tcl $(SLICE_COMMON) $(SLICE_BUILD)/4_1_cts.odb)
	$(call slice_stage,mirror,$(SLICE_BUILD)/4_1_cts.odb)

$(SLICE_BUILD)/5_1_route_global.odb: $(call src,$(SLICE_FLOW)/route_global.tcl $(SLICE_COMMON) $(SLICE_SDC_FLOW) $(SLICE_BUILD)/4_2_mirror.odb)
	$(call slice_stage,route_global,$(SLICE_BUILD)/4_2_mirror.odb,SDC=$(SLICE_SDC_FLOW))
	@grep -E "^\[INFO GRT-0096\]|Total +[0-9]" $(SLICE_BUILD)/route_global.log | tail -2

$(SLICE_BUILD)/5_3_routed.odb: $(call src,$(SLICE_FLOW)/route_detail.tcl $(SLICE_COMMON) $(SLICE_BUILD)/5_1_route_global.odb)
	$(call slice_stage,route_detail,$(SLICE_BUILD)/5_1_route_global.odb)
	@grep -E "Number of violations" $(SLICE_BUILD)/route_detail.log | tail -1

# ------------------------------------------------------------------------------
# Repair on the routed slice
# ------------------------------------------------------------------------------

# Extraction runs in a session of its own, since it drops the router's patches
# from the database it reads.
$(SLICE_BUILD)/5_3_routed.spef: $(call src,$(SLICE_FLOW)/eco.tcl $(SLICE_FLOW)/eco_settings.tcl $(SLICE_FLOW)/eco_common.tcl $(SLICE_COMMON) $(SLICE_BUILD)/5_3_routed.odb)
	$(call slice_stage,eco,$(SLICE_BUILD)/5_3_routed.odb,EXTRACT=$@,eco_extract)

$(SLICE_BUILD)/5_4_eco.odb: $(call src,$(SLICE_FLOW)/eco.tcl $(SLICE_FLOW)/eco_settings.tcl $(SLICE_FLOW)/eco_common.tcl $(SLICE_COMMON) $(SLICE_SDC_FLOW) $(SLICE_BUILD)/5_3_routed.spef)
	$(call slice_stage,eco,$(SLICE_BUILD)/5_3_routed.odb,SDC=$(SLICE_SDC_FLOW) SPEF=$(SLICE_BUILD)/5_3_routed.spef)
	@grep -E "^eco" $(SLICE_BUILD)/eco.log

$(SLICE_BUILD)/5_4_eco.spef: $(call src,$(SLICE_FLOW)/eco.tcl $(SLICE_FLOW)/eco_settings.tcl $(SLICE_FLOW)/eco_common.tcl $(SLICE_COMMON) $(SLICE_BUILD)/5_4_eco.odb)
	$(call slice_stage,eco,$(SLICE_BUILD)/5_4_eco.odb,EXTRACT=$@,eco_extract_round)

# The touch-up on the round's own extraction, with the functional SDC.
$(SLICE_BUILD)/5_5_touch.odb: $(call src,$(SLICE_FLOW)/eco.tcl $(SLICE_FLOW)/eco_settings.tcl $(SLICE_FLOW)/eco_common.tcl $(SLICE_COMMON) $(SLICE_SDC_FUNC) $(SLICE_BUILD)/5_4_eco.spef)
	$(call slice_stage,eco,$(SLICE_BUILD)/5_4_eco.odb,SDC=$(SLICE_SDC_FUNC) SPEF=$(SLICE_BUILD)/5_4_eco.spef \
	    FLAVOUR_ONLY=1 DEF=$(SLICE_BUILD)/5_5_touch.def,eco_flavour)
	@grep -E "^eco" $(SLICE_BUILD)/eco_flavour.log

$(SLICE_BUILD)/5_5_touch.spef: $(call src,$(SLICE_FLOW)/eco.tcl $(SLICE_FLOW)/eco_settings.tcl $(SLICE_FLOW)/eco_common.tcl $(SLICE_COMMON) $(SLICE_BUILD)/5_5_touch.odb)
	$(call slice_stage,eco,$(SLICE_BUILD)/5_5_touch.odb,EXTRACT=$@,eco_extract_touch)

# A second round and touch-up on the first ones' result. A net that the first
# round routed again can leave a long wire that only a buffer mends: in clean
# build J a BUFx16f driving 19 loads over 92 um gave 325.7 ps at FF after its
# fastest flavour, against the kit's 320 ps.
$(SLICE_BUILD)/5_6_eco.odb: $(call src,$(SLICE_FLOW)/eco.tcl $(SLICE_FLOW)/eco_settings.tcl $(SLICE_FLOW)/eco_common.tcl $(SLICE_COMMON) $(SLICE_SDC_FLOW) $(SLICE_BUILD)/5_5_touch.spef)
	$(call slice_stage,eco,$(SLICE_BUILD)/5_5_touch.odb,SDC=$(SLICE_SDC_FLOW) SPEF=$(SLICE_BUILD)/5_5_touch.spef,eco_second)
	@grep -E "^eco" $(SLICE_BUILD)/eco_second.log

$(SLICE_BUILD)/5_6_eco.spef: $(call src,$(SLICE_FLOW)/eco.tcl $(SLICE_FLOW)/eco_settings.tcl $(SLICE_FLOW)/eco_common.tcl $(SLICE_COMMON) $(SLICE_BUILD)/5_6_eco.odb)
	$(call slice_stage,eco,$(SLICE_BUILD)/5_6_eco.odb,EXTRACT=$@,eco_extract_second)

$(SLICE_BUILD)/5_7_touch.odb: $(call src,$(SLICE_FLOW)/eco.tcl $(SLICE_FLOW)/eco_settings.tcl $(SLICE_FLOW)/eco_common.tcl $(SLICE_COMMON) $(SLICE_SDC_FUNC) $(SLICE_BUILD)/5_6_eco.spef)
	$(call slice_stage,eco,$(SLICE_BUILD)/5_6_eco.odb,SDC=$(SLICE_SDC_FUNC) SPEF=$(SLICE_BUILD)/5_6_eco.spef \
	    FLAVOUR_ONLY=1 DEF=$(SLICE_BUILD)/5_7_touch.def,eco_flavour_second)
	@grep -E "^eco" $(SLICE_BUILD)/eco_flavour_second.log

$(SLICE_BUILD)/5_7_touch.spef: $(call src,$(SLICE_FLOW)/eco.tcl $(SLICE_FLOW)/eco_settings.tcl $(SLICE_FLOW)/eco_common.tcl $(SLICE_COMMON) $(SLICE_BUILD)/5_7_touch.odb)
	$(call slice_stage,eco,$(SLICE_BUILD)/5_7_touch.odb,EXTRACT=$@,eco_extract_touch_second)

# Nets near the slew limit at their far loads are split by a buffer.
$(SLICE_BUILD)/5_8_split.odb: $(call src,$(SLICE_FLOW)/eco_split.tcl $(SLICE_FLOW)/eco_common.tcl $(SLICE_COMMON) $(SLICE_SDC_FUNC) $(SLICE_BUILD)/5_7_touch.spef)
	$(call slice_stage,eco_split,$(SLICE_BUILD)/5_7_touch.odb,SDC=$(SLICE_SDC_FUNC) SPEF=$(SLICE_BUILD)/5_7_touch.spef)
	@grep -E "^eco split|Number of violations" $(SLICE_BUILD)/eco_split.log | tail -4

$(SLICE_BUILD)/5_8_split.spef: $(call src,$(SLICE_FLOW)/eco.tcl $(SLICE_FLOW)/eco_settings.tcl $(SLICE_FLOW)/eco_common.tcl $(SLICE_COMMON) $(SLICE_BUILD)/5_8_split.odb)
	$(call slice_stage,eco,$(SLICE_BUILD)/5_8_split.odb,EXTRACT=$@,eco_extract_split)

# The sign-off touch-up at SS alone, on the split's extraction. The DEF is
# written beside the database, for the stream.
$(SLICE_BUILD)/final.odb: $(call src,$(SLICE_FLOW)/eco_signoff.tcl $(SLICE_FLOW)/eco_common.tcl $(SLICE_COMMON) $(SLICE_SDC_FUNC) $(SLICE_BUILD)/5_8_split.spef)
	$(call slice_stage,eco_signoff,$(SLICE_BUILD)/5_8_split.odb,SDC=$(SLICE_SDC_FUNC) SPEF=$(SLICE_BUILD)/5_8_split.spef \
	    DEF=$(SLICE_BUILD)/final.def)
	@grep -E "^eco" $(SLICE_BUILD)/eco_signoff.log

# The DEF is written by the stage above; the empty recipe makes the stream
# follow it.
$(SLICE_BUILD)/final.def: $(call src,$(SLICE_BUILD)/final.odb) ;

$(SLICE_BUILD)/final_%.rpt: $(call src,$(SLICE_FLOW)/report_final.tcl $(SLICE_COMMON) $(SLICE_SDC_FUNC) $(SLICE_BUILD)/final.odb)
	$(call slice_stage,report_final,$(SLICE_BUILD)/final.odb,SDC=$(SLICE_SDC_FUNC) VIEW_CORNER=$* REPORT=$@ \
	    SUMMARY=$(SLICE_BUILD)/final_$*_summary.txt,report_final_$*)

SLICE_FINAL_REPORTS := $(foreach corner,SS TT FF,$(SLICE_BUILD)/final_$(corner).rpt)

# ------------------------------------------------------------------------------
# Stream
# ------------------------------------------------------------------------------

SLICE_CELL_LEFS := $(foreach flavour,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
SLICE_CELL_GDS  := $(foreach flavour,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

# KLayout finds the .lyt's LEFs relative to the DEF, so the technology file is
# written with paths from the DEF's own folder. From anywhere else the stream
# loses its vias with only a warning.
$(SLICE_BUILD)/klayout.lyt: $(call src,$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(input) --output $@ \
	    --lef-files $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(SLICE_CELL_LEFS) \
	    --reference-dir $(SLICE_BUILD)

$(SLICE_BUILD)/final.gds: $(call src,$(SLICE_BUILD)/final.def $(SLICE_BUILD)/klayout.lyt)
	klayout -zz -rd design_name=isq_slice -rd in_def=$(input) -rd in_files="$(SLICE_CELL_GDS)" \
	    -rd seal_file="" -rd out_file=$@ -rd tech_file=$(SLICE_BUILD)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(SLICE_BUILD)/gds.log 2>&1 || (tail -20 $(SLICE_BUILD)/gds.log; rm -f $@; exit 1)
	@if grep -E "ERROR|WARNING" $(SLICE_BUILD)/gds.log; then echo "$(SLICE_BUILD)/gds.log: the stream warned or failed"; rm -f $@; exit 1; fi

# ------------------------------------------------------------------------------
# Abstract for the top
# ------------------------------------------------------------------------------

# Views are written from the functional SDC without its port drivers, since
# write_timing_model adds the clock port's driver to every arc.
$(SLICE_BUILD)/abstract.sdc: $(call src,$(SLICE_SDC_FUNC))
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $(SLICE_SDC_FUNC) > $@

# Each corner is written in a session of its own from the routed database.
$(SLICE_BUILD)/isq_slice_%.lib: $(call src,$(SLICE_FLOW)/abstract.tcl $(SLICE_COMMON) $(SLICE_BUILD)/abstract.sdc $(SLICE_BUILD)/final.odb)
	$(call slice_stage,abstract,$(SLICE_BUILD)/final.odb,SDC=$(SLICE_BUILD)/abstract.sdc VIEW_CORNER=$*,abstract_$*)

$(SLICE_EARLY_LIB_SS): $(call src,$(SLICE_FLOW)/abstract.tcl $(SLICE_COMMON) $(SLICE_BUILD)/abstract.sdc $(SLICE_BUILD)/5_3_routed.odb)
	@mkdir -p $(@D)
	$(call slice_stage,abstract,$(SLICE_BUILD)/5_3_routed.odb,SDC=$(SLICE_BUILD)/abstract.sdc VIEW_CORNER=SS,abstract_early_SS)

$(SLICE_LEF): $(call src,$(SLICE_FLOW)/abstract.tcl $(SLICE_COMMON) $(SLICE_BUILD)/5_3_routed.odb)
	$(call slice_stage,abstract,$(SLICE_BUILD)/5_3_routed.odb,,abstract_lef)

# The pictures are committed under runs/, so they are made only on request.
runs/isq_slice_placed.png: $(call src,$(SLICE_FLOW)/image.tcl $(SLICE_BUILD)/placed.odb)
	IN=$(SLICE_BUILD)/placed.odb OUT=$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -no_splash -exit $(SLICE_FLOW)/image.tcl > $(SLICE_BUILD)/image.log 2>&1
	convert $@ -colors 16 $@

runs/isq_slice_routed.png: $(call src,$(SLICE_FLOW)/image.tcl $(SLICE_BUILD)/final.odb)
	IN=$(SLICE_BUILD)/final.odb OUT=$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -no_splash -exit $(SLICE_FLOW)/image.tcl > $(SLICE_BUILD)/image_routed.log 2>&1
	convert $@ -colors 16 $@

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

SLICE_CHECK := scripts/check_floorplan.py

$(SLICE_BUILD)/check_floorplan.txt: $(call src,$(SLICE_CHECK) $(SLICE_FLOW)/settings.tcl $(SLICE_BUILD)/placed.odb $(SLICE_BUILD)/scan_chains.txt)
	$(OPENROAD) -python -no_splash -exit $(SLICE_CHECK) $(SLICE_BUILD)/placed.odb $(SLICE_FLOW)/settings.tcl \
	    > $@.tmp 2>&1 || (grep -v ORD-0039 $@.tmp; exit 1)
	@grep -v ORD-0039 $@.tmp > $@ && rm $@.tmp && cat $@

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

.PHONY: slice-libs slice-synth slice-floorplan slice-place slice-report slice-cts slice-route slice-final \
        slice-abstract slice-check slice-ci slice-image slice-eco

slice-libs:      $(LIB_FILES)
slice-synth:     $(SLICE_BUILD)/synth.v
slice-floorplan: $(SLICE_BUILD)/1_4_pdn.odb
slice-place:     $(SLICE_BUILD)/placed.odb
slice-report:    $(SLICE_BUILD)/placed_timing.rpt
slice-abstract:  $(SLICE_VIEWS)
slice-check:     $(SLICE_BUILD)/check_floorplan.txt
slice-cts:       $(SLICE_BUILD)/4_2_mirror.odb
slice-route:     $(SLICE_BUILD)/5_3_routed.odb
slice-eco:       $(SLICE_BUILD)/final.odb
slice-final:     $(SLICE_BUILD)/final.odb $(SLICE_BUILD)/final.gds $(SLICE_VIEWS) $(SLICE_FINAL_REPORTS)
slice-image:     runs/isq_slice_placed.png runs/isq_slice_routed.png

# The flow check of continuous integration: synthesis to a legal placement,
# with its constraint, supply and placement checks, then the floorplan check.
slice-ci: slice-report slice-check
