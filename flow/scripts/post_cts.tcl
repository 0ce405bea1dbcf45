# ============================================================================
# post_cts.tcl : SRAM clocks back, budgets on the built tree, repair
# ============================================================================

# ----------------------------------------------------------------------------
# SRAM clocks
# ----------------------------------------------------------------------------

# Each SRAM gate joins the leaf buffer nearest to it among those that feed
# the other clock gates of its clock (clkbuf_leaf_N_ROOT), so it sits level
# with them, and its SRAM hangs behind it as before.
set block [ord::get_db_block]
foreach entry $::sram_gate_roots {
  lassign $entry gate_clock root
  set gate [$gate_clock getInst]
  lassign [$gate getLocation] gate_x gate_y
  set nearest  NULL
  set distance 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_*_$root [$inst getName]] ||
        [string match *_regs [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set span [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$nearest eq "NULL" || $span < $distance} {
      set nearest  $inst
      set distance $span
    }
  }
  if {$nearest eq "NULL"} {
    utl::error FLW 851 "no leaf buffer of $root for [$gate getName]"
  }
  $gate_clock connect [[$nearest findITerm Y] getNet]
}

foreach entry $::sram_clock_nets {
  lassign $entry clock_pin net
  $clock_pin connect $net
}

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean arrival of the built tree, so the SDC is
# read again now that the clocks are propagated.
set ::clock_tree_built 1
read_sdc $::env(HRD_SDC_FILE)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------

source $::env(HRD_FLOW_DIR)/scripts/balance_register_tree.tcl
foreach clock {core_clk ring_clk} {
  hrd_balance_register_tree $clock
}
estimate_parasitics -placement

# Branch nets whose far loads take a slow edge are split, and branch
# buffers left outside their loads move to them, before the leaves are timed.
# The placement estimate reads the leaf nets' edges low: in run 015 the pins
# that missed the 60 ps limit at TT once routed (up to 95.8 ps, 35 pins) read
# 35 to 59 ps at SS here, on leaf nets behind clock gates whose loads spread
# over 25 to 80 um. Hence a limit of 30 ps and groups of 25 um.
source $::env(HRD_FLOW_DIR)/scripts/split_clock_nets.tcl
hrd_split_clock_nets BUFx12f_ASAP7_75t_L 30 25 12 {estimate_parasitics -placement}

# Leaves of each clock within 8 ps of the 90th percentile at SS
source $::env(HRD_FLOW_DIR)/scripts/balance_clock_leaves.tcl
hrd_balance_clock_leaves BUFx2_ASAP7_75t_L 90 8 10 {estimate_parasitics -placement}
detailed_placement
estimate_parasitics -placement

# Tree as built
set report $::env(REPORTS_DIR)/4_clock_skew.rpt
file delete $report
foreach corner {slow fast} {
  report_clock_skew -setup -scenes $corner >> $report
  report_clock_skew -hold -scenes $corner >> $report
  report_clock_latency -scenes $corner >> $report
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Slew, capacitance and fan-out first. The enable of a cloned clock gate
# reaches every copy, and in run 004 it kept 98 fF and 549 ps of slew into
# the timing repair, which does not buffer for slew.
repair_design_helper

# Leaves whose registers miss setup with room behind them, before the
# data paths are repaired. Port registers take one step at most: in run 015
# all 125 port registers more than 50 ps from the mean at this stage lay
# behind such delay buffers (up to four, ahead of the clock gates of
# u_base_unpack), and port skew at SS read 131.1 ps against 50 ps. With no
# step (run 019) the enable of those gates from s_base_tvalid missed setup
# by 27.0 ps here and by 59.4 ps once routed, with port skew at 26.8 ps
# estimated and 31.0 ps routed; with one step (run 020) 15.2 ps and 38.7 ps.
estimate_parasitics -placement
source $::env(HRD_FLOW_DIR)/scripts/port_registers.tcl
hrd_skew_clock_leaves BUFx2_ASAP7_75t_L 25 10 4 {estimate_parasitics -placement} \
  [hrd_port_register_names] 1
detailed_placement
estimate_parasitics -placement

# Scan chains by clock branch
# Placement stitched the chains before the tree existed, and in release 1.3
# 9,019 of the 11,330 hold buffers sat on scan hops between gated branches.
# Each chain is stitched again leaf by leaf once the leaves are final, and a
# hop that would still need hold repair at FF takes a lockup latch.
source $::env(HRD_FLOW_DIR)/scripts/scan_restitch.tcl
hrd_restitch_scan_chains DLLx1_ASAP7_75t_L 0 $::env(HRD_CTS_HOLD_MARGIN) \
  {estimate_parasitics -placement} $::env(REPORTS_DIR)/4_scan_chains.rpt
detailed_placement
estimate_parasitics -placement

# Setup at both corners
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
puts [format "post_cts: setup at SS %.1f ps" [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]]

# Hold at both corners, with the kit's hold buffers
# The platform's don't-use list (*xp*) hides HB1xp67 to HB4xp67, which give
# more hold delay per cell and per area than a BUFx2. They are freed for
# this repair alone, so no other repair sizes or buffers with them.
set hold_cells [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R
                               HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
unset_dont_use $hold_cells
set ::env(HOLD_SLACK_MARGIN) $::env(HRD_CTS_HOLD_MARGIN)
repair_timing_helper -hold
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts [format "post_cts: setup at SS %.1f ps" [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]]

# Slack after repair
estimate_parasitics -placement
source $::env(HRD_FLOW_DIR)/scripts/corner_slack.tcl
write_corner_slack $::env(REPORTS_DIR)/4_slack.rpt
file delete $::env(REPORTS_DIR)/4_port_skew.rpt
hrd_report_port_skew $::env(REPORTS_DIR)/4_port_skew.rpt
