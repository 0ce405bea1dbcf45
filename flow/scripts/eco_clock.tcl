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
# their wires and take new global routes; with HRD_CLOCK_ROUTE = all every
# other wire goes too and the block is routed again from its global routes,
# with touched only the other wires are kept. Where the router stops on
# DRT-1231 (a pin without access point) at a net that was not touched, that
# net loses its wire too and the route runs again.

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

proc destroy_wires {names} {
  global block
  set destroyed 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  return $destroyed
}

puts "eco_clock: [destroy_wires $touched] of [llength $touched] touched nets lose their wires"
log_cmd global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/7_clock_congestion.rpt

# With the other wires kept (run 029, first attempt), the router's first
# iteration found 3,515 violations, 1,721 of them metal spacing on M1 and
# 1,732 on M2, away from the touched nets, and its second still had 3,469
# at 80%, when it was stopped: the
# kept wires do not route as the flow's session left them (run 027's kept
# route showed the same 1,721 on M1). With HRD_CLOCK_ROUTE = all every
# other wire goes too and the block is routed again from its global routes,
# as the ECO rounds do (runs 011 and 012 routed so without a violation).
if {$::env(HRD_CLOCK_ROUTE) eq "all"} {
  set others {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      lappend others [$net getName]
    }
  }
  puts "eco_clock: [destroy_wires $others] other nets lose their wires"
} elseif {$::env(HRD_CLOCK_ROUTE) ne "touched"} {
  error "eco_clock: HRD_CLOCK_ROUTE is '$::env(HRD_CLOCK_ROUTE)', not all or touched"
}

set route_args [list -output_drc $::env(REPORTS_DIR)/7_clock_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/7_clock_maze.log -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1

# The router's error carries only its code; the pin stands in the log, which
# the flow writes through tee as the session runs.
proc read_log_tail {} {
  foreach variable {LOG_DIR RUN_LOG_NAME_STEM} {
    if {![info exists ::env($variable)]} {
      error "eco_clock: $variable is not set, the router's log cannot be read"
    }
  }
  set path [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
  set log [open $path r]
  set text [read $log]
  close $log
  return [string range $text [expr {max(0, [string length $text] - 200000)}] end]
}

set attempt 1
while {[catch {detailed_route {*}$route_args} message]} {
  puts "eco_clock: detailed_route stopped: $message"
  if {$attempt >= 4 || ![regexp {DRT-1231} $message]} {
    error $message
  }
  set blocked {}
  foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} [read_log_tail]] {
    set iterm [$block findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend blocked [[$iterm getNet] getName]
    }
  }
  if {![llength $blocked]} {
    error "eco_clock: DRT-1231 without a pin that can be read: $message"
  }
  puts "eco_clock: [destroy_wires $blocked] more nets lose their wires: $blocked"
  incr attempt
}

for {set round 1} {$round <= 3} {incr round} {
  if {![check_antennas -report_file $::env(REPORTS_DIR)/7_clock_antennas.log]} {
    break
  }
  repair_antennas
  detailed_route {*}$route_args
}

if {![design_is_routed]} {
  error "eco_clock: the route left unrouted nets"
}
foreach name $touched {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    error "eco_clock: $name has no wire after the route"
  }
}

# ----------------------------------------------------------------------------
# Fill and results
# ----------------------------------------------------------------------------

log_cmd filler_placement $::env(FILL_CELLS)
global_connect
log_cmd check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
