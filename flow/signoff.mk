# ============================================================================
# signoff.mk: sign-off of both levels and the project's own checks
# ============================================================================

# Included after flow/flow.mk and flow/backend.mk, whose build folders and
# final files it uses. The checks write their logs in each level's logs/.

# A check that hangs fails at its time-out
CHECK_RUN := timeout 1800 openroad -exit -no_init -threads 1
STA_RUN   := timeout 3600 sta -no_init -exit
SCAN_RUN  := timeout 1800 python3 scripts/scan_shift_sim.py

.PHONY: signoff signoff-lane signoff-top own-checks own-check-faults \
        scan-shift-lane scan-shift-top check-targets-lane check-targets-top flat-timing eco-headroom

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------

scan-shift-lane: $(LANE)/6_final.v
	DESIGN=sfb_lane $(SCAN_RUN)

scan-shift-top: $(TOP)/6_final.v $(LANE)/6_final.v
	DESIGN=sfb $(SCAN_RUN)

# ----------------------------------------------------------------------------
# Targets on the routed databases
# ----------------------------------------------------------------------------

check-targets-lane: $(LANE)/6_final.odb
	DESIGN=sfb_lane $(CHECK_RUN) scripts/check_targets.tcl

check-targets-top: $(TOP)/6_final.odb $(LANE)/6_final.odb
	DESIGN=sfb $(CHECK_RUN) scripts/check_targets.tcl

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# One session for each mode and corner. Every session runs and prints its
# figures before the target fails.
FLAT_RUNS := func:slow func:fast shift:slow shift:fast

flat-timing: $(TOP_FINAL) $(LANE_FINAL)
	@mkdir -p $(TOP)/logs
	@status=0; \
	 for run in $(FLAT_RUNS); do \
	     log=$(TOP)/logs/flat_timing_$${run/:/_}.log; \
	     MODE=$${run%:*} CORNER=$${run#*:} $(STA_RUN) scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
	     if grep -q 'flat timing, mode' $$log; then sed -n '/flat timing, mode/,$$p' $$log; \
	     else grep '^FLAT TIMING' $$log || tail -5 $$log; fi; \
	 done; \
	 exit $$status

# ----------------------------------------------------------------------------
# Headroom at the ECO revision's period
# ----------------------------------------------------------------------------

# Both routed levels at 909 ps, SS, with the cells on the violating paths
eco-headroom: $(LANE_FINAL) $(TOP_FINAL)
	@mkdir -p $(LANE)/logs $(TOP)/logs
	DESIGN=sfb_lane $(STA_RUN) scripts/eco_headroom.tcl > $(LANE)/logs/eco_headroom.log 2>&1
	DESIGN=sfb      $(STA_RUN) scripts/eco_headroom.tcl > $(TOP)/logs/eco_headroom.log 2>&1
	@sed -n '/^eco headroom/,/ECO limit/p' $(LANE)/logs/eco_headroom.log $(TOP)/logs/eco_headroom.log

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------

# Each fault must make its check fail on the item it spoils. A pair is
# fault:item, and the item is a word of the check's failure line.
SCAN_FAULTS        := tied_input:chain skipped_flop:chain
LANE_TARGET_FAULTS := utilization:utilization slvt:slvt_share high_wire:routing_layers pin_edge:pin_edges
TOP_TARGET_FAULTS  := slvt:slvt_share_total high_wire:routing_layers pin_edge:pin_edges \
                      keepout_wire:keepout_routing keepout_size:keepout_place channel:channels
FLAT_FAULTS        := lane_spef:unannotated cell_delay:setup

fault = $(word 1,$(subst :, ,$(1)))
item  = $(word 2,$(subst :, ,$(1)))

# $(call must_fail,PAIR,LOG,COMMAND)
define must_fail
	@if $(3) > $(2) 2>&1; then echo "fault $(call fault,$(1)) was not caught"; exit 1; fi; \
	 grep -m1 -E 'FAIL.*\b$(call item,$(1))\b' $(2) | sed 's/^/fault $(call fault,$(1)): /' | grep . \
	    || { echo "fault $(call fault,$(1)) failed, but not on $(call item,$(1))"; tail -5 $(2); exit 1; }

endef

own-check-faults: $(LANE_FINAL) $(TOP_FINAL)
	$(foreach pair,$(SCAN_FAULTS),$(call must_fail,$(pair),$(LANE)/logs/scan_shift_$(call fault,$(pair)).log,\
	    DESIGN=sfb_lane SCAN_FAULT=$(call fault,$(pair)) $(SCAN_RUN)))
	$(foreach pair,$(LANE_TARGET_FAULTS),$(call must_fail,$(pair),$(LANE)/logs/targets_$(call fault,$(pair)).log,\
	    DESIGN=sfb_lane TARGETS_FAULT=$(call fault,$(pair)) $(CHECK_RUN) scripts/check_targets.tcl))
	$(foreach pair,$(SCAN_FAULTS),$(call must_fail,$(pair),$(TOP)/logs/scan_shift_$(call fault,$(pair)).log,\
	    DESIGN=sfb SCAN_FAULT=$(call fault,$(pair)) $(SCAN_RUN)))
	$(foreach pair,$(TOP_TARGET_FAULTS),$(call must_fail,$(pair),$(TOP)/logs/targets_$(call fault,$(pair)).log,\
	    DESIGN=sfb TARGETS_FAULT=$(call fault,$(pair)) $(CHECK_RUN) scripts/check_targets.tcl))
	$(foreach pair,$(FLAT_FAULTS),$(call must_fail,$(pair),$(TOP)/logs/flat_timing_$(call fault,$(pair)).log,\
	    MODE=func CORNER=slow FLAT_FAULT=$(call fault,$(pair)) $(STA_RUN) scripts/flat_timing.tcl))

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Only SIGNOFF PASS is signed off: an open item exits 0 but fails here. The
# verdict is read from the run's own report.
# $(call signoff_run,NAME,CORES): the cores are pinned, since the lane's and the
# top's branches of make signoff run side by side
define signoff_run
	@mkdir -p build/logs
	$(SIGNOFF) run signoff/$(1).toml -j $(2) --out build/signoff/$(1) > build/logs/signoff_$(1).log 2>&1; \
	 status=$$?; tail -40 build/logs/signoff_$(1).log; \
	 verdict=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' \
	     build/signoff/$(1)/report.json 2>/dev/null); \
	 echo "$(1): signoff exit $$status, verdict $${verdict:-none}"; \
	 test $$status -eq 0 -a "$$verdict" = PASS
endef

# The lane is run whole before the top, whose levels check reads its report
signoff-lane: $(LANE_FINAL) $(LANE_HANDOFF)
	$(call signoff_run,sfb_lane,4)

signoff-top: $(TOP_FINAL)
	$(call signoff_run,sfb,7)

own-checks: reset-x scan-shift-lane check-targets-lane scan-shift-top check-targets-top flat-timing

# Every level from its sources to GDS, lane first, then both sign-off runs and
# the own checks, then the ECO revision. A check runs even when an earlier one
# failed, and the target fails if any did. Without a lane there is nothing to
# judge; without a top, its checks and the top's ECO steps are counted as
# failed.
#
# The steps run in branches side by side, each a sequence with its own log in
# build/logs, and the branches' thread counts add up to the machine's 15 cores
# or fewer: while the top is built (8 threads, 12 in its detailed route), the
# lane's sign-off, own checks and ECO run on 3 or 4; once the top is built,
# its sign-off (7 cores) runs beside the top's ECO (3 threads, 8 in its
# detailed route), whose own sign-off and checks follow it. The lane's branch
# ends before the top's ECO starts, which reads the ECO lane's views.
LANE_STEPS    := reset-x signoff-lane scan-shift-lane check-targets-lane
TOP_STEPS     := signoff-top scan-shift-top check-targets-top flat-timing
LANE_ECO_STEPS := lane-eco signoff-lane-eco check-eco-changes scan-shift-lane-eco check-targets-lane-eco
TOP_ECO_STEPS := top-eco signoff-top-eco scan-shift-top-eco check-targets-top-eco flat-timing-eco
ECO_STEPS     := $(LANE_ECO_STEPS) $(TOP_ECO_STEPS)

# $(call branch,NAME,STEPS): run the steps in order, log to build/logs/branch_NAME.log
# and list the failed ones in build/logs/branch_NAME.failed
define branch
	{ : > build/logs/branch_$(1).failed; \
	  for step in $(2); do \
	      echo "== $$step: $$(date -u +%H:%M:%S)"; \
	      $(MAKE) --no-print-directory $$step || echo $$step >> build/logs/branch_$(1).failed; \
	  done; echo "== end: $$(date -u +%H:%M:%S)"; } > build/logs/branch_$(1).log 2>&1
endef

signoff:
	@mkdir -p build/logs
	@$(MAKE) --no-print-directory lane-final lane-views || { echo "make signoff: the lane did not build"; exit 1; }; \
	 rm -f build/logs/branch_*.failed build/logs/branch_*.log; \
	 ( $(call branch,lane,$(LANE_STEPS) $(LANE_ECO_STEPS)) ) & lane=$$!; \
	 if $(MAKE) --no-print-directory top-final > build/logs/branch_top_final.log 2>&1; then top=ok; else top=failed; fi; \
	 wait $$lane; \
	 if [ $$top = ok ]; then \
	     ( $(call branch,top,$(TOP_STEPS)) ) & base=$$!; \
	     $(call branch,top_eco,$(TOP_ECO_STEPS)); \
	     wait $$base; \
	 else \
	     echo top-final $(TOP_STEPS) $(TOP_ECO_STEPS) > build/logs/branch_top.failed; \
	 fi; \
	 for log in lane top_final top top_eco; do \
	     [ -f build/logs/branch_$$log.log ] && { echo "==== branch $$log"; cat build/logs/branch_$$log.log; }; \
	 done; \
	 failed=$$(cat build/logs/branch_*.failed 2>/dev/null | tr '\n' ' '); \
	 if [ -n "$${failed// }" ]; then echo "make signoff: failed: $$failed"; exit 1; fi; \
	 echo "make signoff: SIGNOFF PASS at both levels of both revisions and every own check passed"
