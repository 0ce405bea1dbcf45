# ============================================================================
# floorplan.tcl : macro and pin placement from the data flow
# ============================================================================

# The flow sources this file inside a procedure, so the names that the
# procedures below share are declared global.
global block dbu core_x0 core_y0 core_y1 site_width channel

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set die_x1  [expr {[$die xMax] / double($dbu)}]
set die_y1  [expr {[$die yMax] / double($dbu)}]
set width   [expr {$core_x1 - $core_x0}]
set height  [expr {$core_y1 - $core_y0}]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]
puts [format "floorplan: core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  $width $height $cell_area $macro_area $utilization]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Positions follow the plan's 275 um wide core and scale with the core width.
# Pairs face their pins (M4, on the master's west edge) across a 14 um
# channel: the west macro is mirrored (MY), the east one is R0.
set plan_width 275.0
set channel    14.0
set clock_gap  10.0
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

proc snap_x {x} {
  global core_x0 site_width
  return [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
}

# Each SRAM wrapper holds its macro as u_macro.
proc sram_macro {wrapper} {
  global block
  set inst [$block findInst $wrapper.u_macro]
  if {$inst eq "NULL"} {
    utl::error FLW 811 "no macro $wrapper.u_macro"
  }
  return $inst
}

proc put_macro {wrapper x edge orientation} {
  global core_y0 core_y1 dbu
  set inst   [sram_macro $wrapper]
  set width  [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set x [snap_x $x]
  if {$edge eq "north"} {
    set y [expr {$core_y1 - $height}]
  } else {
    set y $core_y0
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus LOCKED
  return [expr {$x + $width}]
}

# Returns the east edge of a pin-facing pair placed from x.
proc put_pair {west east x edge} {
  global channel
  set end [put_macro $west $x $edge MY]
  return [put_macro $east [expr {$end + $channel}] $edge R0]
}

set scale     [expr {$width / $plan_width}]
set clearance 2.0

# North and south macros must not share an x range, since 84 um macros at
# both edges overlap in height. Each group therefore starts at its planned
# place or just east of the group before it, whichever lies further east.

# north west: tile index and bitstream buffers
put_macro u_tile_index_ram [expr {$core_x0 + 30 * $scale}] north R0
set north_west_end [put_pair u_bits_ram_0 u_bits_ram_1 [expr {$core_x0 + 42 * $scale}] north]

# south: two line-buffer pairs, split by the gap for the clock pins
set south_x   [expr {max($core_x0 + 92 * $scale, $north_west_end + $clearance)}]
set gap_x0    [put_pair u_line_ram_0 u_line_ram_1 $south_x south]
set gap_x1    [expr {$gap_x0 + $clock_gap}]
set south_end [put_pair u_line_ram_2 u_line_ram_3 $gap_x1 south]

# north east: residual buffers
set north_east_x [expr {max($core_x0 + 200 * $scale, $south_end + $clearance)}]
set north_east_end [put_pair u_resid_ram_0 u_resid_ram_1 $north_east_x north]

if {$north_east_end > $core_x1 - 10.0} {
  utl::error FLW 812 "the residual buffers reach the east edge: core too narrow"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# West and east pins use M4 and M6, north and south pins M5 and M7.
set middle_y [expr {$die_y1 / 2.0}]

proc ports_matching {args} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# west: bitstream in the north half, samples in the south half
set_io_pin_constraint -region left:[expr {$middle_y}]-[expr {$die_y1}] \
  -pin_names [ports_matching s_bits_*]
set_io_pin_constraint -region left:0-[expr {$middle_y}] \
  -pin_names [ports_matching s_base_*]

# east: output stream
set_io_pin_constraint -region right:* -pin_names [ports_matching m_out_*]

# north: register ring, above the west region
set_io_pin_constraint -region top:[expr {$core_x0}]-[expr {$core_x0 + 30 * $scale}] \
  -pin_names [ports_matching ring_in_* ring_out_*]

# south: clocks and resets in the gap between the line-buffer pairs
set_io_pin_constraint -region bottom:[expr {$gap_x0}]-[expr {$gap_x1}] \
  -pin_names [ports_matching core_clk ring_clk core_rst_n ring_rst_n]

# south: scan, below the ring node
set_io_pin_constraint -region bottom:[expr {$core_x0}]-[expr {$south_x}] \
  -pin_names [ports_matching scan_*]

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 0.2
