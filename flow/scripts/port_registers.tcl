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

# ----------------------------------------------------------------------------
# Port skew
# ----------------------------------------------------------------------------

# Largest distance of a port register's clock arrival from the mean arrival
# of all registers of its clock, at each corner, as the sign-off clocks
# check measures it. Clock gates are left out, since their clock pins sit
# a level above the registers. Appends one line a clock and corner to the
# file.
proc hrd_report_port_skew {file_name} {
  sta::worst_slack_cmd max
  set report [open $file_name a]
  foreach clock {core_clk ring_clk} {
    set means [lindex [::clock_arrival::measure $clock] 2]
    set worst [dict create]
    set count 0
    foreach register [hrd_port_registers] {
      if {[string match ICG* [get_property $register ref_name]]} {
        continue
      }
      foreach pin [get_pins -of_objects $register] {
        if {[get_property $pin lib_pin_name] ne "CLK"} {
          continue
        }
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {![dict exists $arrivals $clock]} {
          continue
        }
        incr count
        dict for {corner time} [dict get $arrivals $clock] {
          set distance [expr {1e12 * abs($time - [dict get $means $corner])}]
          if {![dict exists $worst $corner] || $distance > [dict get $worst $corner]} {
            dict set worst $corner $distance
          }
        }
      }
    }
    dict for {corner distance} $worst {
      puts $report [format "%-8s %-6s port skew %6.1f ps over %d port registers" \
        $clock $corner $distance $count]
    }
  }
  close $report
}
