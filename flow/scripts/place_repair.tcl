# The detailed placement step sources the platform's wire values again, so
# the per-corner values of the estimates are set once more
source $::env(LAYER_PARASITICS_FILE)

# SETUP REPAIR
# Clocks are still ideal, so hold is left to the repair after the tree. A
# second round from the legalized placement repairs most of what the first
# one gives up on.
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
foreach round {1 2} {
  estimate_parasitics -placement
  repair_timing_helper -setup
  detailed_placement
}
optimize_mirroring
utl::info FLW 851 "Placement violations after repair [check_placement -verbose]."

# Buffers added by repair have no supply connection until this runs
global_connect
estimate_parasitics -placement
report_worst_slack -max
