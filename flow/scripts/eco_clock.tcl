# ============================================================================
# eco_clock.tcl : far registers of slow clock leaf nets on a buffer of their own
# ============================================================================

# eco_clock_nets.tcl lists the register clock pins that see a slower edge
# than HRD_CLOCK_SLEW_SELECT ps at TT, with their leaf nets. In runs 023 to
# 027 these pins sat 20 to 25 um from their leaf buffer, at the far end of
# a leaf wire of 60 to 90 um on M2 and M3, whose resistance turned a 17 ps
# edge at the buffer into up to 78.9 ps (the sign-off limit is 60 ps). Twice
# the width and spacing on those wires gained 7 ps (run 028).
#
# Here the slow pins of each leaf net are cut into groups of at most
# HRD_CLOCK_GROUP_SPAN um (Manhattan, from the group's first register), and
# each group gets a clock buffer at its registers' centre, driven by the
# leaf net: the leaf wire then ends at one buffer input instead of several
# clock pins, and the registers take their edge from a few um of wire.
# Every other cell keeps its place. The leaf nets and the new nets lose
# their wires and take new global routes, and eco_route.tcl routes them
# with every other wire kept (HRD_CLOCK_ROUTE = touched), or the whole
# block again from its global routes (all).

source $::env(SCRIPTS_DIR)/load.tcl
log_cmd read_db $::env(HRD_ECO_ODB)
set block [ord::get_db_block]

foreach variable {HRD_CLOCK_PINS HRD_CLOCK_BUFFER HRD_CLOCK_GROUP_SPAN HRD_CLOCK_ROUTE} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "eco_clock: $variable is not set"
  }
}
set master [[ord::get_db] findMaster $::env(HRD_CLOCK_BUFFER)]
if {$master eq "NULL"} {
  error "eco_clock: no master $::env(HRD_CLOCK_BUFFER)"
}
set span [ord::microns_to_dbu $::env(HRD_CLOCK_GROUP_SPAN)]

# Diodes from antenna repair and the new buffers need free sites: the fill
# goes now and is placed again at the end.
log_cmd remove_fillers

# ----------------------------------------------------------------------------
# Slow pins by leaf net
# ----------------------------------------------------------------------------

# Lines: leaf net, register clock pin (instance/CLK), slew in ps
set slow [dict create]
set input [open $::env(HRD_CLOCK_PINS) r]
foreach line [split [read $input] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  # Database names keep their backslashes, so the line is split on blanks
  # and not read as a Tcl list.
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] != 3} {
    error "eco_clock: cannot read line '$line' of $::env(HRD_CLOCK_PINS)"
  }
  lassign $fields net_name pin_name slew
  dict lappend slow $net_name $pin_name
}
close $input
if {[dict size $slow] == 0} {
  puts "eco_clock: no slow register clock pin, nothing to do"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco_clock: net [$net getName] has no driver"
}

# Location of an instance's centre, in dbu
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# ----------------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------------

log_cmd global_route -start_incremental

set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

set touched {}
set added   {}
set count   0
dict for {net_name pin_names} $slow {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "eco_clock: net $net_name not in the database"
  }
  if {[$net getSigType] ne "CLOCK"} {
    error "eco_clock: net $net_name is no clock net"
  }
  set driver [centre [[driver_of $net] getInst]]

  # Pins from the farthest to the nearest, each joining the first group
  # whose first register lies within span of it.
  set pins {}
  foreach pin_name $pin_names {
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} {
      error "eco_clock: pin $pin_name not in the database"
    }
    if {[$iterm getNet] ne $net} {
      error "eco_clock: pin $pin_name is not on $net_name"
    }
    lappend pins [list $iterm [distance [centre [$iterm getInst]] $driver]]
  }
  set groups {}
  foreach entry [lsort -real -decreasing -index 1 $pins] {
    set iterm [lindex $entry 0]
    set here  [centre [$iterm getInst]]
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      set first [centre [[lindex $groups $index 0] getInst]]
      if {[distance $here $first] <= $span} {
        lset groups $index end+1 $iterm
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $iterm]
    }
  }

  foreach group $groups {
    set x 0
    set y 0
    foreach iterm $group {
      lassign [centre [$iterm getInst]] cx cy
      incr x $cx
      incr y $cy
    }
    set x [expr {$x / [llength $group] - [$master getWidth] / 2}]
    set y [expr {$y / [llength $group] - [$master getHeight] / 2}]
    set name "clkfar_$count"
    incr count
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set far [odb::dbNet_create $block "${name}_net"]
    $far setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $far
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $far
    }
    lappend added $name
    lappend touched [$far getName]
    puts [format "eco_clock: %s at (%.2f, %.2f) um takes %d pins of %s: %s" $name \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [llength $group] $net_name \
      [join [lmap iterm $group {[$iterm getInst] getName}] ", "]]
  }
  lappend touched $net_name
}
puts "eco_clock: [llength $added] buffers on [dict size $slow] leaf nets"

# ----------------------------------------------------------------------------
# Legalization: only the new buffers move
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  if {[$inst getName] ni $added} {
    $inst setPlacementStatus LOCKED
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
log_cmd detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  } else {
    $inst setPlacementStatus PLACED
  }
}
foreach name $added {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts [format "eco_clock: %s legalized at (%.2f, %.2f) um" $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
log_cmd check_placement -verbose

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

source $::env(HRD_FLOW_DIR)/scripts/eco_route.tcl
puts "eco_clock: [hrd_destroy_wires $block $touched] of [llength $touched] touched nets lose their wires"
log_cmd global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/7_clock_congestion.rpt

# With HRD_CLOCK_ROUTE = all every other wire goes too, and the block is
# routed again from its global routes (2 h in run 029). With touched, the
# default, only the touched nets are routed and every other wire is kept.
if {$::env(HRD_CLOCK_ROUTE) eq "all"} {
  set others {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      lappend others [$net getName]
    }
  }
  puts "eco_clock: [hrd_destroy_wires $block $others] other nets lose their wires"
} elseif {$::env(HRD_CLOCK_ROUTE) ne "touched"} {
  error "eco_clock: HRD_CLOCK_ROUTE is '$::env(HRD_CLOCK_ROUTE)', not all or touched"
}
hrd_eco_route $touched 7_clock_route

# ----------------------------------------------------------------------------
# Fill and results
# ----------------------------------------------------------------------------

log_cmd filler_placement $::env(FILL_CELLS)
global_connect
log_cmd check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
