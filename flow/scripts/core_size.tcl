# ============================================================================
# core_size.tcl : core sized from utilization, aspect and row grid
# ============================================================================

# Scan flops first, so the core allows for their larger area.
source $::env(HRD_FLOW_DIR)/scripts/scan_replace.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set site  NULL
foreach lib [[ord::get_db] getLibs] {
  if {[set found [$lib findSite $::env(PLACE_SITE)]] ne "NULL"} {
    set site $found
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Core origin on the site and row grid, one margin in from the die
set margin  $::env(CORE_MARGIN)
set core_x0 [expr {ceil($margin / $site_width) * $site_width}]
set core_y0 [expr {ceil($margin / $row_height) * $row_height}]

# The north macros sit flush with the core's top edge and need their M4
# pins on the 48 nm track grid. Eight rows are 2.16 um, a multiple of
# 48 nm, so the row count is rounded to a multiple of eight.
set core_area [expr {$area / ($::env(CORE_UTILIZATION) / 100.0)}]
set height    [expr {sqrt($core_area * $::env(CORE_ASPECT_RATIO))}]
set rows      [expr {8 * round($height / $row_height / 8.0)}]
set height    [expr {$rows * $row_height}]
set width     [expr {round($core_area / $height / $site_width) * $site_width}]

set core_x1 [expr {$core_x0 + $width}]
set core_y1 [expr {$core_y0 + $height}]
set die_x1  [expr {$core_x1 + $core_x0}]
set die_y1  [expr {$core_y1 + $core_y0}]

# The flow then initializes the floorplan from these areas.
unset -nocomplain ::env(CORE_UTILIZATION)
set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_x1 $die_y1]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1]
puts [format "core_size: %.0f um2 of cells and macros, core %.3f x %.3f um in %d rows" \
  $area $width $height $rows]
