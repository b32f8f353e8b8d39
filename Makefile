# ==============================================================================
# Makefile
# Build, test and sign-off targets of Durgan-ISQ
# ==============================================================================

SHELL        := /bin/bash
PYTHON       ?= python3
THREADS      ?= 6
BUILD        := build
FLOW_HOME    ?= /opt/orfs/flow
PDK_ROOT     ?= /opt/pdk

export THREADS FLOW_HOME PDK_ROOT

.PHONY: all ci check check-function check-flow bench crossing-bench mutants coverage early-slice early-top clock-gates model-cases signoff clean

all: slice-place top-place

# ------------------------------------------------------------------------------
# Source signatures
# ------------------------------------------------------------------------------

# Stages depend on a checksum of each file they read rather than on its date,
# so that a checkout or a touch redoes nothing and an edit redoes what reads
# the file. Files of earlier stages are read the same way, so that a stage
# redone with the same result (a database written again byte for byte) redoes
# nothing after it. A signature is rewritten only when the checksum changes. A
# new one takes its file's date, so that a build made before it stays current.
# Files outside the project (the kit under /) are read by date. A recipe names
# its first input as $(input), which is the file behind a signature.
SIG_DIR := $(BUILD)/sig
src      = $(foreach file,$(1),$(if $(filter /%,$(file)),$(file),$(SIG_DIR)/$(file).md5))
input    = $(patsubst $(SIG_DIR)/%.md5,%,$<)

$(SIG_DIR)/%.md5: %
	@mkdir -p $(@D)
	@sum=$$(md5sum < $<); \
	if [ ! -f $@ ]; then echo "$$sum" > $@; touch -r $< $@; \
	elif [ "$$(cat $@)" != "$$sum" ]; then echo "$$sum" > $@; fi

include flow/slice.mk
include flow/top.mk

# The chain list is written by the stitch stage beside its database.
$(SLICE_BUILD)/scan_chains.txt: $(SLICE_BUILD)/3_2_stitch.odb ;
include flow/checks.mk
include flow/handoff.mk

# ------------------------------------------------------------------------------
# Reference model
# ------------------------------------------------------------------------------

model-cases:
	$(PYTHON) model/gen_cases.py

# ------------------------------------------------------------------------------
# Function checks
# ------------------------------------------------------------------------------

bench:
	signoff run signoff/isq_top.toml --only lock,design,bench --out $(BUILD)/signoff/bench_top
	signoff run signoff/isq_slice.toml --only lock,design,bench --out $(BUILD)/signoff/bench_slice

# The counter enable crossing, with the first stage of CROSSING_SYNC one clk
# edge late. The run fails on a failing line, on a missing PASS line, on a
# crash and after two minutes.
CROSSING_BUILD := $(BUILD)/crossing
CROSSING_SYNC  ?= dut.u_count_run_sync
RTL_FILES       = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

crossing-bench:
	@mkdir -p $(CROSSING_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --build-jobs 4 \
	    -DCOUNT_ENABLE_SYNC=$(CROSSING_SYNC) --Mdir $(CROSSING_BUILD)/obj --top-module isq_crossing_tb -o crossing \
	    scripts/icg_model.v $(RTL_FILES) tb/isq_tb_pkg.sv tb/isq_ahb_master.sv tb/isq_crossing_tb.sv \
	    > $(CROSSING_BUILD)/build.log 2>&1 || { tail -20 $(CROSSING_BUILD)/build.log; exit 1; }
	@timeout 120 $(CROSSING_BUILD)/obj/crossing > $(CROSSING_BUILD)/run.log 2>&1; rc=$$?; \
	cat $(CROSSING_BUILD)/run.log; \
	verdict=$$(grep '^CROSSING' $(CROSSING_BUILD)/run.log | tail -1); \
	if [ $$rc -ne 0 ]; then echo "crossing-bench: the run exited with $$rc"; exit 1; fi; \
	if grep -q '^CROSSING FAIL' $(CROSSING_BUILD)/run.log; then exit 1; fi; \
	if [ "$$verdict" != "CROSSING PASS" ]; then echo "crossing-bench: no CROSSING PASS line"; exit 1; fi

# The two levels run side by side, the slice on half the threads, since its
# draw holds fewer long runs. Each writes a log of its own, shown once both end.
mutants:
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/isq_top.toml --only mutants -j $(THREADS) --out $(BUILD)/signoff/mutants_top \
	    > $(BUILD)/signoff/mutants_top.log 2>&1 & top=$$!; \
	signoff run signoff/isq_slice.toml --only mutants -j $$(( ($(THREADS) + 1) / 2 )) \
	    --out $(BUILD)/signoff/mutants_slice > $(BUILD)/signoff/mutants_slice.log 2>&1; slice=$$?; \
	wait $$top; top=$$?; \
	cat $(BUILD)/signoff/mutants_top.log $(BUILD)/signoff/mutants_slice.log; \
	[ $$top -eq 0 ] && [ $$slice -eq 0 ]

coverage:
	signoff run signoff/isq_top.toml --only coverage -j $(THREADS) --out $(BUILD)/signoff/coverage_top

# ------------------------------------------------------------------------------
# Early sign-off: constraints and taps before routing
# ------------------------------------------------------------------------------

early-slice: $(SLICE_BUILD)/placed.odb
	signoff run signoff/isq_slice.toml --early $(SLICE_BUILD)/placed.odb -j $(THREADS)

early-top: $(TOP_BUILD)/1_synth.v
	signoff run signoff/isq_top.toml --early $(TOP_BUILD)/1_synth.v -j $(THREADS)

# ------------------------------------------------------------------------------
# Clock-gate test enables
# ------------------------------------------------------------------------------

ENTRIES := $(shell sed -n 's/.*int ENTRIES *= *\([0-9]*\);.*/\1/p' rtl/isq_pkg.sv)

CLOCK_GATES_DB ?= $(SLICE_BUILD)/placed.odb

clock-gates: $(CLOCK_GATES_DB)
	openroad -python -no_splash -exit scripts/check_clock_gates.py $(CLOCK_GATES_DB) $(ENTRIES)

# ------------------------------------------------------------------------------
# Full sign-off from a clean checkout
# ------------------------------------------------------------------------------

# Every step runs even when an earlier one fails, and the target fails at the
# end if any did, so that one run gives every verdict. A step keeps its output
# in build/signoff/steps/NAME.log and its exit status in NAME.rc, and never
# stops make itself. The slice's sign-off starts as soon as the slice is final,
# beside the top's flow; the top's sign-off waits for it, since its levels
# check reads the slice's folder. The checks on the final databases run beside
# the top's sign-off, and the two that read both sign-off folders (flat timing
# and combined drop) after it. With make -j2 this takes the slice's sign-off
# and the database checks off the longest chain.
STEP_DIR := $(BUILD)/signoff/steps

define signoff_step
	@mkdir -p $(STEP_DIR)
	@rm -f $(STEP_DIR)/$(1).rc
	@echo "== $(1): $(2)"
	@$(2) > $(STEP_DIR)/$(1).log 2>&1; echo $$? > $(STEP_DIR)/$(1).rc; \
	    tail -$(3) $(STEP_DIR)/$(1).log; echo "== $(1) exit $$(cat $(STEP_DIR)/$(1).rc)"
endef

SIGNOFF_STEP_NAMES := isq_slice isq_top shift-sim four-state top-check slice-check clock-gates \
                      flat-timing combined-drop

.PHONY: signoff-slice signoff-top signoff-databases signoff-boundary

signoff-slice: slice-final
	$(call signoff_step,isq_slice,signoff run signoff/isq_slice.toml -j $(THREADS) --out $(BUILD)/signoff/isq_slice,3)

signoff-top: top-final signoff-slice
	$(call signoff_step,isq_top,signoff run signoff/isq_top.toml -j $(THREADS) --out $(BUILD)/signoff/isq_top,3)

signoff-databases: slice-final top-final
	$(call signoff_step,shift-sim,$(MAKE) -j1 shift-sim SHIFT_SLICE_DB=$(SLICE_BUILD)/final.odb SHIFT_TOP_DB=$(TOP_BUILD)/final.odb,4)
	$(call signoff_step,four-state,$(MAKE) -j1 four-state,4)
	$(call signoff_step,top-check,$(MAKE) -j1 top-check TOP_CHECK_DB=$(TOP_BUILD)/final.odb,4)
	$(call signoff_step,slice-check,$(MAKE) -j1 slice-check,4)
	$(call signoff_step,clock-gates,$(MAKE) -j1 clock-gates CLOCK_GATES_DB=$(SLICE_BUILD)/final.odb,4)

signoff-boundary: signoff-top signoff-slice
	$(call signoff_step,flat-timing,$(MAKE) -j4 flat-timing,12)
	$(call signoff_step,combined-drop,$(MAKE) -j1 combined-drop,12)

signoff: signoff-slice signoff-top signoff-databases signoff-boundary
	@failed=0; for step in $(SIGNOFF_STEP_NAMES); do \
	    rc=$$(cat $(STEP_DIR)/$$step.rc 2>/dev/null || echo missing); \
	    echo "signoff step $$step: exit $$rc"; [ "$$rc" = 0 ] || failed=1; \
	done; exit $$failed

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# The longest part of each half comes first, so that make -j starts it first.
check-function: mutants coverage bench crossing-bench

check-flow: slice-ci clock-gates early-slice early-top

# The slice flow through placement is the longest part, most of it placement
# repair, so it runs at normal priority and the function checks share the
# other cores at a lower one. Both netlists are made first, because the
# four-state check reads them and has no rule for them.
check:
	$(MAKE) -j 2 $(SLICE_BUILD)/synth.v $(TOP_BUILD)/1_synth.v
	$(MAKE) -j 3 check-flow four-state & flow=$$!; \
	nice -n 10 $(MAKE) -j 3 check-function; function=$$?; \
	wait $$flow; flow=$$?; \
	[ $$flow -eq 0 ] && [ $$function -eq 0 ]

ci:
	.ci/run

clean:
	rm -rf $(BUILD)/*
