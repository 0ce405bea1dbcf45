# ============================================================================
# corner_slack.tcl : worst setup and hold slack per corner
# ============================================================================

# The timer's own figures are in seconds.
proc write_corner_slack {file_name} {
  set report [open $file_name w]
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    puts $report [format "%-6s setup %8.1f ps  tns %10.1f ps  hold %8.1f ps" $name \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
  }
  close $report
}
