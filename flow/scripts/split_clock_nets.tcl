# ============================================================================
# split_clock_nets.tcl : clock nets with slow edges split into local groups
# ============================================================================

# The tree builder places a branch buffer where its sinks' centre lies, and
# legalization moves one that lands on an SRAM to the macro's edge. In run
# 013 the branch buffer clkbuf_2_1_0_core_clk_regs sat 24 um east of the
# box of its eleven loads, which spread over 48 x 78 um, and the farthest
# leaf buffer took a 156 ps edge at SS and launched the worst setup path
# 167 ps after its input. Such a net is split here: its loads are cut into
# groups of a bounded span, along the longer side at the median, and each
# group of two loads or more gets a buffer at its median, except the group
# nearest the driver when the driver lies within reach of it; a group
# further than span from the driver, a lone load too, gets it halfway. A branch
# buffer further than reach outside its loads' box first moves to their
# median.

proc hrd_split_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc hrd_split_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [get_pins [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]]
}

proc hrd_split_slew {iterm} {
  set pin [hrd_split_pin $iterm]
  if {[llength $pin] == 0} {
    return 0.0
  }
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew > 1e6} {
    return 0.0
  }
  return $slew
}

# Loads as {iterm x y}, cut until each group spans at most span (dbu)
proc hrd_split_groups {loads span} {
  set xs {}
  set ys {}
  foreach load $loads {
    lappend xs [lindex $load 1]
    lappend ys [lindex $load 2]
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] < 2 || $width + $height <= $span} {
    return [list $loads]
  }
  set index  [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  set half   [expr {[llength $sorted] / 2}]
  return [concat [hrd_split_groups [lrange $sorted 0 [expr {$half - 1}]] $span] \
                 [hrd_split_groups [lrange $sorted $half end] $span]]
}

proc hrd_split_median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Arguments: buffer cell, slew limit in ps at the slow corner, group span
# and reach of the driver in um, and a script that refreshes the parasitics.
proc hrd_split_clock_nets {cell limit span reach refresh} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set span_dbu  [expr {round($span * $dbu)}]
  set reach_dbu [expr {round($reach * $dbu)}]

  # Clock nets driven by a buffer or a clock gate with two loads or more,
  # one of them slower than the limit
  set slow {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [hrd_split_driver $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|ICG)} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set loads {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $iterm $x $y]
      set worst [expr {max($worst, [hrd_split_slew $iterm])}]
    }
    if {[llength $loads] >= 2 && $worst > $limit} {
      lappend slow [list $net $driver $loads $worst]
    }
  }

  set inserted 0
  set moved    0
  foreach entry $slow {
    lassign $entry net driver loads worst

    # A buffer that lies further than reach outside its loads' box moves to
    # their median, and the legalizer finds it a site there.
    set inst [$driver getInst]
    set xs {}
    set ys {}
    foreach load $loads {
      lappend xs [lindex $load 1]
      lappend ys [lindex $load 2]
    }
    lassign [$inst getLocation] driver_x driver_y
    set out_x [expr {max(0, [tcl::mathfunc::min {*}$xs] - $driver_x, $driver_x - [tcl::mathfunc::max {*}$xs])}]
    set out_y [expr {max(0, [tcl::mathfunc::min {*}$ys] - $driver_y, $driver_y - [tcl::mathfunc::max {*}$ys])}]
    if {[string match BUF* [[$inst getMaster] getName]] && $out_x + $out_y > $reach_dbu} {
      $inst setLocation [hrd_split_median $xs] [hrd_split_median $ys]
      $inst setPlacementStatus PLACED
      incr moved
      puts [format "split_clock_nets: %s moves %.1f um to its loads' median" \
        [$inst getName] [expr {($out_x + $out_y) / double($dbu)}]]
    }
    set groups [hrd_split_groups $loads $span_dbu]
    if {[llength $groups] < 2} {
      puts [format "split_clock_nets: %s %.1f ps, %d loads in one group, left alone" \
        [$net getName] $worst [llength $loads]]
      continue
    }
    # The group with the load nearest the driver stays on it if that load
    # lies within reach; every other group of two loads or more gets a
    # buffer at its median.
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set nearest  -1
    set distance 0
    set index    0
    foreach group $groups {
      foreach load $group {
        lassign $load iterm x y
        set d [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$nearest < 0 || $d < $distance} {
          set nearest  $index
          set distance $d
        }
      }
      incr index
    }
    set buffered 0
    set index    -1
    foreach group $groups {
      incr index
      if {$index == $nearest && $distance <= $reach_dbu} {
        continue
      }
      set xs {}
      set ys {}
      set pins {}
      foreach load $group {
        lassign $load iterm x y
        lappend xs $x
        lappend ys $y
        lappend pins [hrd_split_pin $iterm]
      }
      set x [hrd_split_median $xs]
      set y [hrd_split_median $ys]
      set far [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {[llength $group] < 2 && $far <= $span_dbu} {
        continue
      }
      # A group further than span from the driver takes its buffer three
      # quarters of the way to it: the long wire then ends on the buffer's
      # input, and the registers see the short one. In run 015, with the
      # buffer halfway only for groups beyond 50 um, ring_reset_q sat 80 um
      # from its leaf buffer and took a 95.8 ps edge at TT once routed.
      if {$far > $span_dbu} {
        set x [expr {$driver_x + 3 * ($x - $driver_x) / 4}]
        set y [expr {$driver_y + 3 * ($y - $driver_y) / 4}]
      }
      incr inserted
      incr buffered
      insert_buffer -buffer_cell $cell -load_pins $pins \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clksplit_$inserted -net_name clksplit_net_$inserted
      set new_net [[lindex $group 0 0] getNet]
      $new_net setSigType CLOCK
      [[hrd_split_driver $new_net] getInst] setPlacementStatus PLACED
    }
    puts [format "split_clock_nets: %s %.1f ps, %d loads in %d groups, %d buffers" \
      [$net getName] $worst [llength $loads] [llength $groups] $buffered]
  }
  puts "split_clock_nets: [llength $slow] slow nets, $moved drivers moved, $inserted buffers"
  if {$inserted + $moved > 0} {
    uplevel #0 $refresh
  }
}
