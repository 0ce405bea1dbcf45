# ============================================================================
# balance_clock_leaves.tcl : leaf arrivals of each clock brought together
# ============================================================================

# The tree builder balances the clock gates' CLK pins as one macro tree and
# builds a separate tree behind each gate, but nothing balances those trees
# against each other. In run 006 the registers of core_clk arrived between
# 313 and 480 ps at SS, and the worst setup path ran between two gated
# branches 172 ps apart. These procedures time every leaf driver (the cell
# whose output drives register or SRAM clock pins), and put delay buffers
# ahead of each early one until its sinks arrive at the clock's target, a
# high percentile of the leaf arrivals. Late leaves are left as they are.

# ----------------------------------------------------------------------------
# Netlist walks
# ----------------------------------------------------------------------------

proc hrd_leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock port behind a clock pin, through buffers, inverters and gates
proc hrd_leaf_clock {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [hrd_leaf_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst  [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Leaf drivers of every clock sink: {driver_inst {sink_pin_names}}
proc hrd_clock_leaves {} {
  set block  [ord::get_db_block]
  set leaves [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set sink [$inst findITerm clk]
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
      set sink [$inst findITerm CLK]
    } else {
      continue
    }
    if {$sink eq "NULL" || [$sink getNet] eq "NULL"} {
      continue
    }
    set driver [hrd_leaf_driver [$sink getNet]]
    if {$driver eq "NULL"} {
      continue
    }
    dict lappend leaves [[$driver getInst] getName] "[$inst getName]/[[$sink getMTerm] getName]"
  }
  return $leaves
}

# For each leaf, the clock pins of its own registers and of every leaf
# that it reaches through buffers and gates (split leaves among them),
# whose registers its steps delay as well
proc hrd_leaves_behind {leaves} {
  set block  [ord::get_db_block]
  set behind [dict create]
  dict for {name pins} $leaves {
    dict lappend behind $name {*}$pins
  }
  dict for {name pins} $leaves {
    set inst [$block findInst $name]
    for {set depth 0} {$depth < 64} {incr depth} {
      set input [hrd_leaf_input $inst]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        break
      }
      set driver [hrd_leaf_driver [$input getNet]]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {[dict exists $leaves [$inst getName]]} {
        dict lappend behind [$inst getName] {*}$pins
      }
    }
  }
  return $behind
}

# Database names carry some bus brackets escaped and some not, and the
# timer reads either kind as a glob class, so every bracket is escaped once.
proc hrd_sta_pin {name} {
  return [get_pins [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]]
}

proc hrd_mean_arrival {pins} {
  set sum   0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property [hrd_sta_pin $pin] arrival_max_rise]
    if {$arrival ne "" && $arrival < 1e10} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$sum / $count}]
}

# Clock gate that a leaf lies behind, or the leaf itself when it is one
proc hrd_leaf_gate {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return NULL
    }
    set driver [hrd_leaf_driver [$input getNet]]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
  }
  return NULL
}

proc hrd_leaf_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

# Arguments: delay cell, target percentile, tolerance in ps, rounds, and a
# script that refreshes the parasitics after each round.
proc hrd_balance_clock_leaves {cell percentile tolerance rounds refresh} {
  set block  [ord::get_db_block]
  set leaves [hrd_clock_leaves]

  # Leaves by clock, and the target of each clock
  set clocks  [dict create]
  set targets [dict create]
  set before  [dict create]
  dict for {name pins} $leaves {
    set inst  [$block findInst $name]
    set input [hrd_leaf_input $inst]
    if {$input eq "NULL"} {
      continue
    }
    set clock [hrd_leaf_clock $input]
    if {$clock eq ""} {
      continue
    }
    set mean [hrd_mean_arrival $pins]
    if {$mean eq ""} {
      continue
    }
    dict lappend clocks $clock $name
    dict set before $name $mean
  }
  dict for {clock names} $clocks {
    set weighted {}
    foreach name $names {
      foreach pin [dict get $leaves $name] {
        lappend weighted [dict get $before $name]
      }
    }
    set weighted [lsort -real $weighted]
    set index    [expr {min([llength $weighted] - 1, int($percentile / 100.0 * [llength $weighted]))}]
    dict set targets $clock [lindex $weighted $index]
    puts [format "balance_clock_leaves: %s %d leaves, %d sinks, %.1f to %.1f ps, target %.1f ps" \
      $clock [llength $names] [llength $weighted] [lindex $weighted 0] [lindex $weighted end] \
      [dict get $targets $clock]]
  }

  # Leaves behind each clock gate. A gate whose leaves are all early takes
  # the delay ahead of its CLK pin, which also gives its enable the time;
  # other early leaves take it ahead of their own input.
  set gates [dict create]
  dict for {clock names} $clocks {
    foreach name $names {
      set gate [hrd_leaf_gate [$block findInst $name]]
      if {$gate ne "NULL"} {
        dict lappend gates [$gate getName] $name
      }
    }
  }
  set leaf_clock [dict create]
  dict for {clock names} $clocks {
    foreach name $names {
      dict set leaf_clock $name $clock
    }
  }

  set dbu      [$block getDbUnitsPerMicron]
  set inserted 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set early [dict create]
    dict for {name clock} $leaf_clock {
      set mean [hrd_mean_arrival [dict get $leaves $name]]
      if {$mean ne "" && [dict get $targets $clock] - $mean > $tolerance} {
        dict set early $name 1
      }
    }

    set loads {}
    dict for {gate names} $gates {
      set all_early 1
      foreach name $names {
        if {![dict exists $early $name]} {
          set all_early 0
          break
        }
      }
      if {$all_early} {
        lappend loads $gate
        foreach name $names {
          dict unset early $name
        }
      }
    }
    lappend loads {*}[dict keys $early]

    foreach name $loads {
      set inst  [$block findInst $name]
      set input [hrd_leaf_input $inst]
      lassign [$inst getLocation] x y
      incr inserted
      insert_buffer -buffer_cell $cell -load_pins [hrd_sta_pin $name/[[$input getMTerm] getName]] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clkdelay_$inserted -net_name clkdelay_net_$inserted

      # insert_buffer may append a number to the names that it is given
      set new_net [$input getNet]
      $new_net setSigType CLOCK
      [[hrd_leaf_driver $new_net] getInst] setPlacementStatus PLACED
    }
    puts "balance_clock_leaves: round $round, [llength $loads] delay buffers"
    if {[llength $loads] == 0} {
      break
    }
    uplevel #0 $refresh
  }

  # Spread after balancing
  dict for {clock names} $clocks {
    set means {}
    foreach name $names {
      set mean [hrd_mean_arrival [dict get $leaves $name]]
      if {$mean ne ""} {
        lappend means $mean
      }
    }
    set means [lsort -real $means]
    puts [format "balance_clock_leaves: %s leaves now %.1f to %.1f ps, %d delay buffers in all" \
      $clock [lindex $means 0] [lindex $means end] $inserted]
  }
}

# ----------------------------------------------------------------------------
# Useful skew
# ----------------------------------------------------------------------------

# Balanced leaves give every path the full OCV of the tree, and after the
# tree of run 009 343 of the 387 worst setup endpoints at SS ended on
# registers whose own outputs had more slack than the miss. A leaf whose
# registers miss setup while the paths they launch have room takes one
# more delay buffer a round, and so does a clock gate whose enable misses
# setup while its registers' paths have room. Leaves that drive SRAM clock
# pins are left alone.
proc hrd_pin_slack {pin} {
  set sta_pin [hrd_sta_pin $pin]
  if {[llength $sta_pin] == 0} {
    return 1e6
  }
  set slack [get_property $sta_pin slack_max]
  if {$slack eq "" || $slack > 1e6} {
    return 1e6
  }
  return $slack
}

# Arguments: delay cell, step and margin in ps, rounds, refresh script,
# registers whose arrival is bounded (port registers), and the number of
# steps that such a register may take, on its leaf and its clock gate
# together (none by default).
proc hrd_skew_clock_leaves {cell step margin rounds refresh {fixed {}} {fixed_steps 0}} {
  set block  [ord::get_db_block]
  set leaves [hrd_clock_leaves]
  set behind [hrd_leaves_behind $leaves]
  set dbu    [$block getDbUnitsPerMicron]
  set moved  [dict create]
  set inserted 0
  set pinned [dict create]
  foreach name $fixed {
    dict set pinned $name 0
  }
  for {set round 1} {$round <= $rounds} {incr round} {
    # Worst slack into and out of each leaf's registers
    set ends   [dict create]
    set starts [dict create]
    dict for {name pins} $leaves {
      set end   1e6
      set start 1e6
      foreach pin $pins {
        set inst [$block findInst [file dirname $pin]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
          set start -1e6
          break
        }
        set end   [expr {min($end, [hrd_pin_slack [file dirname $pin]/D])}]
        set start [expr {min($start, [hrd_pin_slack [file dirname $pin]/QN])}]
      }
      # A bounded register that has used its steps stops every leaf above
      # it, including a leaf that reaches it through a split leaf's buffer
      # (run 035: a port register took four steps of the leaf above its
      # split leaf and one of its own).
      foreach pin [dict get $behind $name] {
        set register [file dirname $pin]
        if {[dict exists $pinned $register] && [dict get $pinned $register] >= $fixed_steps} {
          set start -1e6
          break
        }
      }
      dict set ends   $name $end
      dict set starts $name $start
    }

    # A clock gate whose enable misses setup moves with all its leaves
    set gates [dict create]
    dict for {name pins} $leaves {
      set gate [hrd_leaf_gate [$block findInst $name]]
      if {$gate ne "NULL" && $gate ne [$block findInst $name]} {
        dict lappend gates [$gate getName] $name
      }
    }
    set loads {}
    set taken [dict create]
    dict for {gate names} $gates {
      set end   [hrd_pin_slack $gate/ENA]
      set start 1e6
      foreach name $names {
        set end   [expr {min($end, [dict get $ends $name])}]
        set start [expr {min($start, [dict get $starts $name])}]
      }
      if {[hrd_pin_slack $gate/ENA] < 0 && $start - $end > $step + $margin} {
        lappend loads $gate
        foreach name $names {
          dict set taken $name 1
        }
      }
    }
    dict for {name end} $ends {
      if {![dict exists $taken $name] && $end < 0 && [dict get $starts $name] - $end > $step + $margin} {
        lappend loads $name
      }
    }

    # Steps taken by bounded registers: a gate's step counts for all the
    # registers of its leaves, and a leaf's for those of the split leaves
    # behind it, once each
    foreach name $loads {
      set names [expr {[dict exists $gates $name] ? [dict get $gates $name] : [list $name]}]
      set delayed [dict create]
      foreach leaf $names {
        foreach pin [dict get $behind $leaf] {
          dict set delayed [file dirname $pin] 1
        }
      }
      foreach register [dict keys $delayed] {
        if {[dict exists $pinned $register]} {
          dict incr pinned $register
        }
      }
    }

    foreach name $loads {
      set inst  [$block findInst $name]
      set input [hrd_leaf_input $inst]
      lassign [$inst getLocation] x y
      incr inserted
      insert_buffer -buffer_cell $cell -load_pins [hrd_sta_pin $name/[[$input getMTerm] getName]] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clkskew_$inserted -net_name clkskew_net_$inserted
      set new_net [$input getNet]
      $new_net setSigType CLOCK
      [[hrd_leaf_driver $new_net] getInst] setPlacementStatus PLACED
      dict incr moved $name
    }
    puts "skew_clock_leaves: round $round, [llength $loads] leaves delayed"
    if {[llength $loads] == 0} {
      break
    }
    uplevel #0 $refresh
  }
  puts "skew_clock_leaves: [dict size $moved] leaves, $inserted delay buffers in all"
}
