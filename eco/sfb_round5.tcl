# ============================================================================
# sfb_round5.tcl: top ECO round 5, threshold swaps on round 4's routed top
# ============================================================================

# As round 3 after round 2: round 1's swaps on round 4's database and
# extraction (eco/sfb_round4.tcl).
set swap_round 5
source eco/sfb_round1.tcl
