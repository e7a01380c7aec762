# ============================================================================
# eco.mk: lane timing ECO at 909 ps on a copy of the frozen database
# ============================================================================

# Included after flow/backend.mk, whose lane build folder and final files it
# reads and never writes. The ECO runs in a build folder of its own, on three
# threads.

LANE_ECO     := build/sfb_lane_eco
ECO_RUN      := QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads 3
ECO_COMMON   := eco/sfb_lane_eco_setup.tcl eco/sfb_lane_eco.sdc $(LANE_SDC) $(STAGE_COMMON)

# The last round's database, which the final stage reads
ECO_LAST     := $(LANE_ECO)/1_round1.odb

# $(call eco_stage,SCRIPT,LOG)
define eco_stage
	$(ECO_RUN) $(1) > $(LANE_ECO)/logs/$(2).log 2>&1 \
	    || { tail -40 $(LANE_ECO)/logs/$(2).log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Copy of the frozen database
# ----------------------------------------------------------------------------

$(LANE_ECO)/base.stamp: $(LANE)/6_final.odb $(LANE)/6_final.spef FORCE
	$(call stamp)

$(LANE_ECO)/0_base.odb $(LANE_ECO)/0_base.spef &: $(LANE_ECO)/base.stamp
	cp $(LANE)/6_final.odb  $(LANE_ECO)/0_base.odb
	cp $(LANE)/6_final.spef $(LANE_ECO)/0_base.spef

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------

# Round 1 also writes the base table that every later count reads
$(LANE_ECO)/round1.stamp: $(LANE_ECO)/0_base.odb $(LANE_ECO)/0_base.spef eco/sfb_lane_round1.tcl $(ECO_COMMON) FORCE
	$(call stamp)

$(LANE_ECO)/1_round1.odb $(LANE_ECO)/base_cells.txt &: $(LANE_ECO)/round1.stamp
	$(call eco_stage,eco/sfb_lane_round1.tcl,round1)

# ----------------------------------------------------------------------------
# Final files and views
# ----------------------------------------------------------------------------

LANE_ECO_FINAL   := $(addprefix $(LANE_ECO)/6_final.,odb def v spef gds)
LANE_ECO_HANDOFF := $(LANE_ECO)/views/sfb_lane.lef $(LANE_ECO)/views/sfb_lane_SS.lib \
                    $(LANE_ECO)/views/sfb_lane_TT.lib $(LANE_ECO)/views/sfb_lane_FF.lib

$(LANE_ECO)/final.stamp: $(ECO_LAST) $(LANE_ECO)/base_cells.txt eco/sfb_lane_finish.tcl $(ECO_COMMON) FORCE
	$(call stamp)

$(LANE_ECO_FINAL) &: $(LANE_ECO)/final.stamp
	ECO_INPUT=$(ECO_LAST) $(call eco_stage,eco/sfb_lane_finish.tcl,finish)

$(LANE_ECO)/views.stamp: $(LANE_ECO)/6_final.odb $(LANE_ECO)/6_final.spef eco/sfb_lane_views.tcl $(ECO_COMMON) FORCE
	$(call stamp)

# One session a corner: with several loaded, every view gets the slow
# corner's clock to output
$(LANE_ECO_HANDOFF) &: $(LANE_ECO)/views.stamp
	$(foreach corner,slow typical fast,CORNER=$(corner) $(call eco_stage,eco/sfb_lane_views.tcl,views_$(corner));)

.PHONY: lane-eco-round1 lane-eco-final lane-eco-views lane-eco
lane-eco-round1: $(ECO_LAST)
lane-eco-final:  $(LANE_ECO_FINAL)
lane-eco-views:  $(LANE_ECO_HANDOFF)
lane-eco:        lane-eco-final lane-eco-views

# ----------------------------------------------------------------------------
# Checks of the ECO revision
# ----------------------------------------------------------------------------

.PHONY: check-eco-changes check-eco-changes-fault check-targets-lane-eco scan-shift-lane-eco signoff-lane-eco

check-eco-changes: $(LANE_ECO_FINAL)
	DESIGN=sfb_lane $(CHECK_RUN) eco/check_eco_changes.tcl

# The planted fault must make the count fail
check-eco-changes-fault: $(LANE_ECO_FINAL)
	@if ECO_FAULT=swaps DESIGN=sfb_lane $(CHECK_RUN) eco/check_eco_changes.tcl \
	        > $(LANE_ECO)/logs/check_changes_swaps.log 2>&1; then \
	    echo "fault swaps was not caught"; exit 1; fi; \
	 grep -m1 'FAIL.*changed_instances' $(LANE_ECO)/logs/check_changes_swaps.log \
	    || { echo "fault swaps failed, but not on changed_instances"; tail -5 $(LANE_ECO)/logs/check_changes_swaps.log; exit 1; }

# SLVT share, utilization, routing layers and pin edges, on the ECO database
check-targets-lane-eco: $(LANE_ECO_FINAL)
	DESIGN=sfb_lane TARGETS_ODB=$(LANE_ECO)/6_final.odb $(CHECK_RUN) scripts/check_targets.tcl

scan-shift-lane-eco: $(LANE_ECO)/6_final.v
	DESIGN=sfb_lane SCAN_NETLIST=$(LANE_ECO)/6_final.v $(SCAN_RUN)

# As signoff_run in flow/signoff.mk, on three cores: only SIGNOFF PASS passes
signoff-lane-eco: $(LANE_ECO_FINAL) $(LANE_ECO_HANDOFF)
	@mkdir -p build/logs
	$(SIGNOFF) run signoff/sfb_lane_eco.toml -j 3 --out build/signoff/sfb_lane_eco \
	    > build/logs/signoff_sfb_lane_eco.log 2>&1; \
	 status=$$?; tail -40 build/logs/signoff_sfb_lane_eco.log; \
	 verdict=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' \
	     build/signoff/sfb_lane_eco/report.json 2>/dev/null); \
	 echo "sfb_lane_eco: signoff exit $$status, verdict $${verdict:-none}"; \
	 test $$status -eq 0 -a "$$verdict" = PASS

# ============================================================================
# Top: timing ECO at 909 ps on the frozen top database
# ============================================================================

# The top's ECO reads the ECO lane's views and GDS, and runs in a build
# folder of its own
TOP_ECO        := build/sfb_eco
TOP_ECO_COMMON := eco/sfb_eco_setup.tcl eco/sfb_lane_eco_setup.tcl eco/sfb_eco.sdc $(TOP_SDC) $(STAGE_COMMON)
TOP_ECO_LAST   := $(TOP_ECO)/5_round5.odb

# The frozen top is the base chain's final database in build/sfb, which make
# rebuilds first when its inputs change, as for the lane.

# $(call top_eco_stage,SCRIPT,LOG)
define top_eco_stage
	$(ECO_RUN) $(1) > $(TOP_ECO)/logs/$(2).log 2>&1 \
	    || { tail -40 $(TOP_ECO)/logs/$(2).log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Copy of the frozen database
# ----------------------------------------------------------------------------

$(TOP_ECO)/base.stamp: $(TOP)/6_final.odb $(TOP)/6_final.spef FORCE
	$(call stamp)

$(TOP_ECO)/0_base.odb $(TOP_ECO)/0_base.spef &: $(TOP_ECO)/base.stamp
	cp $(TOP)/6_final.odb  $(TOP_ECO)/0_base.odb
	cp $(TOP)/6_final.spef $(TOP_ECO)/0_base.spef

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------

$(TOP_ECO)/round1.stamp: $(TOP_ECO)/0_base.odb $(TOP_ECO)/0_base.spef $(LANE_ECO_HANDOFF) eco/sfb_round1.tcl \
                         $(TOP_ECO_COMMON) FORCE
	$(call stamp)

$(TOP_ECO)/1_round1.odb $(TOP_ECO)/base_cells.txt &: $(TOP_ECO)/round1.stamp
	$(call top_eco_stage,eco/sfb_round1.tcl,round1)

# Round 2 in two steps: the edits with a global route of the changed nets,
# judged before the detailed route, which works the whole top again
$(TOP_ECO)/round2_edit.stamp: $(TOP_ECO)/1_round1.odb $(TOP_ECO)/0_base.spef $(TOP_ECO)/base_cells.txt \
                              eco/sfb_round2.tcl $(TOP_ECO_COMMON) FORCE
	$(call stamp)

# 2_edit.edits counts the cells that the edits made, moved or resized; with
# none, the detail step routes nothing
$(TOP_ECO)/2_edit.odb $(TOP_ECO)/2_edit.edits &: $(TOP_ECO)/round2_edit.stamp
	ROUND_STEP=edit $(call top_eco_stage,eco/sfb_round2.tcl,round2_edit)

$(TOP_ECO)/round2.stamp: $(TOP_ECO)/2_edit.odb $(TOP_ECO)/2_edit.edits eco/sfb_round2.tcl $(TOP_ECO_COMMON) FORCE
	$(call stamp)

$(TOP_ECO)/2_round2.odb $(TOP_ECO)/2_round2.spef &: $(TOP_ECO)/round2.stamp
	ROUND_STEP=detail $(call top_eco_stage,eco/sfb_round2.tcl,round2)

# Round 3: round 1's swaps on round 2's routed database and extraction
$(TOP_ECO)/round3.stamp: $(TOP_ECO)/2_round2.odb $(TOP_ECO)/2_round2.spef $(TOP_ECO)/base_cells.txt \
                         eco/sfb_round3.tcl eco/sfb_round1.tcl $(TOP_ECO_COMMON) FORCE
	$(call stamp)

$(TOP_ECO)/3_round3.odb: $(TOP_ECO)/round3.stamp
	$(call top_eco_stage,eco/sfb_round3.tcl,round3)

# Round 4: round 2's edits on round 3's database and round 2's extraction,
# so that they start from routed wires; no edit and no route where round 3
# met setup
$(TOP_ECO)/round4_edit.stamp: $(TOP_ECO)/3_round3.odb $(TOP_ECO)/2_round2.spef $(TOP_ECO)/base_cells.txt \
                              eco/sfb_round4.tcl eco/sfb_round2.tcl $(TOP_ECO_COMMON) FORCE
	$(call stamp)

$(TOP_ECO)/4_edit.odb $(TOP_ECO)/4_edit.edits &: $(TOP_ECO)/round4_edit.stamp
	ROUND_STEP=edit $(call top_eco_stage,eco/sfb_round4.tcl,round4_edit)

$(TOP_ECO)/round4.stamp: $(TOP_ECO)/4_edit.odb $(TOP_ECO)/4_edit.edits eco/sfb_round4.tcl eco/sfb_round2.tcl \
                         $(TOP_ECO_COMMON) FORCE
	$(call stamp)

$(TOP_ECO)/4_round4.odb $(TOP_ECO)/4_round4.spef &: $(TOP_ECO)/round4.stamp
	ROUND_STEP=detail $(call top_eco_stage,eco/sfb_round4.tcl,round4)

# Round 5: the swaps on round 4's routed database and extraction
$(TOP_ECO)/round5.stamp: $(TOP_ECO)/4_round4.odb $(TOP_ECO)/4_round4.spef $(TOP_ECO)/base_cells.txt \
                         eco/sfb_round5.tcl eco/sfb_round1.tcl $(TOP_ECO_COMMON) FORCE
	$(call stamp)

$(TOP_ECO)/5_round5.odb: $(TOP_ECO)/round5.stamp
	$(call top_eco_stage,eco/sfb_round5.tcl,round5)

# ----------------------------------------------------------------------------
# Final files
# ----------------------------------------------------------------------------

TOP_ECO_FINAL := $(addprefix $(TOP_ECO)/6_final.,odb def v spef gds)

$(TOP_ECO)/final.stamp: $(TOP_ECO_LAST) $(TOP_ECO)/base_cells.txt $(LANE_ECO)/6_final.gds $(LANE_ECO_HANDOFF) \
                        eco/sfb_finish.tcl $(TOP_ECO_COMMON) FORCE
	$(call stamp)

$(TOP_ECO_FINAL) &: $(TOP_ECO)/final.stamp
	ECO_INPUT=$(TOP_ECO_LAST) $(call top_eco_stage,eco/sfb_finish.tcl,finish)

.PHONY: top-eco-round1 top-eco-round2-edit top-eco-round3 top-eco signoff-top-eco \
        flat-timing-eco scan-shift-top-eco check-targets-top-eco
top-eco-round1: $(TOP_ECO)/1_round1.odb
top-eco-round2-edit: $(TOP_ECO)/2_edit.odb
top-eco-round3: $(TOP_ECO)/3_round3.odb
top-eco:        $(TOP_ECO_FINAL)

# As signoff-lane-eco, on seven cores, as the base top's sign-off beside it
signoff-top-eco: $(TOP_ECO_FINAL)
	@mkdir -p build/logs
	$(SIGNOFF) run signoff/sfb_eco.toml -j 7 --out build/signoff/sfb_eco \
	    > build/logs/signoff_sfb_eco.log 2>&1; \
	 status=$$?; tail -40 build/logs/signoff_sfb_eco.log; \
	 verdict=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' \
	     build/signoff/sfb_eco/report.json 2>/dev/null); \
	 echo "sfb_eco: signoff exit $$status, verdict $${verdict:-none}"; \
	 test $$status -eq 0 -a "$$verdict" = PASS

# ----------------------------------------------------------------------------
# Own checks of the ECO top
# ----------------------------------------------------------------------------

# Flat timing of the ECO top with its eight ECO lanes at 909 ps, both modes at
# SS and FF, one session each, as flat-timing in flow/signoff.mk
flat-timing-eco: $(TOP_ECO_FINAL) $(LANE_ECO_FINAL)
	@mkdir -p $(TOP_ECO)/logs
	@status=0; \
	 for run in $(FLAT_RUNS); do \
	     log=$(TOP_ECO)/logs/flat_timing_$${run/:/_}.log; \
	     FLAT_REVISION=eco MODE=$${run%:*} CORNER=$${run#*:} $(STA_RUN) scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
	     if grep -q 'flat timing, mode' $$log; then sed -n '/flat timing, mode/,$$p' $$log; \
	     else grep '^FLAT TIMING' $$log || tail -5 $$log; fi; \
	 done; \
	 exit $$status

scan-shift-top-eco: $(TOP_ECO)/6_final.v $(LANE_ECO)/6_final.v
	DESIGN=sfb SCAN_NETLIST=$(TOP_ECO)/6_final.v SCAN_LANE_NETLIST=$(LANE_ECO)/6_final.v \
	    SCAN_OUT=$(TOP_ECO)/scan_shift $(SCAN_RUN)

check-targets-top-eco: $(TOP_ECO_FINAL) $(LANE_ECO_FINAL)
	DESIGN=sfb TARGETS_REVISION=eco $(CHECK_RUN) scripts/check_targets.tcl
