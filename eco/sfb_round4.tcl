# ============================================================================
# sfb_round4.tcl: top ECO round 4, round 2's sizing and buffering again
# ============================================================================

# Round 2 judges its edits on the extraction of the round before, but its
# detailed route moves the wires of every resized or moved cell. On run TE6,
# u_lane_1's res_valid into port 1's result queue stood at +10.1 ps after
# round 2's edits and at -6.1 ps once routed (its resized AO21 and the
# nine-load net before it came back longer), and round 3's swaps could not
# mend it, its cells being all SLVT already. This round runs round 2's edits
# on round 3's database and round 2's extraction, which round 3's swaps keep
# true, so it starts from routed wires; where round 3 met setup it makes no
# edit and routes nothing. Round 5 runs the swaps once more.
set edit_round 4
source eco/sfb_round2.tcl
