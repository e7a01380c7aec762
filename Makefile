# ============================================================================
# Makefile: build, test and sign-off targets of the block
# ============================================================================

SHELL        := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
THREADS      ?= 8
SIGNOFF      ?= signoff
LEVELS       := sfb_lane sfb

.PHONY: all test lock bench mutants coverage model flow-ci early check-floorplan reset-x signoff views clean

all: test

include flow/flow.mk

# ============================================================================
# Function
# ============================================================================

lock:
	$(SIGNOFF) lock

bench:
	$(SIGNOFF) run signoff/sfb_lane.toml --only lock,design,bench
	$(SIGNOFF) run signoff/sfb.toml --only lock,design,bench

mutants:
	$(SIGNOFF) run signoff/sfb.toml --only mutants

coverage:
	$(SIGNOFF) run signoff/sfb.toml --only coverage

reset-x:
	bash scripts/reset_x_sim.sh

model:
	$(MAKE) -C model

# ============================================================================
# Continuous integration
# ============================================================================

# Lane through global placement, top through synthesis
flow-ci: lane-place top-synth

early: flow-ci
	$(SIGNOFF) run signoff/sfb_lane.toml --early build/sfb_lane/3_place.odb
	$(SIGNOFF) run signoff/sfb.toml --early build/sfb/synth/sfb.v

check-floorplan: lane-place
	openroad -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl

test: bench mutants reset-x flow-ci early check-floorplan

clean:
	rm -rf build/*
