# ============================================================================
# final_corners.tcl : extracted timing per corner, tree, port skew, Vt mix
# ============================================================================

# The stock report reads the SPEF once for every corner, which leaves the
# fast corner's hold a few ps off. Each corner gets it again here.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

source $::env(HRD_FLOW_DIR)/scripts/corner_slack.tcl
write_corner_slack $::env(REPORTS_DIR)/6_slack.rpt

set report $::env(REPORTS_DIR)/6_clock_skew.rpt
file delete $report
foreach corner {slow fast} {
  report_clock_skew -setup -scenes $corner >> $report
  report_clock_skew -hold -scenes $corner >> $report
  report_clock_latency -scenes $corner >> $report
}

# Port skew on the extracted wires, as the sign-off clocks check measures it
# at SS and FF (port_registers.tcl)
source $::env(HRD_FLOW_DIR)/scripts/port_registers.tcl
if {[info commands ::clock_arrival::measure] eq ""} {
  source /opt/signoff/sdc.tcl
}
set ::clock_tree_built 1
file delete $::env(REPORTS_DIR)/6_port_skew.rpt
hrd_report_port_skew $::env(REPORTS_DIR)/6_port_skew.rpt

# ----------------------------------------------------------------------------
# Vt mix
# ----------------------------------------------------------------------------

# Taps, fill and macros are left out of the count.
set counts [dict create L 0 SL 0 R 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match {TAPCELL*} [$master getName]] ||
      [string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
    dict incr counts $vt
  }
}
set total [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts R]}]
set report [open $::env(REPORTS_DIR)/6_vt_mix.rpt w]
dict for {vt count} $counts {
  puts $report [format "%-3s %7d cells %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
puts $report [format "all %7d cells" $total]
close $report
