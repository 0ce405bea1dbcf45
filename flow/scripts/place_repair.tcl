# ============================================================================
# place_repair.tcl : setup repair after detailed placement
# ============================================================================

source $::env(HRD_FLOW_DIR)/scripts/connect_supplies.tcl

# Placed timing is judged with the usual placement optimization in, so the
# resizer sizes, buffers and swaps Vt here, and the cells that it moved are
# legalized again.
estimate_parasitics -placement
repair_timing_helper -setup

set_placement_padding -global \
  -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
optimize_mirroring
utl::info FLW 12 "Placement violations [check_placement -verbose]."

source $::env(HRD_FLOW_DIR)/scripts/connect_supplies.tcl
estimate_parasitics -placement
report_wns
report_tns
