# ============================================================================
# flow.mk: synthesis and layout stages through global placement
# ============================================================================

FLOW_HOME      ?= /opt/orfs/flow
FLOW_THREADS   := 8
OPENROAD_RUN   := QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(FLOW_THREADS)
ORFS_MAKE      := $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME)

# The platform's config.mk assigns DONT_USE_CELLS, so only the command line
# can add to it. DFFHQx4 has no scan twin and must not be mapped.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

LANE           := build/sfb_lane
TOP            := build/sfb

LANE_RTL        = $(sort $(wildcard rtl/lane/*.sv rtl/common/*.sv))
TOP_RTL         = rtl/sfb.sv $(sort $(wildcard rtl/top/*.sv rtl/common/*.sv))
LANE_SDC        = $(wildcard constraints/sfb_lane.*.sdc)
TOP_SDC         = $(wildcard constraints/sfb.*.sdc)
STAGE_COMMON    = flow/setup.tcl

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the hash of its stage's inputs and settings. It is rewritten
# only when that hash changes, so a stage reruns on new content and never on
# a new date alone. The new hash goes to a file of the shell's own, since the
# branches of make signoff check the same stamps side by side.
define stamp
	@mkdir -p $(@D)/logs
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $@.new.$$$$; \
	 if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

# $(call stage,DESIGN,SCRIPT,LOG)
define stage
	DESIGN=$(1) $(OPENROAD_RUN) $(2) > $(@D)/logs/$(3).log 2>&1 \
	    || { tail -40 $(@D)/logs/$(3).log; exit 1; }
endef

# $(call synthesize,DESIGN,LEVEL DIRECTORY)
define synthesize
	rm -rf $(2)/orfs
	$(ORFS_MAKE) DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=$(2)/orfs \
	    DONT_USE_CELLS='$(DONT_USE_CELLS)' do-yosys-canonicalize do-yosys \
	    > $(2)/logs/synth.log 2>&1 || { tail -40 $(2)/logs/synth.log; exit 1; }
	cp $(2)/orfs/reports/asap7/$(1)/base/synth_stat.txt $(2)/reports/synth_stat.txt
endef

.PHONY: FORCE
FORCE:

.DELETE_ON_ERROR:

# ----------------------------------------------------------------------------
# Lane
# ----------------------------------------------------------------------------

$(LANE)/synth.stamp: $(LANE_RTL) flow/sfb_lane/config.mk FORCE
	$(call stamp,$(DONT_USE_CELLS))

$(LANE)/synth.v: $(LANE)/synth.stamp
	@mkdir -p $(LANE)/reports
	$(call synthesize,sfb_lane,$(LANE))
	cp $(LANE)/orfs/results/asap7/sfb_lane/base/1_2_yosys.v $@

$(LANE)/floorplan.stamp: $(LANE)/synth.v flow/sfb_lane/floorplan.tcl flow/pins/sfb_lane.pins $(STAGE_COMMON) FORCE
	$(call stamp)

$(LANE)/floorplan.odb: $(LANE)/floorplan.stamp
	$(call stage,sfb_lane,flow/sfb_lane/floorplan.tcl,floorplan)

$(LANE)/scan.stamp: $(LANE)/floorplan.odb $(LANE)/synth.v flow/scan_swap.tcl $(STAGE_COMMON) FORCE
	$(call stamp)

$(LANE)/scan.odb: $(LANE)/scan.stamp
	$(call stage,sfb_lane,flow/scan_swap.tcl,scan)

$(LANE)/grid.stamp: $(LANE)/scan.odb flow/sfb_lane/pdn.tcl $(STAGE_COMMON) FORCE
	$(call stamp)

$(LANE)/grid.odb: $(LANE)/grid.stamp
	$(call stage,sfb_lane,flow/sfb_lane/pdn.tcl,pdn)

$(LANE)/placed.stamp: $(LANE)/grid.odb flow/place.tcl $(LANE_SDC) $(STAGE_COMMON) FORCE
	$(call stamp)

$(LANE)/placed.odb: $(LANE)/placed.stamp
	$(call stage,sfb_lane,flow/place.tcl,place)

LANE_VIEWS := $(LANE)/sfb_lane.lef $(LANE)/sfb_lane_slow.lib $(LANE)/sfb_lane_typical.lib \
              $(LANE)/sfb_lane_fast.lib

$(LANE)/abstract.stamp: $(LANE)/placed.odb flow/abstract.tcl $(LANE_SDC) $(STAGE_COMMON) FORCE
	$(call stamp)

# One session a corner: with several corners loaded, every view would get the
# slow corner's clock to output.
$(LANE_VIEWS) &: $(LANE)/abstract.stamp
	$(foreach corner,slow typical fast,CORNER=$(corner) $(call stage,sfb_lane,flow/abstract.tcl,abstract_$(corner));)

# The routed lane's hand-off views, made in flow/backend.mk, on which the
# top is floorplanned and placed
LANE_HANDOFF := $(LANE)/views/sfb_lane.lef $(LANE)/views/sfb_lane_SS.lib \
                $(LANE)/views/sfb_lane_TT.lib $(LANE)/views/sfb_lane_FF.lib

.PHONY: lane-synth lane-floorplan lane-scan lane-pdn lane-place lane-abstract lane
lane-synth:     $(LANE)/synth.v
lane-floorplan: $(LANE)/floorplan.odb
lane-scan:      $(LANE)/scan.odb
lane-pdn:       $(LANE)/grid.odb
lane-place:     $(LANE)/placed.odb
lane-abstract:  $(LANE_VIEWS)
lane:           lane-abstract

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

$(TOP)/synth.stamp: $(TOP_RTL) flow/sfb/config.mk $(LANE)/sfb_lane_slow.lib FORCE
	$(call stamp,$(DONT_USE_CELLS))

# The generate loop's lanes g_lane[i].u_lane become u_lane_0 to u_lane_7 in the
# netlist, so the layout and every later netlist use the same names.
$(TOP)/synth.v: $(TOP)/synth.stamp
	@mkdir -p $(TOP)/reports
	$(call synthesize,sfb,$(TOP))
	sed -E 's/^( +sfb_lane +)\\g_lane\[([0-9]+)\]\.u_lane +\(/\1u_lane_\2 (/' \
	    $(TOP)/orfs/results/asap7/sfb/base/1_2_yosys.v > $@

$(TOP)/floorplan.stamp: $(TOP)/synth.v $(LANE)/views/sfb_lane.lef flow/sfb/floorplan.tcl flow/pins/sfb.pins $(STAGE_COMMON) FORCE
	$(call stamp)

$(TOP)/floorplan.odb: $(TOP)/floorplan.stamp
	$(call stage,sfb,flow/sfb/floorplan.tcl,floorplan)

$(TOP)/scan.stamp: $(TOP)/floorplan.odb $(TOP)/synth.v flow/scan_swap.tcl $(STAGE_COMMON) FORCE
	$(call stamp)

$(TOP)/scan.odb: $(TOP)/scan.stamp
	$(call stage,sfb,flow/scan_swap.tcl,scan)

$(TOP)/grid.stamp: $(TOP)/scan.odb flow/sfb/pdn.tcl $(STAGE_COMMON) FORCE
	$(call stamp)

$(TOP)/grid.odb: $(TOP)/grid.stamp
	$(call stage,sfb,flow/sfb/pdn.tcl,pdn)

$(TOP)/placed.stamp: $(TOP)/grid.odb flow/place.tcl $(TOP_SDC) $(LANE_HANDOFF) $(STAGE_COMMON) FORCE
	$(call stamp)

$(TOP)/placed.odb: $(TOP)/placed.stamp
	$(call stage,sfb,flow/place.tcl,place)

.PHONY: top-synth top-floorplan top-scan top-pdn top-place top
top-synth:     $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-scan:      $(TOP)/scan.odb
top-pdn:       $(TOP)/grid.odb
top-place:     $(TOP)/placed.odb
top:           top-place

# ----------------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------------

.PHONY: check-floorplan check-floorplan-faults
check-floorplan: $(LANE)/placed.odb $(TOP)/placed.odb
	DESIGN=sfb_lane openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl
	DESIGN=sfb      openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl

# Each fault must make the check fail. A top fault is written fault:item and
# must fail the check on that item.
LANE_FAULTS := bank_orientation pin_side plain_flop routing_layer
TOP_FAULTS  := keepout_cell:keepout_cells       keepout_routing:keepout_routing \
               pin_side:pin_sides               pin_span:pin_places \
               lane_place:lane_row              lane_order:lane_row \
               lane_orientation:macro_orientation \
               routing_layer:routing_setting    high_pin:routing_layers

# $(call check_top_faults,DATABASE,LOG FOLDER)
define check_top_faults
	@for pair in $(TOP_FAULTS); do \
	    fault=$${pair%:*}; item=$${pair#*:}; log=$(2)/check_$$fault.log; \
	    if DESIGN=sfb FLOORPLAN_DB=$(1) FLOORPLAN_FAULT=$$fault openroad -exit -no_init -threads 1 \
	        scripts/check_floorplan.tcl > $$log 2>&1; then \
	        echo "fault $$fault was not caught"; exit 1; fi; \
	    grep "^FAIL" $$log | sed "s/^/fault $$fault: /"; \
	    grep -qE "^FAIL +$$item " $$log || { echo "fault $$fault failed, but not on $$item"; tail -5 $$log; exit 1; }; \
	done
endef

check-floorplan-faults: $(LANE)/placed.odb $(TOP)/placed.odb
	@for fault in $(LANE_FAULTS); do \
	    if DESIGN=sfb_lane FLOORPLAN_FAULT=$$fault openroad -exit -no_init -threads 1 \
	        scripts/check_floorplan.tcl > $(LANE)/logs/check_$$fault.log 2>&1; then \
	        echo "fault $$fault was not caught"; exit 1; fi; \
	    grep "^FAIL" $(LANE)/logs/check_$$fault.log; done
	$(call check_top_faults,$(TOP)/placed.odb,$(TOP)/logs)

# ----------------------------------------------------------------------------
# Top floorplan for CI
# ----------------------------------------------------------------------------

# CI builds no routed lane, so the top is floorplanned there on the placed
# lane's abstract and slow Liberty. The stage writes build/sfb/floorplan.odb
# below the folder that it runs in, so it runs in a folder of its own with
# links to the flow scripts and the top's netlist, and build/sfb is left alone.
TOP_CI := build/sfb_ci

$(TOP_CI)/floorplan.stamp: $(TOP)/synth.v $(LANE)/sfb_lane.lef $(LANE)/sfb_lane_slow.lib \
                           flow/sfb/floorplan.tcl flow/pins/sfb.pins $(STAGE_COMMON) FORCE
	$(call stamp)

$(TOP_CI)/build/sfb/floorplan.odb: $(TOP_CI)/floorplan.stamp
	@mkdir -p $(@D)
	ln -sfn $(CURDIR)/flow $(TOP_CI)/flow
	ln -sfn $(CURDIR)/$(TOP)/synth.v $(@D)/synth.v
	cd $(TOP_CI) && DESIGN=sfb LANE_LEF=$(CURDIR)/$(LANE)/sfb_lane.lef \
	    LANE_LIB=$(CURDIR)/$(LANE)/sfb_lane_slow.lib $(OPENROAD_RUN) flow/sfb/floorplan.tcl \
	    > logs/floorplan.log 2>&1 || { tail -40 logs/floorplan.log; exit 1; }

# The top's IR source points stand under the bump pads on the grid's M9
# straps. signoff/sfb_bumps.toml is generated here and committed, and must be
# written again whenever the top's grid changes.
.PHONY: bumps
bumps: $(TOP)/grid.odb
	DESIGN=sfb $(OPENROAD_RUN) scripts/bump_sources.tcl
