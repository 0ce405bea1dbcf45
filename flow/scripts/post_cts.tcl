# ============================================================================
# post_cts.tcl : SRAM clocks back, budgets on the built tree, repair
# ============================================================================

foreach entry $::sram_clock_nets {
  lassign $entry clock_pin net
  $clock_pin connect $net
}

# Port budgets count from the mean arrival of the built tree, so the SDC is
# read again now that the clocks are propagated.
set ::clock_tree_built 1
read_sdc $::env(HRD_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
