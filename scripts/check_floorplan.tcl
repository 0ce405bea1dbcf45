# ============================================================================
# check_floorplan.tcl : floorplan and scan targets on a database
# ============================================================================

# Reads HRD_ODB and the flow settings files listed in HRD_CONFIG, and exits
# with 1 on the first unreadable input or after reporting every miss.
set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc need_file {path} {
  if {![file readable $path]} {
    puts "FAIL: cannot read $path"
    exit 1
  }
}

foreach variable {HRD_ODB HRD_CONFIG} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "FAIL: $variable is not set"
    exit 1
  }
}
need_file $::env(HRD_ODB)
foreach path $::env(HRD_CONFIG) {
  need_file $path
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Placement repair adds cells, so a placed database is held to a ceiling
# rather than to the starting utilization.
set target_utilization   52.0
set utilization_margin   1.5
set placed_utilization   75.0
set target_aspect        2.0
set aspect_margin        0.2
set frozen_die           {0 0 304.290 153.360}
set frozen_core          {2.052 2.160 302.238 151.200}
set pair_channel         14.0
set clock_gap            10.0
set scan_chains          8
set south_east_from      0.65

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

set settings {}
foreach path $::env(HRD_CONFIG) {
  set config [open $path]
  while {[gets $config line] >= 0} {
    if {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} {
      dict set settings $key $value
    }
  }
  close $config
}

proc setting {key pattern} {
  global settings
  if {![dict exists $settings $key]} {
    puts "FAIL: flow setting $key is missing"
    exit 1
  }
  set value [dict get $settings $key]
  if {![regexp "^${pattern}\$" $value]} {
    puts "FAIL: flow setting $key = '$value' cannot be read"
    exit 1
  }
  return $value
}

set number {[0-9]+(?:\.[0-9]+)?}
set box_pattern [join [lrepeat 4 $number] {\s+}]
foreach {key frozen} [list DIE_AREA $frozen_die CORE_AREA $frozen_core] {
  set value [setting $key $box_pattern]
  foreach given $value expected $frozen {
    if {abs($given - $expected) > 0.0005} {
      fail "$key is '$value', not the frozen outline '$frozen'"
      break
    }
  }
}
if {[setting MIN_ROUTING_LAYER {M[0-9]}] ne "M2"} {
  fail "MIN_ROUTING_LAYER is not M2"
}
if {[setting MAX_ROUTING_LAYER {M[0-9]}] ne "M7"} {
  fail "MAX_ROUTING_LAYER is not M7"
}
set halo_x [setting MACRO_ROWS_HALO_X $number]
set halo_y [setting MACRO_ROWS_HALO_Y $number]
if {$halo_x <= 0 || $halo_y <= 0} {
  fail "macros have no row keep-out"
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

read_db $::env(HRD_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL: $::env(HRD_ODB) holds no block"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

set core    [$block getCoreArea]
set die     [$block getDieArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set width   [expr {$core_x1 - $core_x0}]
set height  [expr {$core_y1 - $core_y0}]

# ----------------------------------------------------------------------------
# Frozen outline
# ----------------------------------------------------------------------------

set die_box  [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
set core_box [list $core_x0 $core_y0 $core_x1 $core_y1]
foreach {name measured frozen} [list die $die_box $frozen_die core $core_box $frozen_core] {
  foreach given $measured expected $frozen {
    if {abs($given - $expected) > 0.0005} {
      fail [format "%s area %s is not the frozen outline %s" $name $measured $frozen]
      break
    }
  }
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set aspect [expr {$width / $height}]
if {abs($aspect - $target_aspect) > $aspect_margin} {
  fail [format "core %.1f x %.1f um is %.2f:1, not about 2:1 east-west" $width $height $aspect]
}

set area   0.0
set cells  0
set placed 0
set macros {}
set flops  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[string match SDFH* [$master getName]]} {
    lappend flops $inst
  }
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    incr cells
    if {[$inst getPlacementStatus] eq "PLACED"} {
      incr placed
    }
  }
}
set utilization [expr {100.0 * $area / ($width * $height)}]

# The floorplan places only tie cells, so most cells unplaced means the
# floorplan stage.
if {$placed < $cells / 2} {
  set stage floorplan
  if {abs($utilization - $target_utilization) > $utilization_margin} {
    fail [format "starting utilization %.1f%% is not %.0f%% within %.1f" \
      $utilization $target_utilization $utilization_margin]
  }
} else {
  set stage placed
  if {$utilization < $target_utilization - $utilization_margin || $utilization > $placed_utilization} {
    fail [format "placed utilization %.1f%% lies outside %.1f to %.0f%%" \
      $utilization [expr {$target_utilization - $utilization_margin}] $placed_utilization]
  }
}
puts [format "check_floorplan: %s database, core %.2f x %.2f um, utilization %.1f%%" \
  $stage $width $height $utilization]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

if {[llength $macros] != 9} {
  fail "[llength $macros] macros, not nine"
}

set north {}
set south {}
foreach macro $macros {
  set name [$macro getName]
  set box  [$macro getBBox]
  if {[$macro getOrient] ni {R0 MY}} {
    fail "macro $name is [$macro getOrient], not R0 or MY"
  }
  if {[$box yMax] == [$core yMax]} {
    lappend north $macro
  } elseif {[$box yMin] == [$core yMin]} {
    lappend south $macro
  } else {
    fail "macro $name is flush with neither the north nor the south core edge"
  }
}

foreach upper $north {
  foreach lower $south {
    if {[[$upper getBBox] xMin] < [[$lower getBBox] xMax] && [[$lower getBBox] xMin] < [[$upper getBBox] xMax]} {
      fail "north macro [$upper getName] and south macro [$lower getName] share an x range"
    }
  }
}

# Pin-facing pairs: the mirrored west macro and the R0 east macro face their
# pins across the channel.
proc check_pair {west east} {
  global block pair_channel
  set west_inst [$block findInst $west.u_macro]
  set east_inst [$block findInst $east.u_macro]
  if {$west_inst eq "NULL" || $east_inst eq "NULL"} {
    fail "pair $west and $east is incomplete"
    return
  }
  if {[$west_inst getOrient] ne "MY" || [$east_inst getOrient] ne "R0"} {
    fail "pair $west and $east does not face its pins (MY then R0)"
  }
  set channel [microns [expr {[[$east_inst getBBox] xMin] - [[$west_inst getBBox] xMax]}]]
  if {abs($channel - $pair_channel) > 0.1} {
    fail [format "pair %s and %s has a %.2f um channel, not %.0f" $west $east $channel $pair_channel]
  }
}
check_pair u_bits_ram_0  u_bits_ram_1
check_pair u_resid_ram_0 u_resid_ram_1
check_pair u_line_ram_0  u_line_ram_1
check_pair u_line_ram_2  u_line_ram_3

foreach wrapper {u_line_ram_1 u_line_ram_2} {
  if {[$block findInst $wrapper.u_macro] eq "NULL"} {
    puts "FAIL: no macro $wrapper.u_macro"
    exit 1
  }
}
set gap_x0 [microns [[[$block findInst u_line_ram_1.u_macro] getBBox] xMax]]
set gap_x1 [microns [[[$block findInst u_line_ram_2.u_macro] getBBox] xMin]]
if {abs($gap_x1 - $gap_x0 - $clock_gap) > 0.1} {
  fail [format "the gap between the line-buffer pairs is %.2f um, not %.0f" [expr {$gap_x1 - $gap_x0}] $clock_gap]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# No row may enter a macro's keep-out, so no legal cell can either.
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - round($halo_x * $dbu)}]
  set y0 [expr {[$box yMin] - round($halo_y * $dbu)}]
  set x1 [expr {[$box xMax] + round($halo_x * $dbu)}]
  set y1 [expr {[$box yMax] + round($halo_y * $dbu)}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x1 && $x0 < [$row_box xMax] && [$row_box yMin] < $y1 && $y0 < [$row_box yMax]} {
      fail "row [$row getName] enters the keep-out of [$macro getName]"
      break
    }
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin_side {bterm} {
  global die
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] <= [$die xMin]} {
    return [list west $layer [$box yMin]]
  } elseif {[$box xMax] >= [$die xMax]} {
    return [list east $layer [$box yMin]]
  } elseif {[$box yMax] >= [$die yMax]} {
    return [list north $layer [$box xMin]]
  } elseif {[$box yMin] <= [$die yMin]} {
    return [list south $layer [$box xMin]]
  }
  return [list inside $layer 0]
}

set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set rules {
  s_bits_*    west  {M4 M6} north_half
  s_base_*    west  {M4 M6} south_half
  m_out_*     east  {M4 M6} any
  ring_in_*   north {M5 M7} any
  ring_out_*  north {M5 M7} any
  core_clk    south {M5 M7} clock_gap
  ring_clk    south {M5 M7} clock_gap
  core_rst_n  south {M5 M7} clock_gap
  ring_rst_n  south {M5 M7} clock_gap
  scan_*      south {M5 M7} any
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          fail "supply pin $name has a shape on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    fail "pin $name is not placed"
    continue
  }
  set matched 0
  foreach {pattern side layers part} $rules {
    if {![string match $pattern $name]} {
      continue
    }
    set matched 1
    lassign [pin_side $bterm] found_side layer position
    if {$found_side ne $side} {
      fail "pin $name is on the $found_side edge, not $side"
    } elseif {$layer ni $layers} {
      fail "pin $name is on $layer, not [join $layers { or }]"
    } elseif {$part eq "north_half" && $position < $middle_y} {
      fail "pin $name lies in the south half of the west edge"
    } elseif {$part eq "south_half" && $position >= $middle_y} {
      fail "pin $name lies in the north half of the west edge"
    } elseif {$part eq "clock_gap" && ([microns $position] < $gap_x0 || [microns $position] > $gap_x1)} {
      fail "pin $name lies outside the gap between the line-buffer pairs"
    }
    break
  }
  if {!$matched} {
    fail "pin $name belongs to no interface"
  }
}

# ----------------------------------------------------------------------------
# Supply layers
# ----------------------------------------------------------------------------

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no supply net $net_name"
    continue
  }
  set layers {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict set layers [[$wire getTechLayer] getName] 1
      }
    }
  }
  foreach layer {M1 M2 M5 M6 M7 M8 M9} {
    if {![dict exists $layers $layer]} {
      fail "supply $net_name has no straps on $layer"
    }
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The clock port behind a clock pin, through buffers, inverters and gates.
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return none
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return none
    }
  }
  return none
}

# The next flop of a chain and the scan ports on a net, looking through
# the buffers that placement repair inserted.
proc serial_loads {net} {
  set flops {}
  set ports {}
  set nets [list $net]
  for {set depth 0} {$depth < 32 && [llength $nets]} {incr depth} {
    set next_nets {}
    foreach current $nets {
      foreach bterm [$current getBTerms] {
        lappend ports [$bterm getName]
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend flops $inst
        } elseif {[string match {BUF*} [[$inst getMaster] getName]]} {
          lappend next_nets [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next_nets
  }
  return [list $flops $ports]
}

# The s_base input register sits beside the vertical pass, south east.
if {$stage eq "placed"} {
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach flop $flops {
    if {[string match {u_base_unpack.sample_beat_q*} [$flop getName]]} {
      lassign [$flop getLocation] x y
      set sum_x [expr {$sum_x + [microns $x]}]
      set sum_y [expr {$sum_y + [microns $y]}]
      incr count
    }
  }
  if {$count == 0} {
    fail "no s_base input register u_base_unpack.sample_beat_q"
  } else {
    set mean_x [expr {$sum_x / $count}]
    set mean_y [expr {$sum_y / $count}]
    if {$mean_x < $core_x0 + $south_east_from * $width || $mean_y > $core_y0 + $height / 2} {
      fail [format "the s_base input register centres at (%.0f, %.0f) um, not in the south east" $mean_x $mean_y]
    }
  }
}

if {$stage eq "placed"} {
  set chained {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set expected_clock [expr {$chain == 7 ? "ring_clk" : "core_clk"}]
    set scan_out "scan_out\[$chain\]"
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last NULL
    set ends 0
    while {1} {
      lassign [serial_loads $net] next ports
      if {$scan_out in $ports} {
        set ends 1
      }
      if {[llength $next] == 0} {
        break
      }
      if {[llength $next] > 1} {
        fail "chain $chain forks after [expr {$last eq "NULL" ? "scan_in" : [$last getName]}]"
        break
      }
      set flop [lindex $next 0]
      if {[dict exists $chained [$flop getName]]} {
        fail "chain $chain loops at [$flop getName]"
        break
      }
      dict set chained [$flop getName] 1
      set clock [clock_source [$flop findITerm CLK]]
      if {$clock ne $expected_clock} {
        fail "chain $chain holds [$flop getName] on $clock, not $expected_clock"
      }
      set last $flop
      set ends 0
      set net [[$flop findITerm QN] getNet]
      incr length
    }
    if {$length == 0} {
      fail "chain $chain is not stitched"
      continue
    }
    if {!$ends} {
      fail "chain $chain does not reach $scan_out"
    }
    if {[string match {*stage_q\[0\]*} [$last getName]]} {
      fail "chain $chain ends on the synchronizer first stage [$last getName]"
    }
    puts "check_floorplan: chain $chain on $expected_clock, $length flops"
  }
  if {[dict size $chained] != [llength $flops]} {
    fail "[expr {[llength $flops] - [dict size $chained]}] scan flops are in no chain"
  }
} else {
  puts "check_floorplan: chains are stitched after global placement, not checked here"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: passed"
