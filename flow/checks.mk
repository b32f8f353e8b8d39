# ==============================================================================
# checks.mk
# Project checks beside the sign-off command
# ==============================================================================

CHECKS_BUILD  := $(BUILD)/checks
SIGNOFF_TOP   := $(BUILD)/signoff/isq_top
SIGNOFF_SLICE := $(BUILD)/signoff/isq_slice

.PHONY: shift-sim four-state flat-timing flat-clean flat-timing-placed combined-drop top-check top-cells clock-insertion checks-bad-inputs

# ------------------------------------------------------------------------------
# Scan shift simulation
# ------------------------------------------------------------------------------

# The latest databases are taken by default. Give the routed ones once they
# exist, for example SHIFT_TOP_DB=build/isq_top/final.odb.
SHIFT_SLICE_DB     ?= $(SLICE_BUILD)/placed.odb
SHIFT_TOP_DB       ?= $(TOP_BUILD)/placed.odb
SHIFT_SLICE_CHAINS ?= $(SLICE_BUILD)/scan_chains.txt
SHIFT_TOP_CHAINS   ?= $(TOP_REPORTS)/scan_chains.txt

shift-sim: $(LIB_FILES)
	@mkdir -p $(CHECKS_BUILD)
	scripts/shift_sim slice $(SHIFT_SLICE_DB) $(SHIFT_SLICE_CHAINS) \
	    > $(CHECKS_BUILD)/shift_slice.log 2>&1 || (tail -40 $(CHECKS_BUILD)/shift_slice.log; exit 1)
	@tail -12 $(CHECKS_BUILD)/shift_slice.log
	scripts/shift_sim top $(SHIFT_TOP_DB) $(SHIFT_TOP_CHAINS) \
	    --slice-database $(SHIFT_SLICE_DB) --slice-chains $(SHIFT_SLICE_CHAINS) \
	    > $(CHECKS_BUILD)/shift_top.log 2>&1 || (tail -80 $(CHECKS_BUILD)/shift_top.log; exit 1)
	@tail -78 $(CHECKS_BUILD)/shift_top.log

# ------------------------------------------------------------------------------
# Four-state simulation
# ------------------------------------------------------------------------------

FOUR_STATE_TOP   ?= $(TOP_BUILD)/1_synth.v
FOUR_STATE_SLICE ?= $(SLICE_BUILD)/synth.v

four-state: $(LIB_FILES)
	@mkdir -p $(CHECKS_BUILD)
	scripts/four_state --top-netlist $(FOUR_STATE_TOP) --slice-netlist $(FOUR_STATE_SLICE) \
	    > $(CHECKS_BUILD)/four_state.log 2>&1 || (cat $(CHECKS_BUILD)/four_state.log; exit 1)
	@cat $(CHECKS_BUILD)/four_state.log

# ------------------------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------------------------

# Each corner and mode is timed in a session of its own. Parasitics are read
# from PARASITICS/CORNER.spef of each level, and left out when both are empty.
FLAT_TOP_NETLIST      ?= $(SIGNOFF_TOP)/layout/final.v
FLAT_SLICE_NETLIST    ?= $(SIGNOFF_SLICE)/layout/final.v
FLAT_TOP_PARASITICS   ?= $(SIGNOFF_TOP)/parasitics
FLAT_SLICE_PARASITICS ?= $(SIGNOFF_SLICE)/parasitics
FLAT_THREADS          ?= 3

define flat_session
	FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
	FLAT_TOP_SPEF=$(if $(FLAT_TOP_PARASITICS),$(FLAT_TOP_PARASITICS)/$(1).spef) \
	FLAT_SLICE_SPEF=$(if $(FLAT_SLICE_PARASITICS),$(FLAT_SLICE_PARASITICS)/$(1).spef) LIB_DIR=$(LIB_DIR) \
	    timeout 3600 sta -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl \
	    > $(CHECKS_BUILD)/flat/$(1)_$(2).log 2>&1 || echo "$(1) $(2)" >> $(CHECKS_BUILD)/flat/failed.txt
	@grep -E "^(flat_timing:|  (sender|u_slice_))" $(CHECKS_BUILD)/flat/$(1)_$(2).log || true
	@grep "^Error" $(CHECKS_BUILD)/flat/$(1)_$(2).log || true
endef

# The four sessions are targets of their own, so that make -j4 runs them side
# by side (about 8 minutes each at 3 threads on the routed netlists).
FLAT_SESSIONS := SS_func SS_shift FF_func FF_shift

flat-timing: $(addprefix flat-session-,$(FLAT_SESSIONS))
	@if [ -f $(CHECKS_BUILD)/flat/failed.txt ]; then echo "flat-timing failed:"; cat $(CHECKS_BUILD)/flat/failed.txt; exit 1; fi

flat-clean:
	@mkdir -p $(CHECKS_BUILD)/flat
	@rm -f $(CHECKS_BUILD)/flat/failed.txt

flat-session-%: flat-clean $(LIB_FILES)
	$(call flat_session,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)))

# Before routing, the placed databases are timed without parasitics. They are
# read as they stand, so that this target never starts the flows.
FLAT_PLACED := $(CHECKS_BUILD)/netlists

flat-timing-placed:
	@mkdir -p $(FLAT_PLACED)
	for level in isq_top isq_slice; do \
	    test -f $(BUILD)/$$level/placed.odb || { echo "no $(BUILD)/$$level/placed.odb"; exit 1; }; \
	    timeout 300 openroad -no_init -no_splash -threads 1 -exit \
	        <(printf 'read_db %s\nwrite_verilog %s\n' $(BUILD)/$$level/placed.odb $(FLAT_PLACED)/$$level.v) \
	        > $(FLAT_PLACED)/$$level.log 2>&1 || { cat $(FLAT_PLACED)/$$level.log; exit 1; }; \
	done
	$(MAKE) flat-timing FLAT_TOP_NETLIST=$(FLAT_PLACED)/isq_top.v FLAT_SLICE_NETLIST=$(FLAT_PLACED)/isq_slice.v \
	    FLAT_TOP_PARASITICS= FLAT_SLICE_PARASITICS=

# ------------------------------------------------------------------------------
# Combined drop
# ------------------------------------------------------------------------------

combined-drop: $(LIB_FILES)
	$(PYTHON) scripts/combined_drop.py --keepout $(SIGNOFF_TOP) $(SIGNOFF_SLICE)

# ------------------------------------------------------------------------------
# Top floorplan
# ------------------------------------------------------------------------------

TOP_CHECK_DB ?= $(TOP_BUILD)/placed.odb

top-check:
	@mkdir -p $(CHECKS_BUILD)
	timeout 600 openroad -python -no_splash -exit scripts/check_top_floorplan.py $(TOP_CHECK_DB) \
	    $(TOP_FLOW)/common.tcl $(SLICE_FLOW)/settings.tcl > $(CHECKS_BUILD)/top_check.log 2>&1; \
	    status=$$?; grep -v ORD-0039 $(CHECKS_BUILD)/top_check.log; exit $$status

# ------------------------------------------------------------------------------
# Top cells by origin
# ------------------------------------------------------------------------------

# Reads every stage database of the top and the top's sign-off folder, for
# the cell table of the top back-end notes.
top-cells:
	@mkdir -p $(CHECKS_BUILD)
	timeout 900 openroad -python -no_splash -exit scripts/top_cells.py $(TOP_BUILD) $(SIGNOFF_TOP) \
	    > $(CHECKS_BUILD)/top_cells.log 2>&1; status=$$?; grep -v ORD-0039 $(CHECKS_BUILD)/top_cells.log; exit $$status

# ------------------------------------------------------------------------------
# Clock insertion
# ------------------------------------------------------------------------------

# Reads the hand-off views (make handoff), one corner a session, for the
# clock insertion table of the integration notes.
clock-insertion: $(LIB_FILES)
	@mkdir -p $(CHECKS_BUILD)
	@for corner in SS TT FF; do \
	    CORNER=$$corner HANDOFF=$(HANDOFF) LIB_DIR=$(LIB_DIR) timeout 900 \
	        sta -no_init -no_splash -threads $(THREADS) -exit scripts/clock_insertion.tcl \
	        > $(CHECKS_BUILD)/clock_insertion_$$corner.log 2>&1 || { tail -n 5 $(CHECKS_BUILD)/clock_insertion_$$corner.log; exit 1; }; \
	    grep "^clock_insertion" $(CHECKS_BUILD)/clock_insertion_$$corner.log; \
	done

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------

# Every check must fail on its bad input from tests/cases. A check that passes
# there stops the target.
BAD_BUILD := $(CHECKS_BUILD)/bad
BAD_SPEF  := tests/cases/flat_spef_foreign/SS.spef

define expect_failure
	@if $(2) > $(BAD_BUILD)/$(1).log 2>&1; then echo "$(1): passed on a bad input"; exit 1; fi
	@echo "$(1): failed as it must"; grep -E "FAIL|^Error" $(BAD_BUILD)/$(1).log | tail -2
endef

checks-bad-inputs: $(LIB_FILES)
	@mkdir -p $(BAD_BUILD)
	$(call expect_failure,shift_moved_flop,scripts/shift_sim slice $(SHIFT_SLICE_DB) \
	    tests/cases/shift_slice_chains_moved.txt --work $(BAD_BUILD))
	$(call expect_failure,shift_control_late,scripts/shift_sim slice $(SHIFT_SLICE_DB) \
	    $(SHIFT_SLICE_CHAINS) --control-lead 2 --work $(BAD_BUILD))
	$(call expect_failure,four_state_unreset,scripts/four_state \
	    --slice-netlist tests/cases/four_state_slice_unreset.v --work $(BAD_BUILD))
	$(call expect_failure,flat_foreign_spef,env FLAT_CORNER=SS FLAT_MODE=func LIB_DIR=$(LIB_DIR) \
	    FLAT_TOP_NETLIST=$(TOP_BUILD)/1_synth.v FLAT_SLICE_NETLIST=$(SLICE_BUILD)/synth.v \
	    FLAT_TOP_SPEF=$(BAD_SPEF) FLAT_SLICE_SPEF=$(BAD_SPEF) \
	    timeout 600 sta -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl)
	$(call expect_failure,top_cells_slice_power,timeout 900 openroad -python -no_splash -exit \
	    scripts/top_cells.py $(TOP_BUILD) $(SIGNOFF_SLICE))
	$(call expect_failure,drop_over,$(PYTHON) scripts/combined_drop.py tests/cases/drop_top_over tests/cases/drop_slice)
	$(call expect_failure,drop_missing,$(PYTHON) scripts/combined_drop.py \
	    tests/cases/drop_top_missing tests/cases/drop_slice)
	$(call expect_failure,top_wrong_layer,timeout 600 openroad -python -no_splash -exit \
	    scripts/check_top_floorplan.py $(TOP_CHECK_DB) tests/cases/top_settings_wrong_layer.tcl \
	    $(SLICE_FLOW)/settings.tcl)
	$(MAKE) --no-print-directory ir-results-bad-input
	$(MAKE) --no-print-directory handoff-sdc-bad-input
	$(MAKE) --no-print-directory handoff-top-views-bad-input
