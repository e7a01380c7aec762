# ============================================================================
# handoff.mk: hand-off views of one revision in one folder
# ============================================================================

# Included after flow/backend.mk and flow/signoff.mk. make handoff gathers
# the base revision into build/handoff/base, make handoff-eco the ECO
# revision into build/handoff/eco, each with a MANIFEST.

REVISION       ?= base
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_RUNS   := runs/handoff_runs.txt

# ----------------------------------------------------------------------------
# Revisions
# ----------------------------------------------------------------------------

HANDOFF_SDC_FILES := $(foreach level,sfb sfb_lane,$(foreach part,common func shift,constraints/$(level).$(part).sdc))

HANDOFF_LANE_base   := build/sfb_lane
HANDOFF_TOP_base    := build/sfb
HANDOFF_FLOW_base   := lane-final lane-views top-final
HANDOFF_SDC_base    := $(HANDOFF_SDC_FILES)
HANDOFF_PERIOD_base := 937

# The ECO revision reads the same mode files at 909 ps, with each level's
# uncertainty floor after them
HANDOFF_LANE_eco    := build/sfb_lane_eco
HANDOFF_TOP_eco     := build/sfb_eco
HANDOFF_FLOW_eco    := lane-eco top-eco
HANDOFF_SDC_eco     := $(HANDOFF_SDC_FILES) eco/sfb_lane_eco.sdc eco/sfb_eco.sdc
HANDOFF_PERIOD_eco  := 909

HANDOFF_LANE   := $(HANDOFF_LANE_$(REVISION))
HANDOFF_TOP    := $(HANDOFF_TOP_$(REVISION))
HANDOFF_OUT    := build/handoff/$(REVISION)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Each view is LEVEL:SOURCE:DESTINATION
HANDOFF_VIEWS := \
    sfb:$(HANDOFF_TOP)/6_final.gds:gds/sfb.gds \
    sfb_lane:$(HANDOFF_LANE)/6_final.gds:gds/sfb_lane.gds \
    sfb_lane:$(HANDOFF_LANE)/views/sfb_lane.lef:lef/sfb_lane.lef \
    $(foreach corner,SS TT FF,sfb_lane:$(HANDOFF_LANE)/views/sfb_lane_$(corner).lib:lib/sfb_lane_$(corner).lib) \
    sfb:$(HANDOFF_TOP)/6_final.v:netlist/sfb.v \
    sfb_lane:$(HANDOFF_LANE)/6_final.v:netlist/sfb_lane.v \
    sfb:$(HANDOFF_TOP)/6_final.spef:spef/sfb.spef \
    sfb_lane:$(HANDOFF_LANE)/6_final.spef:spef/sfb_lane.spef \
    $(foreach file,$(HANDOFF_SDC_$(REVISION)),$(if $(findstring sfb_lane,$(file)),sfb_lane,sfb):$(file):sdc/$(notdir $(file))) \
    sfb:flow/pins/sfb.pins:pins/sfb.pins \
    sfb_lane:flow/pins/sfb_lane.pins:pins/sfb_lane.pins

HANDOFF_SOURCES := $(foreach view,$(HANDOFF_VIEWS),$(word 2,$(subst :, ,$(view))))

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

# The hand-off reads the final files as they stand and never starts the flow,
# whose stage targets restamp every stage and would rebuild a level under a
# running flow. From a clean checkout, HANDOFF_BUILD=yes makes the revision's
# flow targets first.
.PHONY: handoff handoff-eco
handoff: $(if $(filter yes,$(HANDOFF_BUILD)),$(HANDOFF_FLOW_$(REVISION)))
	@test -n "$(HANDOFF_LANE)" || { echo "handoff: REVISION must be base or eco, not '$(REVISION)'"; exit 1; }
	@missing=0; \
	 for file in $(HANDOFF_SOURCES) $(HANDOFF_RUNS); do \
	     test -f $$file || { echo "handoff: missing $$file"; missing=1; }; \
	 done; \
	 if [ $$missing -ne 0 ]; then \
	     echo "handoff: the $(REVISION) revision is not complete; make $(HANDOFF_FLOW_$(REVISION)) first, or add HANDOFF_BUILD=yes"; \
	     exit 1; \
	 fi
	@mkdir -p build/handoff
	$(HANDOFF_PYTHON) scripts/handoff_manifest.py --revision $(REVISION) --period $(HANDOFF_PERIOD_$(REVISION)) \
	    --runs $(HANDOFF_RUNS) --out $(HANDOFF_OUT) $(HANDOFF_VIEWS)

handoff-eco:
	@$(MAKE) --no-print-directory handoff REVISION=eco
