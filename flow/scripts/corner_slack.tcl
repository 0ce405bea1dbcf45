# ============================================================================
# corner_slack.tcl : worst setup and hold slack per corner
# ============================================================================

proc write_corner_slack {file_name} {
  set report [open $file_name w]
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    puts $report [format "%-6s setup %8.1f ps  tns %10.1f ps  hold %8.1f ps" $name \
      [sta::worst_slack_scene $scene max] \
      [sta::total_negative_slack_scene_cmd $scene max] \
      [sta::worst_slack_scene $scene min]]
  }
  close $report
}
