# ============================================================================
# eco_clock_nets.tcl : clock leaf nets with slow edges at TT
# ============================================================================

# The sign-off command limits the slew at register clock pins at TT only
# (60 ps). Run 026's 7_vt read 78.9 ps there on 6 pins of 3 leaf nets, whose
# wires ran mostly on M2 and M3: the global router keeps the clock layers
# (M4 to M7, route.mk) for the tree's inner nets and routes leaf nets on the
# signal layers. This session extracts the routed block, times it at TT in
# the functional mode and lists every register clock pin slower than
# HRD_CLOCK_SLEW_SELECT ps with its net and slew, one line each in database
# names, for eco_clock.tcl to give those registers a clock buffer nearby.

foreach variable {HRD_ODB HRD_SDC HRD_NETS_OUT HRD_CLOCK_SLEW_SELECT FLOW_HOME} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "eco_clock_nets: $variable is not set"
  }
}
source [file join [file dirname [info script]] .. .. scripts timing_session.tcl]

set session [open_timing_session TT func]
if {![dict get $session routed] || ![dict get $session tree]} {
  error "eco_clock_nets: $::env(HRD_ODB) is not a routed block with a clock tree"
}
set block [ord::get_db_block]

# Wire length per routing layer of a net, in um
proc layer_lengths {net} {
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [odb::dbWirePathShape_shape_get $shape]
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {![dict exists $lengths $layer]} {
        dict set lengths $layer 0.0
      }
      dict set lengths $layer [expr {[dict get $lengths $layer] + [ord::dbu_to_microns [expr {max([$box getDX], [$box getDY])}]]}]
    }
  }
  return $lengths
}

set limit [expr {double($::env(HRD_CLOCK_SLEW_SELECT))}]
set slow  [dict create]
set pins  0
set worst 0.0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew eq ""} {
    error "eco_clock_nets: no slew at [get_full_name $pin]"
  }
  incr pins
  set worst [expr {max($worst, $slew)}]
  if {$slew > $limit} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco_clock_nets: no database pin or net for [get_full_name $pin]"
    }
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    dict lappend slow [[$iterm getNet] getName] [list $name $slew]
  }
}
if {$pins == 0} {
  error "eco_clock_nets: no register clock pins"
}

set output [open $::env(HRD_NETS_OUT) w]
puts $output "# Register clock pins over $limit ps at TT, from eco_clock_nets.tcl: leaf net, pin, slew in ps"
dict for {name loads} $slow {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_clock_nets: net $name not in the database"
  }
  set layers {}
  dict for {layer length} [layer_lengths $net] {
    lappend layers [format "%s %.1f" $layer $length]
  }
  puts "eco_clock_nets: $name, [llength $loads] pins over $limit ps, wire [join $layers {, }] um"
  foreach load $loads {
    puts [format "eco_clock_nets:   %s %.1f ps" {*}$load]
    puts $output [format "%s %s %.1f" $name {*}$load]
  }
}
close $output
puts [format "eco_clock_nets: %d of %d register clock pins over %.0f ps at TT on %d nets, worst %.1f ps" \
  [tcl::mathop::+ 0 {*}[lmap loads [dict values $slow] {llength $loads}]] $pins $limit [dict size $slow] $worst]
