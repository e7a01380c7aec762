# ============================================================================
# Makefile: build, test and sign-off targets of the block
# ============================================================================

SHELL            := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
SIGNOFF          ?= signoff

.PHONY: all test function lock bench mutants coverage reset-x model early check-floorplan-lane \
        check-floorplan-top

all: test

include flow/flow.mk
-include flow/backend.mk
include flow/signoff.mk
include flow/handoff.mk
include flow/eco.mk

# ============================================================================
# Function
# ============================================================================

lock:
	$(SIGNOFF) lock

# The lane is tested where it stands, by the top's bench; mutants and
# coverage are drawn over every module of the top's RTL, the lanes' included.
function: reset-x
	$(SIGNOFF) run signoff/sfb_lane.toml --only lock,design,bench --out build/signoff/sfb_lane.function
	$(SIGNOFF) run signoff/sfb.toml --only lock,design,bench,coverage,mutants --out build/signoff/sfb.function

# Four-state simulation: no control output is unknown after reset. The planted
# fault must fail it first.
reset-x:
	@mkdir -p build/logs
	@if RESET_X_FAULT=result_valid bash scripts/reset_x_sim.sh > build/logs/reset_x_fault.log 2>&1; then \
	     echo "reset-x: fault result_valid was not caught"; exit 1; fi; \
	 grep "^XCHECK FAIL" build/logs/reset_x_fault.log
	bash scripts/reset_x_sim.sh

bench:
	$(SIGNOFF) run signoff/sfb.toml --only lock,design,bench --out build/signoff/sfb.bench

mutants:
	$(SIGNOFF) run signoff/sfb.toml --only mutants --out build/signoff/sfb.mutants

coverage:
	$(SIGNOFF) run signoff/sfb.toml --only coverage --out build/signoff/sfb.coverage

model:
	$(MAKE) -C model

# ============================================================================
# Layout through global placement
# ============================================================================

# The lane is the main partition and is placed; the top is judged on its
# synthesized netlist until its placement closes.
early: lane-place top-synth
	$(SIGNOFF) run signoff/sfb_lane.toml --early build/sfb_lane/placed.odb
	$(SIGNOFF) run signoff/sfb.toml --early build/sfb/synth.v

# The floorplan check on the placed lane, then each planted lane fault must fail it
check-floorplan-lane: lane-place
	DESIGN=sfb_lane openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl
	@for fault in $(LANE_FAULTS); do \
	    if DESIGN=sfb_lane FLOORPLAN_FAULT=$$fault openroad -exit -no_init -threads 1 \
	        scripts/check_floorplan.tcl > build/sfb_lane/logs/check_$$fault.log 2>&1; then \
	        echo "fault $$fault was not caught"; exit 1; fi; \
	    grep "^FAIL" build/sfb_lane/logs/check_$$fault.log; done

# The top's floorplan, made on the placed lane in its own folder, then each
# planted top fault must fail it on its item
check-floorplan-top: $(TOP_CI)/build/sfb/floorplan.odb
	DESIGN=sfb FLOORPLAN_DB=$< openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl
	$(call check_top_faults,$<,$(TOP_CI)/logs)

# ============================================================================
# Continuous integration
# ============================================================================

# Function checks and the layout run side by side; each has its own log.
test:
	@mkdir -p build/logs
	@$(MAKE) --no-print-directory function > build/logs/function.log 2>&1 & function=$$!; \
	 $(MAKE) --no-print-directory early check-floorplan-lane check-floorplan-top \
	     > build/logs/layout.log 2>&1; layout=$$?; \
	 wait $$function; function=$$?; \
	 cat build/logs/function.log build/logs/layout.log; \
	 echo "function checks exit $$function, layout checks exit $$layout"; \
	 test $$function -eq 0 -a $$layout -eq 0
