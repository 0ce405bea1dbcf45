# ============================================================================
# port_skew.tcl : port registers brought near their clock's mean arrival
# ============================================================================

# The sign-off clocks check holds every register on a port path within
# 50 ps of its clock's mean arrival, at every corner. The tree of run 037
# left core_clk's port registers up to 53.4 ps from the mean at SS on
# placement estimates, and run 038 read 64.2 ps at sign-off once routed
# (11 of 711 registers over, core_reset_q the latest). Here each port
# register beyond a guard moves before global routing: its clock pin goes
# to another leaf net of the same clock gate, or of the ungated tree of the
# same clock port, whose registers arrive nearer the mean; an early
# register that finds no such net takes a delay buffer of its own. Every
# move is timed before it is kept.
#
# Needs port_registers.tcl (hrd_port_registers) and balance_clock_leaves.tcl
# (hrd_leaf_driver, hrd_sta_pin), propagated clocks, and ::clock_arrival
# (/opt/signoff/sdc.tcl, which the SDC sources).

# {clock {corner mean}} over all registers of each clock, as the sign-off
# clocks check takes it. Only core_clk is balanced: the limit is 5% of the
# period, and ring_clk's period is 10 ns (release 1.3: 59.4 ps at SS).
proc hrd_ps_means {} {
  set means [dict create]
  foreach clock {core_clk} {
    dict set means $clock [lindex [::clock_arrival::measure $clock] 2]
  }
  return $means
}

# {offset clock corner}: a clock pin's arrival less its clock's mean at the
# corner where the two lie farthest apart, in seconds; empty for a pin that
# no clock edge reaches.
proc hrd_ps_offset {iterm means} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [hrd_sta_pin $name]
  if {[llength $pin] != 1} {
    error "port_skew: $name not found in the timer"
  }
  # The arrivals are read from the timer's paths, which only a timing
  # update brings up to date after a change
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} {
    return {}
  }
  set worst {}
  dict for {clock corners} [::clock_arrival::at_vertex $vertex $edge] {
    dict for {corner time} $corners {
      if {![dict exists $means $clock $corner]} {
        continue
      }
      set offset [expr {$time - [dict get $means $clock $corner]}]
      if {$worst eq "" || abs($offset) > abs([lindex $worst 0])} {
        set worst [list $offset $clock $corner]
      }
    }
  }
  return $worst
}

# Clock pin of a register (no clock gate, no macro), or NULL
proc hrd_ps_clock_iterm {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
    return NULL
  }
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return NULL
  }
  return $iterm
}

# Domain of a clock net: the nearest clock gate up the buffers, or the
# clock port of an ungated branch. Registers keep their function only
# within one domain.
proc hrd_ps_domain {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return "port [$bterm getName]"
    }
    set driver [hrd_leaf_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return "gate [$inst getName]"
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc hrd_ps_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Leaf nets: {net_name {domain register_iterms}}, for every clock net that a
# buffer or clock gate drives and that reaches register clock pins
proc hrd_ps_leaf_nets {} {
  set leaves [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [hrd_leaf_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $master] && ![string match ICG* $master]} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [hrd_ps_clock_iterm [$iterm getInst]] eq $iterm} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks]} {
      dict set leaves [$net getName] [list [hrd_ps_domain $net] $sinks]
    }
  }
  return $leaves
}

# Mean offset of a leaf net's registers from their clock's mean, at the
# given clock and corner; empty if none is timed there
proc hrd_ps_net_offset {sinks means clock corner} {
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  foreach iterm $sinks {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [hrd_sta_pin $name]
    if {[llength $pin] != 1} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} {
      continue
    }
    set arrivals [::clock_arrival::at_vertex $vertex $edge]
    if {[dict exists $arrivals $clock $corner]} {
      set sum [expr {$sum + [dict get $arrivals $clock $corner] - [dict get $means $clock $corner]}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

# Offset of the clock edge at any pin of the tree from the clock's mean,
# at the given clock and corner; empty if the clock does not reach it
proc hrd_ps_pin_offset {iterm means clock corner} {
  sta::worst_slack_cmd max
  set pin [hrd_sta_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {[llength $pin] != 1} {
    return ""
  }
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals $clock $corner]} {
    return ""
  }
  return [expr {[dict get $arrivals $clock $corner] - [dict get $means $clock $corner]}]
}

# Worst distance from the mean among the port registers of a list of clock
# pins, leaving out one pin
proc hrd_ps_worst {iterms means ports skip} {
  set worst 0.0
  foreach iterm $iterms {
    if {$iterm eq $skip || ![dict exists $ports [[$iterm getInst] getName]]} {
      continue
    }
    set offset [hrd_ps_offset $iterm $means]
    if {$offset ne ""} {
      set worst [expr {max($worst, abs([lindex $offset 0]))}]
    }
  }
  return $worst
}

proc hrd_ps_connect {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Arguments: guard in ps, refresh script, reach in um (how far a new leaf
# net's nearest register or driver may lie), delay cells for early
# registers (fastest first), report file. Returns {moved buffered left
# touched_nets added_cells}.
proc hrd_balance_port_registers {guard refresh reach cells report_name} {
  set block  [ord::get_db_block]
  set guard  [expr {$guard * 1e-12}]
  set reach  [ord::microns_to_dbu $reach]
  set report [open $report_name w]
  eval $refresh
  set means  [hrd_ps_means]
  set ports  [dict create]
  foreach register [hrd_port_registers] {
    dict set ports [[sta::sta_to_db_inst $register] getName] 1
  }

  # Port registers beyond the guard, worst first
  set offenders {}
  set worst_before 0.0
  set timed 0
  dict for {name one} $ports {
    set iterm [hrd_ps_clock_iterm [$block findInst $name]]
    if {$iterm eq "NULL"} {
      continue
    }
    set offset [hrd_ps_offset $iterm $means]
    if {$offset eq ""} {
      continue
    }
    incr timed
    set worst_before [expr {max($worst_before, abs([lindex $offset 0]))}]
    if {abs([lindex $offset 0]) > $guard} {
      lappend offenders [list $name {*}$offset]
    }
  }
  set offenders [lsort -real -decreasing -index 1 [lmap entry $offenders {
    lreplace $entry 1 1 [expr {abs([lindex $entry 1])}] [lindex $entry 1]
  }]]
  puts $report [format "port skew of core_clk before: %.1f ps over %d port registers, %d beyond the guard of %.1f ps" \
    [expr {1e12 * $worst_before}] $timed [llength $offenders] [expr {1e12 * $guard}]]

  set leaves [hrd_ps_leaf_nets]
  set limit 0
  dict for {name entry} $leaves {
    set limit [expr {max($limit, [llength [lindex $entry 1]])}]
  }

  set moved 0
  set buffered 0
  set left 0
  set touched {}
  set added {}
  foreach entry $offenders {
    lassign $entry name distance offset clock corner
    set inst  [$block findInst $name]
    set iterm [hrd_ps_clock_iterm $inst]
    set home  [$iterm getNet]
    set domain [hrd_ps_domain $home]
    set here  [hrd_ps_centre $inst]
    # The offset may have changed with earlier moves
    set now [hrd_ps_offset $iterm $means]
    if {abs([lindex $now 0]) <= $guard} {
      puts $report [format "%s: %.1f ps at %s %s, now within the guard" $name [expr {1e12 * $offset}] $clock $corner]
      continue
    }
    lassign $now offset clock corner

    # Leaf nets of the same domain within reach whose registers arrive
    # nearer the mean than the guard less 5 ps, and the nets up the
    # register's own clock chain (through buffers, short of the clock port's
    # net) whose buffer inputs do. In run 039's tree core_reset_q sat behind
    # a leaf buffer, a delay buffer of the leaf balance and a split buffer,
    # 44.5 ps after the mean, with no other ungated leaf within 68 um.
    set candidates {}
    if {$domain ne ""} {
      dict for {net_name leaf} $leaves {
        lassign $leaf leaf_domain sinks
        if {$net_name eq [$home getName] || $leaf_domain ne $domain || [llength $sinks] >= $limit} {
          continue
        }
        set net [$block findNet $net_name]
        set near 1e18
        foreach other [concat $sinks [list [hrd_leaf_driver $net]]] {
          lassign [hrd_ps_centre [$other getInst]] x y
          set near [expr {min($near, abs($x - [lindex $here 0]) + abs($y - [lindex $here 1]))}]
        }
        if {$near > $reach} {
          continue
        }
        set predicted [hrd_ps_net_offset $sinks $means $clock $corner]
        if {$predicted ne "" && abs($predicted) < $guard - 5e-12} {
          lappend candidates [list $net_name [expr {abs($predicted)}] $near]
        }
      }
    }
    set net $home
    for {set depth 0} {$depth < 8} {incr depth} {
      set driver [hrd_leaf_driver $net]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set input [[$driver getInst] findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL" || [llength [[$input getNet] getBTerms]]} {
        break
      }
      set net [$input getNet]
      lassign [hrd_ps_centre [$driver getInst]] x y
      set near [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
      set predicted [hrd_ps_pin_offset $input $means $clock $corner]
      if {$near <= $reach && $predicted ne "" && abs($predicted) < $guard - 5e-12} {
        lappend candidates [list [$net getName] [expr {abs($predicted)}] $near]
      }
    }
    set candidates [lrange [lsort -real -index 1 $candidates] 0 5]

    # Each candidate is timed, and the one that brings the register nearest
    # the mean is kept, if no other port register on either net leaves the
    # guard
    set best {}
    foreach candidate $candidates {
      lassign $candidate net_name predicted near
      set net [$block findNet $net_name]
      set sinks [expr {[dict exists $leaves $net_name] ? [lindex [dict get $leaves $net_name] 1] : {}}]
      set others_before [hrd_ps_worst [concat $sinks [$home getITerms]] $means $ports $iterm]
      hrd_ps_connect $iterm $net
      eval $refresh
      set after [hrd_ps_offset $iterm $means]
      set others_after [hrd_ps_worst [concat $sinks [$home getITerms]] $means $ports $iterm]
      hrd_ps_connect $iterm $home
      if {$after ne "" && abs([lindex $after 0]) <= $guard &&
          ($others_after <= $guard || $others_after <= $others_before + 0.5e-12) &&
          ($best eq "" || abs([lindex $after 0]) < abs([lindex $best 1]))} {
        set best [list $net_name [lindex $after 0] $near]
      }
    }
    set done 0
    if {$best ne ""} {
      lassign $best net_name after near
      hrd_ps_connect $iterm [$block findNet $net_name]
      eval $refresh
      set after [hrd_ps_offset $iterm $means]
      puts $report [format "%s: %.1f ps at %s %s, clock pin from %s to %s (%.1f um away), now %.1f ps; %d nets tried" \
        $name [expr {1e12 * $offset}] $clock $corner [$home getName] $net_name \
        [ord::dbu_to_microns $near] [expr {1e12 * [lindex $after 0]}] [llength $candidates]]
      set sinks [expr {[dict exists $leaves $net_name] ? [lindex [dict get $leaves $net_name] 1] : {}}]
      dict set leaves $net_name [list $domain [concat $sinks [list $iterm]]]
      if {[dict exists $leaves [$home getName]]} {
        set home_entry [dict get $leaves [$home getName]]
        dict set leaves [$home getName] [list [lindex $home_entry 0] \
          [lsearch -all -inline -not -exact [lindex $home_entry 1] $iterm]]
      }
      lappend touched [$home getName] $net_name
      incr moved
      set done 1
    } elseif {[llength $candidates]} {
      eval $refresh
    }

    # An early register with no leaf net to join takes a delay buffer of its
    # own; the cell that brings it nearest the mean is kept
    if {!$done && $offset < 0} {
      set best {}
      foreach cell $cells {
        set buffer_name "portskew_[incr ::hrd_ps_count]"
        set master [[ord::get_db] findMaster $cell]
        if {$master eq "NULL"} {
          error "port_skew: no cell $cell"
        }
        set buffer [odb::dbInst_create $block $master $buffer_name]
        $buffer setLocation [expr {[lindex $here 0] - [$master getWidth] / 2}] \
          [expr {[lindex $here 1] - [$master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        set new_net [odb::dbNet_create $block "${buffer_name}_net"]
        $new_net setSigType CLOCK
        [$buffer findITerm A] connect $home
        [$buffer findITerm Y] connect $new_net
        hrd_ps_connect $iterm $new_net
        eval $refresh
        set after [hrd_ps_offset $iterm $means]
        hrd_ps_connect $iterm $home
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $new_net
        if {$after ne "" && abs([lindex $after 0]) <= $guard &&
            ($best eq "" || abs([lindex $after 0]) < abs([lindex $best 1]))} {
          set best [list $cell [lindex $after 0]]
        }
      }
      eval $refresh
      if {$best ne ""} {
        lassign $best cell after
        set buffer_name "portskew_[incr ::hrd_ps_count]"
        set master [[ord::get_db] findMaster $cell]
        set buffer [odb::dbInst_create $block $master $buffer_name]
        $buffer setLocation [expr {[lindex $here 0] - [$master getWidth] / 2}] \
          [expr {[lindex $here 1] - [$master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        set new_net [odb::dbNet_create $block "${buffer_name}_net"]
        $new_net setSigType CLOCK
        [$buffer findITerm A] connect $home
        [$buffer findITerm Y] connect $new_net
        hrd_ps_connect $iterm $new_net
        eval $refresh
        set after [hrd_ps_offset $iterm $means]
        puts $report [format "%s: %.1f ps at %s %s, delay buffer %s (%s) on %s, now %.1f ps" \
          $name [expr {1e12 * $offset}] $clock $corner $buffer_name $cell [$home getName] \
          [expr {1e12 * [lindex $after 0]}]]
        lappend touched [$home getName] [$new_net getName]
        lappend added $buffer_name
        incr buffered
        set done 1
      }
    }
    if {!$done} {
      puts $report [format "%s: %.1f ps at %s %s, left: no leaf net of its domain within reach (%d tried)%s" \
        $name [expr {1e12 * $offset}] $clock $corner [llength $candidates] \
        [expr {$offset < 0 ? " and no delay cell within the guard" : ""}]]
      incr left
    }
  }

  # Registers and means once more, since every move shifts the means a little
  eval $refresh
  set means [hrd_ps_means]
  set worst_after 0.0
  set over 0
  dict for {name one} $ports {
    set iterm [hrd_ps_clock_iterm [$block findInst $name]]
    if {$iterm eq "NULL"} {
      continue
    }
    set offset [hrd_ps_offset $iterm $means]
    if {$offset ne ""} {
      set worst_after [expr {max($worst_after, abs([lindex $offset 0]))}]
      if {abs([lindex $offset 0]) > $guard} {
        incr over
      }
    }
  }
  puts $report [format "port skew after: %.1f ps, %d beyond the guard; %d clock pins moved, %d delay buffers, %d left" \
    [expr {1e12 * $worst_after}] $over $moved $buffered $left]
  close $report
  puts [format "port_skew: %.1f ps before, %.1f ps after; %d moved, %d buffered, %d left" \
    [expr {1e12 * $worst_before}] [expr {1e12 * $worst_after}] $moved $buffered $left]
  return [list $moved $buffered $left [lsort -unique $touched] $added]
}
