# ============================================================================
# hold_registers.tcl : registers held where the plan puts them
# ============================================================================

# The s_base input register sits beside the vertical pass in the south east,
# below the residual buffers, and the west and east stall register copies
# sit at their edges. They are held (FIRM) in a grid over their area through
# global placement, which gathers their logic around them, and
# release_registers.tcl frees them for legalization. Placement regions would
# instead keep every other cell out of the area.

# The flow sources this file inside a procedure, so the block is global.
global block dbu

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc hold_registers {pattern x0 y0 x1 y1} {
  global block dbu
  set members {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend members [list [$inst getName] $inst]
    }
  }
  set count [llength $members]
  if {!$count} {
    utl::error FLW 831 "no register matches $pattern"
  }
  set columns [expr {max(1, int(ceil(sqrt($count * ($x1 - $x0) / ($y1 - $y0)))))}]
  set rows    [expr {int(ceil($count / double($columns)))}]
  set index 0
  foreach member [lsort -dictionary -index 0 $members] {
    set inst [lindex $member 1]
    set x [expr {$x0 + ($x1 - $x0) * (($index % $columns) + 0.5) / $columns}]
    set y [expr {$y0 + ($y1 - $y0) * (($index / $columns) + 0.5) / $rows}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    incr index
  }
  puts "hold_registers: $count registers held in $columns x $rows for $pattern"
}

set core_x0  [microns [$core xMin]]
set core_x1  [microns [$core xMax]]
set core_y0  [microns [$core yMin]]
set middle_y [microns [expr {([$core yMin] + [$core yMax]) / 2}]]

set residual_west [microns [[[$block findInst u_resid_ram_0.u_macro] getBBox] xMin]]
set residual_east [microns [[[$block findInst u_resid_ram_1.u_macro] getBBox] xMax]]

hold_registers {u_base_unpack.sample_beat_q*} \
  $residual_west [expr {$core_y0 + 10}] $residual_east [expr {$middle_y - 10}]
hold_registers {stall_west_q*} \
  [expr {$core_x0 + 4}] [expr {$middle_y - 2}] [expr {$core_x0 + 6}] [expr {$middle_y + 2}]
hold_registers {stall_east_q*} \
  [expr {$core_x1 - 6}] [expr {$middle_y - 2}] [expr {$core_x1 - 4}] [expr {$middle_y + 2}]
