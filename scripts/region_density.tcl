# ============================================================================
# region_density.tcl : cell density per floorplan region
# ============================================================================

# Reads HRD_ODB, a placed database, and exits with 1 when it is missing,
# empty, unplaced or lacks a macro that bounds a region.
foreach variable {HRD_ODB} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "FAIL: $variable is not set"
    exit 1
  }
}
set path $::env(HRD_ODB)
if {![file readable $path] || [file size $path] == 0} {
  puts "FAIL: cannot read $path or it is empty"
  exit 1
}
if {[catch {read_db $path} message]} {
  puts "FAIL: $path is not a database: $message"
  exit 1
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL: $path holds no block"
  exit 1
}
set dbu  [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc macro_box {wrapper} {
  global block
  set inst [$block findInst $wrapper.u_macro]
  if {$inst eq "NULL" || ![$inst isPlaced]} {
    puts "FAIL: no placed macro $wrapper.u_macro"
    exit 1
  }
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# Each region is bounded by the macros that the floorplan placed around it,
# so it follows the core width as the floorplan scales it.
lassign [macro_box u_bits_ram_0]  bits_x0 bits_y0
lassign [macro_box u_bits_ram_1]  - - bits_x1
lassign [macro_box u_line_ram_0]  line_x0 - - line_y1
lassign [macro_box u_line_ram_3]  - - line_x1

set regions [list \
  [list "south west" $bits_x0 $core_y0 $line_x0 $bits_y0] \
  [list "lane band"  $bits_x1 $line_y1 $line_x1 $core_y1] \
  [list "east"       $line_x1 $core_y0 $core_x1 $core_y1] \
  [list "core"       $core_x0 $core_y0 $core_x1 $core_y1]]

proc overlap {box x0 y0 x1 y1} {
  lassign $box bx0 by0 bx1 by1
  set width  [expr {min($bx1, $x1) - max($bx0, $x0)}]
  set height [expr {min($by1, $y1) - max($by0, $y0)}]
  if {$width <= 0 || $height <= 0} {
    return 0.0
  }
  return [expr {double($width) * $height}]
}

# ----------------------------------------------------------------------------
# Instances
# ----------------------------------------------------------------------------

set macros {}
set cells  {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[[$inst getMaster] isBlock]} {
    lappend macros $corners
  } else {
    lappend cells [list [$inst getName] $corners]
  }
}
set unplaced [expr {[llength [$block getInsts]] - [llength $macros] - [llength $cells]}]
if {![llength $cells] || $unplaced > 0} {
  puts "FAIL: [llength $cells] placed cells, $unplaced unplaced instances"
  exit 1
}

# ----------------------------------------------------------------------------
# Density per region
# ----------------------------------------------------------------------------

# Density is cell area over the area left free by macros. A cell counts in
# the region that holds its centre, and its area is clipped to the region.
# The peak is taken over bins of about 10 um, leaving out bins that macros
# cover by more than half.
set bin_size [expr {10.0 * $dbu}]
puts [format "%-12s %-32s %9s %9s %9s %8s %8s" \
  region "x, y from core corner (um)" "free um2" "cell um2" cells density "peak bin"]
foreach region $regions {
  lassign $region name x0 y0 x1 y1
  set columns [expr {max(1, round(($x1 - $x0) / $bin_size))}]
  set rows    [expr {max(1, round(($y1 - $y0) / $bin_size))}]
  set bin_x   [expr {double($x1 - $x0) / $columns}]
  set bin_y   [expr {double($y1 - $y0) / $rows}]
  set bin_area [expr {$bin_x * $bin_y}]
  set bin_free {}
  set bin_cells {}
  for {set i 0} {$i < $columns * $rows} {incr i} {
    lappend bin_free $bin_area
    lappend bin_cells 0.0
  }

  set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
  foreach macro $macros {
    set area [expr {$area - [overlap $macro $x0 $y0 $x1 $y1]}]
    for {set i 0} {$i < $columns * $rows} {incr i} {
      set bx [expr {$x0 + ($i % $columns) * $bin_x}]
      set by [expr {$y0 + ($i / $columns) * $bin_y}]
      set covered [overlap $macro $bx $by [expr {$bx + $bin_x}] [expr {$by + $bin_y}]]
      lset bin_free $i [expr {[lindex $bin_free $i] - $covered}]
    }
  }

  set cell_area 0.0
  set count 0
  foreach cell $cells {
    set box [lindex $cell 1]
    lassign $box bx0 by0 bx1 by1
    if {$bx1 <= $x0 || $bx0 >= $x1 || $by1 <= $y0 || $by0 >= $y1} {
      continue
    }
    set cell_area [expr {$cell_area + [overlap $box $x0 $y0 $x1 $y1]}]
    set cx [expr {($bx0 + $bx1) / 2.0}]
    set cy [expr {($by0 + $by1) / 2.0}]
    if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
      incr count
    }
    set column0 [expr {max(0, int(($bx0 - $x0) / $bin_x))}]
    set column1 [expr {min($columns - 1, int(($bx1 - $x0) / $bin_x))}]
    set row0    [expr {max(0, int(($by0 - $y0) / $bin_y))}]
    set row1    [expr {min($rows - 1, int(($by1 - $y0) / $bin_y))}]
    for {set row $row0} {$row <= $row1} {incr row} {
      for {set column $column0} {$column <= $column1} {incr column} {
        set bx [expr {$x0 + $column * $bin_x}]
        set by [expr {$y0 + $row * $bin_y}]
        set i [expr {$row * $columns + $column}]
        set part [overlap $box $bx $by [expr {$bx + $bin_x}] [expr {$by + $bin_y}]]
        lset bin_cells $i [expr {[lindex $bin_cells $i] + $part}]
      }
    }
  }

  set peak 0.0
  foreach free $bin_free used $bin_cells {
    if {$free >= $bin_area / 2.0} {
      set peak [expr {max($peak, $used / $free)}]
    }
  }

  set span [format "%.1f-%.1f, %.1f-%.1f" \
    [microns [expr {$x0 - $core_x0}]] [microns [expr {$x1 - $core_x0}]] \
    [microns [expr {$y0 - $core_y0}]] [microns [expr {$y1 - $core_y0}]]]
  puts [format "%-12s %-32s %9.0f %9.0f %9d %7.1f%% %7.1f%%" $name $span \
    [expr {$area / $dbu / $dbu}] [expr {$cell_area / $dbu / $dbu}] $count \
    [expr {100.0 * $cell_area / $area}] [expr {100.0 * $peak}]]
}

# ----------------------------------------------------------------------------
# Ring node and shadow registers
# ----------------------------------------------------------------------------

# Synthesis flattens the design, so only registers keep their module's
# name. The ring-domain logic is found by those names.
lassign [lindex $regions 0] - west_x0 west_y0 west_x1 west_y1
set groups {
  "ring node"        {u_ring_node.*}
  "shadow registers" {u_config.shadow_*}
}
puts ""
puts [format "%-17s %6s %-28s %-14s %10s %10s %7s" \
  group cells "box from core corner (um)" "centroid (um)" "to corner" "to region" "in SW"]
foreach {name pattern} $groups {
  set count 0
  set inside 0
  set sum_x 0.0
  set sum_y 0.0
  set box_x0 $core_x1
  set box_y0 $core_y1
  set box_x1 $core_x0
  set box_y1 $core_y0
  foreach cell $cells {
    if {![string match $pattern [lindex $cell 0]]} {
      continue
    }
    lassign [lindex $cell 1] bx0 by0 bx1 by1
    set cx [expr {($bx0 + $bx1) / 2.0}]
    set cy [expr {($by0 + $by1) / 2.0}]
    set sum_x [expr {$sum_x + $cx}]
    set sum_y [expr {$sum_y + $cy}]
    set box_x0 [expr {min($box_x0, $bx0)}]
    set box_y0 [expr {min($box_y0, $by0)}]
    set box_x1 [expr {max($box_x1, $bx1)}]
    set box_y1 [expr {max($box_y1, $by1)}]
    if {$cx >= $west_x0 && $cx < $west_x1 && $cy >= $west_y0 && $cy < $west_y1} {
      incr inside
    }
    incr count
  }
  if {!$count} {
    puts "FAIL: no cell matches $pattern"
    exit 1
  }
  set centre_x [expr {$sum_x / $count}]
  set centre_y [expr {$sum_y / $count}]
  set distance [expr {hypot($centre_x - $core_x0, $centre_y - $core_y0)}]
  set gap_x [expr {max(0, $west_x0 - $centre_x, $centre_x - $west_x1)}]
  set gap_y [expr {max(0, $west_y0 - $centre_y, $centre_y - $west_y1)}]
  set gap [expr {hypot($gap_x, $gap_y)}]
  puts [format "%-17s %6d %-28s %-14s %7.1f um %7.1f um %6.1f%%" $name $count \
    [format "%.1f-%.1f, %.1f-%.1f" \
      [microns [expr {$box_x0 - $core_x0}]] [microns [expr {$box_x1 - $core_x0}]] \
      [microns [expr {$box_y0 - $core_y0}]] [microns [expr {$box_y1 - $core_y0}]]] \
    [format "%.1f, %.1f" [microns [expr {$centre_x - $core_x0}]] [microns [expr {$centre_y - $core_y0}]]] \
    [microns $distance] [microns $gap] [expr {100.0 * $inside / $count}]]
}
