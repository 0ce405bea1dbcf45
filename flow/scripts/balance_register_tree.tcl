# ============================================================================
# balance_register_tree.tcl : register tree level with the gated branches
# ============================================================================

# The tree builder balances the tree of ungated registers against the macro
# tree of clock gates with its own latency estimate, and in run 005 it put
# five delay buffers ahead of the register tree of core_clk. Ungated
# registers then arrived 128 ps after the gated ones that they feed, which
# was the whole of the worst setup miss. For each clock this script measures
# the mean arrival of both kinds of register and removes as many of those
# delay buffers as the difference covers, the last ones first.

# ----------------------------------------------------------------------------
# Netlist walks
# ----------------------------------------------------------------------------

proc hrd_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc hrd_is_register {master} {
  return [expr {[string match DFF* $master] || [string match SDF* $master]}]
}

# Registers behind a net, each with a flag that is 1 behind a clock gate
proc hrd_clock_registers {net gated} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[hrd_is_register $master]} {
      lappend registers [list [$inst getName] $gated]
    } elseif {[string match ICG* $master]} {
      set output [[$inst findITerm GCLK] getNet]
      if {$output ne "NULL"} {
        lappend registers {*}[hrd_clock_registers $output 1]
      }
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend registers {*}[hrd_clock_registers $output $gated]
      }
    }
  }
  return $registers
}

proc hrd_clock_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

proc hrd_balance_register_tree {clock} {
  set block [ord::get_db_block]
  set root  [$block findInst clkbuf_regs_0_$clock]
  if {$root eq "NULL"} {
    set root [$block findInst clkbuf_regs_1_$clock]
  }
  if {$root eq "NULL"} {
    puts "balance_register_tree: $clock has no separate register tree"
    return
  }

  # Delay buffers between the clock port and the register tree's root
  set chain {}
  set input [[$root findITerm A] getNet]
  while {1} {
    set driver [hrd_driver $input]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![string match delaybuf_*_$clock [$inst getName]] || [llength [$input getITerms]] != 2} {
      break
    }
    set chain [linsert $chain 0 $inst]
    set input [[$inst findITerm A] getNet]
  }
  if {[llength $chain] == 0} {
    puts "balance_register_tree: no delay buffers ahead of [$root getName]"
    return
  }

  # Mean arrival of ungated and gated registers
  set port      [$block findBTerm $clock]
  set registers [hrd_clock_registers [$port getNet] 0]
  set sums      {0.0 0.0}
  set counts    {0 0}
  foreach entry $registers {
    lassign $entry name gated
    lset sums   $gated [expr {[lindex $sums $gated] + [hrd_clock_arrival $name/CLK]}]
    lset counts $gated [expr {[lindex $counts $gated] + 1}]
  }
  if {[lindex $counts 0] == 0 || [lindex $counts 1] == 0} {
    puts "balance_register_tree: $clock has no ungated or no gated registers"
    return
  }
  set ungated_mean [expr {[lindex $sums 0] / [lindex $counts 0]}]
  set gated_mean   [expr {[lindex $sums 1] / [lindex $counts 1]}]

  # Delay of one buffer of the chain
  set first_in  [hrd_clock_arrival [[lindex $chain 0] getName]/A]
  set last_out  [hrd_clock_arrival [[lindex $chain end] getName]/Y]
  set step      [expr {($last_out - $first_in) / [llength $chain]}]
  set surplus   [expr {$ungated_mean - $gated_mean}]
  set count     [expr {min([llength $chain], max(0, int(round($surplus / $step))))}]

  puts [format "balance_register_tree: %s ungated %.1f ps (%d), gated %.1f ps (%d), %d delay buffers of %.1f ps, %d removed" \
          $clock $ungated_mean [lindex $counts 0] $gated_mean [lindex $counts 1] \
          [llength $chain] $step $count]
  if {$count == 0} {
    return
  }

  # The root takes the net ahead of the first removed buffer
  set keep      [expr {[llength $chain] - $count}]
  set first     [lindex $chain $keep]
  set new_input [[$first findITerm A] getNet]
  set root_pin  [$root findITerm A]
  $root_pin disconnect
  foreach inst [lrange $chain $keep end] {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }
  $root_pin connect $new_input
}
