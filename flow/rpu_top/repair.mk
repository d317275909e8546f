# rpu_top settings for the repair round on the routed top

include $(dir $(lastword $(MAKEFILE_LIST)))route.mk

# Sign-off times hold at SS, TT and FF, and the route stage's top missed it
# at all three (top-signoff-7), so the round repairs at the three corners,
# each with the slices' view of that corner.
export CORNERS = WC TC BC
export TC_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SLICE_LIB_TYPICAL)

# Margins of the round, in ps. The round times every wire that it leaves
# alone on the routed top's extraction, and sign-off extracts the top
# again with its own rules, so the hold margin covers that difference.
export TOP_REPAIR_HOLD_MARGIN = 5
export TOP_REPAIR_SETUP_MARGIN = 0
# Setup is repaired by threshold swaps, one stage a round, up to this many
export TOP_REPAIR_SWAP_ROUNDS = 200
# Endpoints that the repair leaves get one more buffer a round, up to
# this many rounds
export TOP_REPAIR_HOLD_CELL = BUFx2_ASAP7_75t_R
export TOP_REPAIR_MEND_ROUNDS = 8
export TOP_REPAIR_MEND_ROOM = 40
# Slew and capacitance aim this many percent under their Liberty limits
export TOP_REPAIR_SLEW_MARGIN = 10
# New cells go within this many um, across and up, of where the repair put them
export TOP_REPAIR_DISPLACEMENT = 200 40
# The detailed route of the changed nets. Its first pass walks the whole
# top, as the route stage's does (12,655 violations half way on 8 threads on
# top-repair-3), so it takes the route stage's thread count (10, for the
# memory of the column buffers' cells) and stops after pass 6 as that stage
# does: its passes on guide tiles need more memory than the machine has.
export TOP_REPAIR_DRT_THREADS = 10
export TOP_REPAIR_DRT_END_ITERATION = 6
