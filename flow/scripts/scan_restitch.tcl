# ============================================================================
# scan_restitch.tcl : scan chains ordered again by clock branch
# ============================================================================

# Placement stitches the chains before the clock tree exists, so neighbours
# often hang on different gated branches, and hold repair pads each such
# hop. Once the tree is built, each chain keeps its flops and scan ports and
# is stitched again branch by branch.

# ----------------------------------------------------------------------------
# Netlist walks
# ----------------------------------------------------------------------------

proc hrd_restitch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Output of a cell that passes the scan data on: a buffer, an inverter or
# a lockup latch.
proc hrd_restitch_through {iterm} {
  set inst   [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin    [[$iterm getMTerm] getName]
  if {$pin eq "A" && [regexp {^(BUF|INV|HB)} $master]} {
    return [$inst findITerm Y]
  }
  if {$pin eq "D" && [regexp {^D[HL]L} $master]} {
    return [$inst findITerm Q]
  }
  return NULL
}

# From a net to the next scan input or scan output port. Placement repair
# can split a flop's output over several repeaters that also serve
# functional loads, so every repeater is followed and exactly one scan load
# must be found. Returns {SCAN si_iterm repeaters} or {PORT name repeaters},
# with the repeaters on the path to that load.
proc hrd_restitch_next {start} {
  set queue   [list $start]
  set parent  [dict create [$start getId] {}]
  set found   {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set path  [dict get $parent [$net getId]]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list PORT [$bterm getName] $path]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
        lappend found [list SCAN $iterm $path]
        continue
      }
      set output [hrd_restitch_through $iterm]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set next [$output getNet]
      if {![dict exists $parent [$next getId]]} {
        dict set parent [$next getId] [concat $path [list $inst]]
        lappend queue $next
      }
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 861 "[llength $found] scan loads behind net [$start getName]"
  }
  return [lindex $found 0]
}

proc hrd_restitch_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc hrd_restitch_span {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# Chain from its scan_in port: head net, flops in order, tail iterm (the
# input of the scan_out port buffer), and each flop's tap, the net that fed
# the next scan load.
proc hrd_restitch_trace {block index} {
  set port "scan_in\[$index\]"
  set net  [[$block findBTerm $port] getNet]
  lassign [hrd_restitch_next $net] kind si_iterm path
  if {$kind ne "SCAN"} {
    utl::error FLW 862 "$port reaches no scan flop"
  }
  set head      [$si_iterm getNet]
  set flops     {}
  set taps      [dict create]
  while {$kind eq "SCAN"} {
    set flop [$si_iterm getInst]
    if {[dict exists $taps $flop]} {
      utl::error FLW 863 "chain $index reaches [$flop getName] twice"
    }
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 864 "chain $index stops at [$flop getName]"
    }
    lassign [hrd_restitch_next $net] kind si_iterm path
    if {$kind eq "SCAN"} {
      dict set taps $flop [$si_iterm getNet]
    }
  }
  if {$si_iterm ne "scan_out\[$index\]" || [llength $path] == 0} {
    utl::error FLW 865 "chain $index ends at $si_iterm, not through a buffer to scan_out\[$index\]"
  }
  set tail [[lindex $path end] findITerm A]
  dict set taps [lindex $flops end] [$tail getNet]
  return [list $head $flops $tail $taps]
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# Database names carry some bus brackets escaped and some not.
proc hrd_restitch_first_stage {flop} {
  return [string match {*stage_q\[0\]*} [string map {\\ {}} [$flop getName]]]
}

# Second stage of a synchronizer: the flop whose D the first stage's QN
# reaches through buffers and inverters. Synthesis names it after the
# synchronizer's output (data_out), not stage_q[1].
proc hrd_restitch_second_stage {first} {
  set queue [list [[$first findITerm QN] getNet]]
  set found {}
  for {set depth 0} {$depth < 8 && [llength $queue]} {incr depth} {
    set next {}
    foreach net $queue {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "D" && [regexp {^(SDF|DFF)} $master]} {
          lappend found $inst
        } elseif {[[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|INV)} $master]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set queue $next
  }
  return [expr {[llength $found] == 1 ? [lindex $found 0] : "NULL"}]
}

# Units that stay together: a synchronizer's first stage with its own
# second stage when both are on the chain, else a single flop.
proc hrd_restitch_units {flops} {
  set second [dict create]
  foreach flop $flops {
    if {[hrd_restitch_first_stage $flop]} {
      set stage [hrd_restitch_second_stage $flop]
      if {$stage ne "NULL" && $stage in $flops} {
        dict set second $flop $stage
        dict set second $stage ""
      }
    }
  }
  set units {}
  foreach flop $flops {
    if {![dict exists $second $flop]} {
      lappend units [list $flop]
    } elseif {[dict get $second $flop] ne ""} {
      lappend units [list $flop [dict get $second $flop]]
    }
  }
  return $units
}

# Nearest unit next, from a starting point
proc hrd_restitch_walk {units point} {
  set entries [lmap unit $units {hrd_restitch_centre [lindex $unit 0]}]
  set exits   [lmap unit $units {hrd_restitch_centre [lindex $unit end]}]
  set order   {}
  while {[llength $units]} {
    set best     0
    set distance -1
    set index    0
    foreach entry $entries {
      set span [hrd_restitch_span $point $entry]
      if {$distance < 0 || $span < $distance} {
        set best     $index
        set distance $span
      }
      incr index
    }
    lappend order [lindex $units $best]
    set point   [lindex $exits $best]
    set units   [lreplace $units $best $best]
    set entries [lreplace $entries $best $best]
    set exits   [lreplace $exits $best $best]
  }
  return $order
}

proc hrd_restitch_group {flop} {
  return [[$flop findITerm CLK] getNet]
}

# Clock net that feeds the driver of a clock net, or NULL at the port
proc hrd_restitch_clock_parent {net} {
  set driver [hrd_restitch_driver $net]
  if {$driver eq "NULL"} {
    return NULL
  }
  foreach name {A CLK} {
    set input [[$driver getInst] findITerm $name]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      return [$input getNet]
    }
  }
  return NULL
}

proc hrd_restitch_branch {net levels} {
  for {set level 0} {$level < $levels} {incr level} {
    set parent [hrd_restitch_clock_parent $net]
    if {$parent eq "NULL"} {
      break
    }
    set net $parent
  }
  return $net
}

proc hrd_restitch_mean {groups values sizes} {
  set sum   0.0
  set count 0
  foreach group $groups {
    set size  [dict get $sizes $group]
    set sum   [expr {$sum + $size * [dict get $values $group]}]
    incr count $size
  }
  return [expr {$sum / $count}]
}

# Groups under one branch, latest arrival first, with each branch below it
# kept together. A hop from a later branch to an earlier one is hold-safe,
# and two branches that part low in the tree share most of their clock
# path, which the timer credits.
proc hrd_restitch_branch_order {groups level sizes arrivals} {
  set parts [dict create]
  foreach group $groups {
    dict lappend parts [hrd_restitch_branch $group $level] $group
  }
  set ranked {}
  dict for {branch members} $parts {
    lappend ranked [list $members [hrd_restitch_mean $members $arrivals $sizes]]
  }
  set order {}
  foreach entry [lsort -real -decreasing -index 1 $ranked] {
    if {$level <= 0} {
      lappend order {*}[lindex $entry 0]
    } else {
      lappend order {*}[hrd_restitch_branch_order [lindex $entry 0] [expr {$level - 1}] $sizes $arrivals]
    }
  }
  return $order
}

# Branches some levels above the leaves go up the west half of the stripe
# by centroid and back down its east half, so both chain ends stay at the
# south edge with the scan ports. The groups of the present first and last
# flops open and close the chain.
proc hrd_restitch_group_order {groups sizes centroids arrivals levels first last} {
  set branches [dict create]
  foreach group $groups {
    if {$group ne $first && $group ne $last} {
      dict lappend branches [hrd_restitch_branch $group $levels] $group
    }
  }
  set xs     [dict map {group centre} $centroids {lindex $centre 0}]
  set ys     [dict map {group centre} $centroids {lindex $centre 1}]
  set placed {}
  set total  0
  dict for {branch members} $branches {
    set x [hrd_restitch_mean $members $xs $sizes]
    set y [hrd_restitch_mean $members $ys $sizes]
    set size 0
    foreach group $members {
      incr size [dict get $sizes $group]
    }
    lappend placed [list $members $x $y $size]
    incr total $size
  }
  set west  {}
  set east  {}
  set count 0
  foreach entry [lsort -real -index 1 $placed] {
    if {$count < $total / 2} {
      lappend west $entry
    } else {
      lappend east $entry
    }
    incr count [lindex $entry 3]
  }

  set order [list $first]
  foreach entry [concat [lsort -real -index 2 $west] [lsort -real -decreasing -index 2 $east]] {
    lappend order {*}[hrd_restitch_branch_order [lindex $entry 0] [expr {$levels - 1}] $sizes $arrivals]
  }
  if {$last ne $first} {
    lappend order $last
  }
  return $order
}

# New flop order of one chain, from the clock arrival of each flop
proc hrd_restitch_order {flops head_point flop_arrivals levels} {
  set units     [hrd_restitch_units $flops]
  set members   [dict create]
  set centroids [dict create]
  set arrivals  [dict create]
  set sizes     [dict create]
  foreach unit $units {
    set flop  [lindex $unit 0]
    set group [hrd_restitch_group $flop]
    dict lappend members $group $unit
    lassign [hrd_restitch_centre $flop] x y
    lassign [expr {[dict exists $centroids $group] ? [dict get $centroids $group] : {0 0}}] sum_x sum_y
    dict set centroids $group [list [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
    set arrival [expr {[dict exists $flop_arrivals [$flop getName]] ? [dict get $flop_arrivals [$flop getName]] : 0.0}]
    dict set arrivals $group [expr {([dict exists $arrivals $group] ? [dict get $arrivals $group] : 0.0) + $arrival}]
    dict incr sizes $group
  }
  foreach group [dict keys $sizes] {
    set size [dict get $sizes $group]
    lassign [dict get $centroids $group] sum_x sum_y
    dict set centroids $group [list [expr {double($sum_x) / $size}] [expr {double($sum_y) / $size}]]
    dict set arrivals  $group [expr {[dict get $arrivals $group] / $size}]
  }

  set first_unit [lindex $units 0]
  set last_unit  [lindex $units end]
  set first [hrd_restitch_group [lindex $first_unit 0]]
  set last  [hrd_restitch_group [lindex $last_unit 0]]
  set order [hrd_restitch_group_order [dict keys $members] $sizes $centroids $arrivals $levels $first $last]

  # The present first flop keeps its place, and so does the last flop when
  # its group is not the first one.
  set walked {}
  set point  $head_point
  foreach group $order {
    set units [dict get $members $group]
    if {$group eq $first} {
      set rest [lsearch -all -inline -not -exact $units $first_unit]
      set walk [concat [list $first_unit] [hrd_restitch_walk $rest [hrd_restitch_centre [lindex $first_unit end]]]]
    } elseif {$group eq $last} {
      set rest [lsearch -all -inline -not -exact $units $last_unit]
      set walk [lreverse [concat [list $last_unit] [hrd_restitch_walk $rest [hrd_restitch_centre [lindex $last_unit 0]]]]]
    } else {
      set walk [hrd_restitch_walk $units $point]
    }
    lappend walked {*}$walk
    set point [hrd_restitch_centre [lindex $walked end end]]
  }

  # A synchronizer's first stage whose second stage sits on another chain
  # must not end the chain.
  if {[hrd_restitch_first_stage [lindex $walked end end]]} {
    set walked [linsert [lrange $walked 0 end-1] end-1 [lindex $walked end]]
  }
  return [concat {*}$walked]
}

# ----------------------------------------------------------------------------
# Links
# ----------------------------------------------------------------------------

proc hrd_restitch_link {iterm net} {
  if {[$iterm getNet] eq $net} {
    return
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Hold check at one scene of every scan input, by flop name: slack and
# clock arrival at the flop
proc hrd_restitch_hold_checks {scene} {
  set pins   [get_pins -hierarchical */SI]
  set checks [dict create]
  foreach path_end [find_timing_paths -path_delay min -to $pins -scenes $scene \
                      -group_path_count [llength $pins] -endpoint_path_count 1] {
    set iterm [sta::sta_to_db_pin [$path_end pin]]
    dict set checks [[$iterm getInst] getName] \
      [list [sta::time_sta_ui [$path_end slack]] [sta::time_sta_ui [$path_end target_clk_delay]]]
  }
  return $checks
}

proc hrd_restitch_slack {checks flop} {
  set name [$flop getName]
  return [expr {[dict exists $checks $name] ? [lindex [dict get $checks $name] 0] : 1e9}]
}

proc hrd_restitch_median {values} {
  if {[llength $values] == 0} {
    return 0.0
  }
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Lockup latch on the launch branch. It is transparent while CLK is low, so
# the next flop sees the data half a period after the launch edge.
proc hrd_restitch_lockup {block master name launch tap capture} {
  set latch  [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_q]
  [$latch findITerm D]   connect $tap
  [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
  [$latch findITerm Q]   connect $output
  hrd_restitch_link [$capture findITerm SI] $output
  set box [$launch getBBox]
  $latch setOrient [$launch getOrient]
  $latch setLocation [$box xMax] [$box yMin]
  $latch setPlacementStatus PLACED
}

# Flops, clock groups, hops between groups and hop length of a chain
proc hrd_restitch_figures {flops} {
  set groups  [dict create]
  set between 0
  set length  0
  set previous NULL
  foreach flop $flops {
    dict set groups [hrd_restitch_group $flop] 1
    if {$previous ne "NULL"} {
      if {[hrd_restitch_group $previous] ne [hrd_restitch_group $flop]} {
        incr between
      }
      incr length [hrd_restitch_span [hrd_restitch_centre $previous] [hrd_restitch_centre $flop]]
    }
    set previous $flop
  }
  return [list [llength $flops] [dict size $groups] $between $length]
}

# ----------------------------------------------------------------------------
# Restitch
# ----------------------------------------------------------------------------

# Arguments: lockup latch cell, levels of the clock tree above the leaves
# that keep their groups together, hold repair margin in ps, a script that
# refreshes the parasitics, and the report file.
proc hrd_restitch_scan_chains {latch_cell levels margin refresh report_file} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $latch_cell]
  if {$master eq "NULL"} {
    utl::error FLW 866 "no $latch_cell for the lockup latches"
  }

  # Chains as stitched
  set chains     {}
  set taps       [dict create]
  set before     {}
  set names      {}
  for {set index 0} {$index < 8} {incr index} {
    lassign [hrd_restitch_trace $block $index] head flops tail chain_taps
    lappend chains [list $head $flops $tail]
    set taps [dict merge $taps $chain_taps]
    lappend before [hrd_restitch_figures $flops]
    lappend names  [lmap flop $flops {$flop getName}]
  }

  # New order. Each flop feeds the next scan input from its own tap, so its
  # QN keeps the load that placement repair left it, and every repeater of
  # the old links keeps one scan load. Hung on QN directly, the new links
  # left 380 setup endpoints missing at SS instead of 303 in a trial on the
  # release 1.3 clock tree database.
  set arrivals [dict map {name check} [hrd_restitch_hold_checks fast] {lindex $check 1}]
  set orders   {}
  foreach chain $chains {
    lassign $chain head flops tail
    set driver [hrd_restitch_driver $head]
    set start  [hrd_restitch_centre [expr {$driver ne "NULL" ? [$driver getInst] : [lindex $flops 0]}]]
    set order  [hrd_restitch_order $flops $start $arrivals $levels]
    if {[lsort [lmap flop $order {$flop getName}]] ne [lsort [lmap flop $flops {$flop getName}]]} {
      utl::error FLW 867 "a chain lost or gained flops in its new order"
    }
    set previous $head
    foreach flop $order {
      hrd_restitch_link [$flop findITerm SI] $previous
      set previous [dict get $taps $flop]
    }
    hrd_restitch_link $tail $previous
    lappend orders $order
  }

  # Hold at FF of the new hops. A hop on one branch shows what a bare hop
  # leaves above the hold check, and one between branches loses from that
  # the later arrival of its capture branch. The timer's slack holds both,
  # with the common part of the two branches credited.
  uplevel #0 $refresh
  set checks [hrd_restitch_hold_checks fast]
  set same   {}
  set across {}
  foreach order $orders {
    foreach launch [lrange $order 0 end-1] capture [lrange $order 1 end] {
      set slack [hrd_restitch_slack $checks $capture]
      if {[hrd_restitch_group $launch] eq [hrd_restitch_group $capture]} {
        lappend same $slack
      } else {
        lappend across $slack
      }
    }
  }

  # A hop between branches that hold repair would pad takes a lockup latch,
  # unless it leaves a synchronizer's first stage, which must feed exactly
  # one flip-flop.
  set latch_counts {}
  set split        {}
  set count        0
  foreach order $orders {
    set chain_latches 0
    foreach launch [lrange $order 0 end-1] capture [lrange $order 1 end] {
      if {[hrd_restitch_group $launch] eq [hrd_restitch_group $capture]} {
        continue
      }
      if {[hrd_restitch_first_stage $launch]} {
        lappend split [format "%s to %s, %.1f ps" [string map {\\ {}} [$launch getName]] \
                         [string map {\\ {}} [$capture getName]] [hrd_restitch_slack $checks $capture]]
        continue
      }
      if {[hrd_restitch_slack $checks $capture] >= $margin} {
        continue
      }
      hrd_restitch_lockup $block $master "scan_lockup_$count" $launch [dict get $taps $launch] $capture
      incr count
      incr chain_latches
    }
    lappend latch_counts $chain_latches
  }
  global_connect

  # Report
  set handle [open $report_file w]
  puts $handle [format "%-5s %6s %6s %6s %6s %7s %10s %10s  %s" \
    chain flops groups hops was latches length_um was_um "first and last flop"]
  set totals [dict create]
  foreach order $orders was $before old_names $names chain_latches $latch_counts index {0 1 2 3 4 5 6 7} {
    lassign [hrd_restitch_figures $order] length groups between span
    lassign $was length_was - between_was span_was
    if {$length != $length_was} {
      utl::error FLW 868 "chain $index holds $length flops, $length_was before"
    }
    set ends [list [[lindex $order 0] getName] [[lindex $order end] getName]]
    set kept [expr {$ends eq [list [lindex $old_names 0] [lindex $old_names end]] ? "kept" : "moved"}]
    set ends [lmap name $ends {string map {\\ {}} $name}]
    puts $handle [format "%-5d %6d %6d %6d %6d %7d %10.1f %10.1f  %s %s (%s)" \
      $index $length $groups $between $between_was $chain_latches \
      [expr {double($span) / $dbu}] [expr {double($span_was) / $dbu}] {*}$ends $kept]
    foreach {key value} [list flops $length hops $between was $between_was latches $chain_latches \
                           span $span span_was $span_was] {
      dict incr totals $key $value
    }
  }
  puts $handle ""
  puts $handle [format "hold at FF, hops on one branch:       %5d, slack %.1f ps worst, %.1f ps median" \
    [llength $same] [lindex [lsort -real $same] 0] [hrd_restitch_median $same]]
  set below 0
  foreach slack $across {
    if {$slack < $margin} {
      incr below
    }
  }
  puts $handle [format "hold at FF, hops between branches:    %5d, slack %.1f ps worst, %.1f ps median, %d below %s ps" \
    [llength $across] [lindex [lsort -real $across] 0] [hrd_restitch_median $across] $below $margin]
  foreach entry $split {
    puts $handle "synchronizer stages on two branches, no latch: $entry"
  }
  close $handle

  puts [format "scan_restitch: %d flops, hops between branches %d (%d before), %d lockup latches, hop length %.0f um (%.0f um before)" \
    [dict get $totals flops] [dict get $totals hops] [dict get $totals was] [dict get $totals latches] \
    [expr {double([dict get $totals span]) / $dbu}] [expr {double([dict get $totals span_was]) / $dbu}]]
}
