# ============================================================================
# port_registers.tcl : registers on paths to and from the block's ports
# ============================================================================

# The port skew limit binds every register that an input port reaches or
# that reaches an output port, except through the clock ports and scan_en.
# Returns the timer's instances.
proc hrd_port_registers {} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {core_clk ring_clk scan_en}} {
      lappend inputs $port
    }
  }
  set registers [dict create]
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    dict set registers [get_full_name [$pin instance]] [$pin instance]
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {![$pin is_top_level_port]} {
      dict set registers [get_full_name [$pin instance]] [$pin instance]
    }
  }
  return [dict values $registers]
}

# The same registers by database name
proc hrd_port_register_names {} {
  set names {}
  foreach register [hrd_port_registers] {
    lappend names [[sta::sta_to_db_inst $register] getName]
  }
  return $names
}
