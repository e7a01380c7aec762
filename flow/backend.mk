# ============================================================================
# backend.mk: scan stitching, clock tree, routing, GDS and views
# ============================================================================

# Included after flow/flow.mk, whose stamp and stage macros, build folders
# and stage files it uses. Every stage writes one database in the level's
# build folder and its log in logs/.

BACKEND_COMMON = flow/setup.tcl

# ----------------------------------------------------------------------------
# Lane
# ----------------------------------------------------------------------------

$(LANE)/stitch.stamp: $(LANE)/placed.odb $(LANE)/synth.v flow/scan_stitch.tcl $(BACKEND_COMMON) FORCE
	$(call stamp)

$(LANE)/stitched.odb: $(LANE)/stitch.stamp
	$(call stage,sfb_lane,flow/scan_stitch.tcl,scan_stitch)

$(LANE)/cts.stamp: $(LANE)/stitched.odb flow/cts.tcl $(LANE_SDC) $(BACKEND_COMMON) FORCE
	$(call stamp)

$(LANE)/4_cts.odb: $(LANE)/cts.stamp
	$(call stage,sfb_lane,flow/cts.tcl,cts)

$(LANE)/route.stamp: $(LANE)/4_cts.odb flow/route.tcl $(LANE_SDC) $(BACKEND_COMMON) FORCE
	$(call stamp)

$(LANE)/5_route.odb: $(LANE)/route.stamp
	$(call stage,sfb_lane,flow/route.tcl,route)

$(LANE)/eco.stamp: $(LANE)/5_route.odb flow/route_eco.tcl $(LANE_SDC) $(BACKEND_COMMON) FORCE
	$(call stamp)

$(LANE)/5_eco.odb: $(LANE)/eco.stamp
	ECO_STEP=extract $(call stage,sfb_lane,flow/route_eco.tcl,route_eco_extract)
	$(call stage,sfb_lane,flow/route_eco.tcl,route_eco)

LANE_FINAL := $(addprefix $(LANE)/6_final.,odb def v spef gds)

$(LANE)/final.stamp: $(LANE)/5_eco.odb flow/finish.tcl $(LANE_SDC) $(BACKEND_COMMON) FORCE
	$(call stamp)

$(LANE_FINAL) &: $(LANE)/final.stamp
	$(call stage,sfb_lane,flow/finish.tcl,finish)

$(LANE)/views.stamp: $(LANE)/6_final.odb $(LANE)/6_final.spef flow/views.tcl $(LANE_SDC) $(BACKEND_COMMON) FORCE
	$(call stamp)

# One session a corner: with several loaded, every view gets the slow
# corner's clock to output.
$(LANE_HANDOFF) &: $(LANE)/views.stamp
	@mkdir -p $(LANE)/views/logs
	$(foreach corner,slow typical fast,CORNER=$(corner) $(call stage,sfb_lane,flow/views.tcl,views_$(corner));)

.PHONY: lane-scan-stitch lane-cts lane-route lane-route-eco lane-final lane-views
lane-scan-stitch: $(LANE)/stitched.odb
lane-cts:         $(LANE)/4_cts.odb
lane-route:       $(LANE)/5_route.odb
lane-route-eco:   $(LANE)/5_eco.odb
lane-final:       $(LANE_FINAL)
lane-views:       $(LANE_HANDOFF)

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

$(TOP)/stitch.stamp: $(TOP)/placed.odb $(TOP)/synth.v flow/scan_stitch.tcl $(BACKEND_COMMON) FORCE
	$(call stamp)

$(TOP)/stitched.odb: $(TOP)/stitch.stamp
	$(call stage,sfb,flow/scan_stitch.tcl,scan_stitch)

$(TOP)/cts.stamp: $(TOP)/stitched.odb $(LANE_HANDOFF) flow/cts.tcl flow/sfb/clock_tree.tcl flow/sfb/clock_spans.tcl $(TOP_SDC) \
                  $(BACKEND_COMMON) FORCE
	$(call stamp)

$(TOP)/4_cts.odb: $(TOP)/cts.stamp
	$(call stage,sfb,flow/cts.tcl,cts)

$(TOP)/route.stamp: $(TOP)/4_cts.odb $(LANE_HANDOFF) flow/route.tcl $(TOP_SDC) $(BACKEND_COMMON) FORCE
	$(call stamp)

# Global and detailed route in two sessions (flow/route.tcl, ROUTE_STEP).
# A global route session that ends with status 3 has written
# 5_1_resume.odb and 5_1_resume.step after a repair stopped with GRT-0183;
# a new session resumes from it (ROUTE_RESUME, logs route_resume1.log on),
# at most three times. Any other failure ends the stage.
$(TOP)/5_route.odb: $(TOP)/route.stamp
	@rm -f $(TOP)/5_1_resume.odb $(TOP)/5_1_resume.step $(TOP)/logs/route_resume*.log
	@mkdir -p $(TOP)/logs
	ROUTE_STEP=global DESIGN=sfb $(OPENROAD_RUN) flow/route.tcl > $(TOP)/logs/route.log 2>&1; status=$$?; log=route; \
	for pass in 1 2 3; do \
	    [ $$status -eq 3 ] && [ -s $(TOP)/5_1_resume.step ] || break; \
	    log=route_resume$$pass; \
	    echo "global route resumed at repair step $$(cat $(TOP)/5_1_resume.step) (logs/$$log.log)"; \
	    ROUTE_STEP=global ROUTE_RESUME=$$(cat $(TOP)/5_1_resume.step) DESIGN=sfb $(OPENROAD_RUN) flow/route.tcl \
	        > $(TOP)/logs/$$log.log 2>&1; status=$$?; \
	done; \
	[ $$status -eq 0 ] || { tail -40 $(TOP)/logs/$$log.log; exit 1; }
	ROUTE_STEP=detail $(call stage,sfb,flow/route.tcl,route_detail)

# Slew repair on the detailed route (flow/route_repair.tcl): a buffer for
# each pin that the routed wires take over its slew limit, and the margin
# guards taken off. Its detailed route runs only where a pin is mended.
$(TOP)/repair.stamp: $(TOP)/5_route.odb $(LANE_HANDOFF) flow/route_repair.tcl $(TOP_SDC) $(BACKEND_COMMON) FORCE
	$(call stamp)

$(TOP)/5_repair.odb: $(TOP)/repair.stamp
	REPAIR_STEP=extract $(call stage,sfb,flow/route_repair.tcl,route_repair_extract)
	$(call stage,sfb,flow/route_repair.tcl,route_repair)

$(TOP)/eco.stamp: $(TOP)/5_repair.odb $(LANE_HANDOFF) $(LANE)/6_final.v flow/route_eco.tcl flow/sfb/clock_balance.tcl $(TOP_SDC) \
                  $(BACKEND_COMMON) FORCE
	$(call stamp)

$(TOP)/5_eco.odb: $(TOP)/eco.stamp
	ECO_STEP=extract $(call stage,sfb,flow/route_eco.tcl,route_eco_extract)
	$(call stage,sfb,flow/route_eco.tcl,route_eco)

TOP_FINAL := $(addprefix $(TOP)/6_final.,odb def v spef gds)

$(TOP)/final.stamp: $(TOP)/5_eco.odb $(LANE)/6_final.gds $(LANE_HANDOFF) flow/finish.tcl $(TOP_SDC) \
                    $(BACKEND_COMMON) FORCE
	$(call stamp)

$(TOP_FINAL) &: $(TOP)/final.stamp
	$(call stage,sfb,flow/finish.tcl,finish)

.PHONY: top-scan-stitch top-cts top-route top-route-repair top-route-eco top-final
top-scan-stitch: $(TOP)/stitched.odb
top-cts:         $(TOP)/4_cts.odb
top-route:       $(TOP)/5_route.odb
top-route-repair: $(TOP)/5_repair.odb
top-route-eco:   $(TOP)/5_eco.odb
top-final:       $(TOP_FINAL)
