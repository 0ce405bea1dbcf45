# ============================================================================
# pre_cts.tcl : clock gates cloned and SRAM clocks taken off
# ============================================================================

# The flow sources this file inside a procedure, so the names that the
# procedures below share are global.
global block dbu clone_span clone_least

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# SRAM clock gates
# ----------------------------------------------------------------------------

# Each SRAM has a clock gate of its own that drives only its clock pin,
# 25 fF, so the gate is sized up to keep that pin's slew low. The gate is
# moved into the pin channel beside the pin, which sits at the macro's
# upper corner, so the gated clock wire stays a few microns long.
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set ::sram_gates {}
foreach macro $macros {
  set clock_pin [$macro findITerm clk]
  set gate      [[output_driver [$clock_pin getNet]] getInst]
  if {![regexp {^ICGx[0-9p]+(DC)?_ASAP7_75t_(\w+)$} [[$gate getMaster] getName] -> dc vt]} {
    utl::error FLW 841 "the clock of [$macro getName] comes from [$gate getName], not a clock gate"
  }
  $gate swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_$vt]

  # West-facing pins (MY) lie on the macro's east edge.
  lassign [pin_centre $clock_pin] pin_x pin_y
  set gate_width  [[$gate getMaster] getWidth]
  set gate_height [[$gate getMaster] getHeight]
  set step        [expr {round(1.0 * $dbu)}]
  if {[$macro getOrient] eq "MY"} {
    set x [expr {$pin_x + $step}]
  } else {
    set x [expr {$pin_x - $step - $gate_width}]
  }
  set y [expr {min(max($pin_y - $gate_height, [$core yMin]), [$core yMax] - 2 * $gate_height - $step)}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  lappend ::sram_gates $gate
}

# ----------------------------------------------------------------------------
# SRAM clocks off the tree
# ----------------------------------------------------------------------------

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the registers, and it pads a gate that has no registers
# behind it with a chain of delay buffers. Both the SRAM clock pins and
# their gates' clock inputs are therefore disconnected here. post_cts.tcl
# connects them again, each gate to the nearest leaf of the tree that
# feeds the other clock gates.
set ::sram_clock_nets {}
set ::sram_gate_roots {}
foreach macro $macros gate $::sram_gates {
  set clock_pin [$macro findITerm clk]
  lappend ::sram_clock_nets [list $clock_pin [$clock_pin getNet]]
  $clock_pin disconnect

  set gate_clock [$gate findITerm CLK]
  lappend ::sram_gate_roots [list $gate_clock [[$gate_clock getNet] getName]]
  $gate_clock disconnect
}

# ----------------------------------------------------------------------------
# Clock gate clones
# ----------------------------------------------------------------------------

# Flat synthesis gives one gate to each enable, and some gates drive several
# hundred registers spread over half the core. Their registers are split by
# repeated halving along the longer side until each group spans at most
# clone_span, and every group beyond the first gets its own copy of the gate
# at its centre, sharing the original enable and test enable.
set clone_span  [expr {round(30.0 * $dbu)}]
set clone_least 16

proc sink_groups {sinks} {
  global clone_span clone_least
  set xs [lsort -integer [lmap entry $sinks {lindex $entry 0}]]
  set ys [lsort -integer [lmap entry $sinks {lindex $entry 1}]]
  set width  [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {max($width, $height) <= $clone_span || [llength $sinks] < 2 * $clone_least} {
    return [list $sinks]
  }
  set axis   [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $sinks]
  set half   [expr {[llength $sorted] / 2}]
  return [concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]]] \
                 [sink_groups [lrange $sorted $half end]]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set cloned 0
set clones 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm getInst] ne $gate} {
      lappend sinks [list {*}[pin_centre $iterm] $iterm]
    }
  }
  if {[llength $sinks] < 2 * $clone_least} {
    continue
  }
  set groups [sink_groups $sinks]
  if {[llength $groups] < 2} {
    continue
  }

  set master      [$gate getMaster]
  set clock_net   [[$gate findITerm CLK] getNet]
  set enable_net  [[$gate findITerm ENA] getNet]
  set test_net    [[$gate findITerm SE] getNet]
  set gate_name   [$gate getName]
  set index 0
  foreach group $groups {
    set x [expr {round([::tcl::mathop::+ {*}[lmap entry $group {lindex $entry 0}]] / double([llength $group]))}]
    set y [expr {round([::tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / double([llength $group]))}]
    if {$index == 0} {
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
      incr index
      continue
    }

    set clone [odb::dbInst_create $block $master ${gate_name}_clone_$index]
    set clone_net [odb::dbNet_create $block ${gate_name}_clone_${index}_gclk]
    [$clone findITerm CLK]  connect $clock_net
    [$clone findITerm ENA]  connect $enable_net
    [$clone findITerm SE]   connect $test_net
    [$clone findITerm GCLK] connect $clone_net
    foreach entry $group {
      set iterm [lindex $entry 2]
      $iterm disconnect
      $iterm connect $clone_net
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr index
    incr clones
  }
  incr cloned
}

global_connect
puts "pre_cts: [llength $macros] SRAM clocks held off the tree, $cloned clock gates cloned into $clones copies"
