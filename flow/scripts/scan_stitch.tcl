# ============================================================================
# scan_stitch.tcl : eight scan chains stitched by placed location
# ============================================================================

# Chains 0 to 6 share the core_clk flops in seven east-west stripes, and
# chain 7 takes every ring_clk flop, so no chain crosses a clock domain.

# The flow sources this file inside a procedure, so the block is global.
global block

set block      [ord::get_db_block]
set core_count 7

proc scan_flops {clock} {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Up the west half of a stripe and back down its east half, so both ends of
# the chain sit at the south edge, which carries the scan pins.
proc order_stripe {flops} {
  set placed {}
  foreach flop $flops {
    lappend placed [list {*}[centre $flop] $flop]
  }
  set by_x [lsort -integer -index 0 $placed]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -integer -index 1 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 1 [lrange $by_x $half end]]
  return [lmap entry [concat $west $east] {lindex $entry 2}]
}

# A chain must not end on a synchronizer's first stage, whose output would
# then reach a port unsynchronized. Such a flop trades places with the
# nearest earlier flop that is no first stage.
proc avoid_first_stage_end {chain} {
  set last [expr {[llength $chain] - 1}]
  if {![string match {*stage_q\[0\]*} [[lindex $chain $last] getName]]} {
    return $chain
  }
  for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
    if {![string match {*stage_q\[0\]*} [[lindex $chain $index] getName]]} {
      set moved [lindex $chain $index]
      set chain [lreplace $chain $index $index [lindex $chain $last]]
      return [lreplace $chain $last $last $moved]
    }
  }
  utl::error FLW 821 "a scan chain holds only synchronizer first stages"
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Every scan port gets a buffer of its own, placed inside the core next to
# the pin, as the flow's port buffering gives the functional ports. Without
# it the sign-off's port buffer check failed on six scan ports and the
# scan_in[7] path to its first flop missed hold at every corner (run 006).
proc port_buffer {port} {
  global block
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  if {$master eq "NULL"} {
    utl::error FLW 823 "no BUFx2_ASAP7_75t_L for the scan port buffers"
  }
  set name [string map {[ _ ] {}} $port]_buffer
  set inst [odb::dbInst_create $block $master $name]
  set pin  [[$block findBTerm $port] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc stitch {chain scan_in scan_out} {
  global block
  set buffer   [port_buffer $scan_in]
  set previous [odb::dbNet_create $block "[$buffer getName]_out"]
  [$buffer findITerm A] connect [port_net $scan_in]
  [$buffer findITerm Y] connect $previous
  foreach flop $chain {
    set serial_in [$flop findITerm SI]
    if {[$serial_in getNet] ne "NULL"} {
      $serial_in disconnect
    }
    $serial_in connect $previous

    set serial_out [$flop findITerm QN]
    set previous [$serial_out getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      $serial_out connect $previous
    }
  }

  # The port keeps its buffer from port buffering, if it has one, and the
  # tie cell that held it low is removed.
  set port_net [port_net $scan_out]
  set driver [output_driver $port_net]
  set tie NULL
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer_in [[$driver getInst] findITerm A]
    set tie [output_driver [$buffer_in getNet]]
    $buffer_in disconnect
    $buffer_in connect $previous
  } else {
    set tie    $driver
    set buffer [port_buffer $scan_out]
    set output [odb::dbNet_create $block "[$buffer getName]_out"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $output
    [$block findBTerm $scan_out] disconnect
    [$block findBTerm $scan_out] connect $output
  }
  if {$tie ne "NULL" && [string match TIE* [[[$tie getInst] getMaster] getName]]} {
    set tie_net [$tie getNet]
    if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbInst_destroy [$tie getInst]
      odb::dbNet_destroy $tie_net
    }
  }
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set core_flops [scan_flops core_clk]
set ring_flops [scan_flops ring_clk]
set all_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr all_flops
  }
}
if {$all_flops != [llength $core_flops] + [llength $ring_flops]} {
  utl::error FLW 822 "$all_flops scan flops, but [llength $core_flops] on core_clk and [llength $ring_flops] on ring_clk"
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set by_x [lsort -integer -index 0 [lmap flop $core_flops {list [lindex [centre $flop] 0] $flop}]]
set per_chain [expr {int(ceil([llength $by_x] / double($core_count)))}]
for {set chain_index 0} {$chain_index < $core_count} {incr chain_index} {
  set stripe [lrange $by_x [expr {$chain_index * $per_chain}] [expr {($chain_index + 1) * $per_chain - 1}]]
  set chain [avoid_first_stage_end [order_stripe [lmap entry $stripe {lindex $entry 1}]]]
  stitch $chain "scan_in\[$chain_index\]" "scan_out\[$chain_index\]"
  puts $report "chain $chain_index core_clk [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
}

set chain [avoid_first_stage_end [order_stripe $ring_flops]]
stitch $chain "scan_in\[7\]" "scan_out\[7\]"
puts $report "chain 7 ring_clk [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
close $report

puts "scan_stitch: [llength $core_flops] core_clk flops in $core_count chains, [llength $ring_flops] ring_clk flops in one"

# Port buffers and other cells added since the power grid get their supply pins.
global_connect
