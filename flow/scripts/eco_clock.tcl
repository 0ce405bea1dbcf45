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
# Every other cell keeps its place. The same session gives long wires of
# failing setup paths a repeater at their middle, and the far loads of
# signal nets with slow edges a buffer of their own, both chosen on the
# routed block before any cell changes. The leaf nets, the
# wires cut and the new nets lose their wires and take new global routes,
# and eco_route.tcl routes them with every other wire kept
# (HRD_CLOCK_ROUTE = touched), or the whole block again from its global
# routes (all).

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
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

# ----------------------------------------------------------------------------
# Long wires of failing setup paths
# ----------------------------------------------------------------------------

# On run 030's routed block, timed as the sign-off command times it (the SDC
# read after the extraction), the worst setup path at SS ran from the port
# s_base_tvalid on the west edge to the enables of cloned clock gates 230
# to 250 um east of it. One BUFx12f near the port drove 150 um of wire to
# an AND3x4: 85.9 ps of wire and a 258 ps edge, which made the AND3x4 take
# 72.8 ps. Threshold-voltage swaps cannot mend such a path, since its cells
# are already the fastest twins.
#
# These procedures list, on the worst setup path of every endpoint below a
# margin at SS, each net whose wire delay from its driver to a load on the
# path exceeds a limit over a given distance, and give each such net one
# repeater halfway between its driver and those loads. The loads move to
# the repeater's output; every other load stays on the net. The caller
# legalizes the repeaters and routes the touched nets (below).
#
# A wire's delay grows with the square of its length, so a repeater at its
# middle leaves two quarters, half the delay, and adds its own: a BUFx12f
# in SLVT takes about 17 ps at SS on such a load, so the repeater gains
# only on wires slower than about 35 ps, and its sharper edge speeds the
# cell after it as well.

# Wire delay in ps from a net's driver pin to a load pin: arrivals at a load
# differ from those at its driver by the wire alone, per transition.
proc hrd_wire_delay {driver load} {
  set delay 0.0
  foreach edge {rise fall} {
    set from [get_property $driver arrival_max_$edge]
    set to   [get_property $load arrival_max_$edge]
    if {[string is double -strict $from] && [string is double -strict $to] &&
        abs($from) < 1e6 && abs($to) < 1e6} {
      set delay [expr {max($delay, $to - $from)}]
    }
  }
  return $delay
}

proc hrd_inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Arguments: scene, slack margin in ps, number of endpoints, wire delay
# limit in ps and distance limit in um. Returns a list of
# {net_name driver_iterm_name {load_iterm_names}}, in database names.
proc hrd_setup_wire_nets {scene margin endpoints delay_limit distance_limit} {
  set block    [ord::get_db_block]
  set distance [ord::microns_to_dbu $distance_limit]
  set paths [find_timing_paths -path_delay max -scenes $scene -group_path_count $endpoints \
    -endpoint_path_count 1 -slack_max [sta::time_sta_ui [expr {$margin * 1e-12}]]]
  # Pins of each path are read before any other timing query, since other
  # queries can free the paths found (eco_vt.tcl).
  set pin_lists {}
  foreach path $paths {
    lappend pin_lists [lreverse [[$path path] pins]]
  }
  set path_count [llength $paths]
  unset paths

  set chosen [dict create]
  foreach pins $pin_lists {
    # A path's pins run from the clock source through the launch clock
    # path to the endpoint: its data part starts at the last register clock
    # pin or port.
    set first 0
    for {set index 0} {$index < [llength $pins]} {incr index} {
      set pin [lindex $pins $index]
      if {[$pin is_top_level_port] || [get_property $pin is_register_clock]} {
        set first $index
      }
    }
    set previous ""
    foreach pin [lrange $pins $first end] {
      if {$previous ne "" && [$pin is_load] && ![$pin is_top_level_port] &&
          ([$previous is_driver] || [$previous is_top_level_port])} {
        set load_iterm [sta::sta_to_db_pin $pin]
        if {$load_iterm ne "" && $load_iterm ne "NULL"} {
          set net [$load_iterm getNet]
          set driver_iterm ""
          if {![$previous is_top_level_port]} {
            set driver_iterm [sta::sta_to_db_pin $previous]
          }
          if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $driver_iterm ne "" &&
              $driver_iterm ne "NULL"} {
            set delay [hrd_wire_delay $previous $pin]
            lassign [hrd_inst_centre [$driver_iterm getInst]] dx dy
            lassign [hrd_inst_centre [$load_iterm getInst]] lx ly
            set length [expr {abs($dx - $lx) + abs($dy - $ly)}]
            if {$delay > $delay_limit && $length > $distance} {
              set key [$net getName]
              if {![dict exists $chosen $key]} {
                dict set chosen $key [list [$driver_iterm getInst] {}]
              }
              set entry [dict get $chosen $key]
              set loads [lindex $entry 1]
              if {$load_iterm ni $loads} {
                lappend loads $load_iterm
                puts [format "eco_clock: %s, %.1f ps over %.1f um to %s" $key $delay \
                  [ord::dbu_to_microns $length] [[$load_iterm getInst] getName]]
              }
              dict set chosen $key [list [lindex $entry 0] $loads]
            }
          }
        }
      }
      set previous $pin
    }
  }
  puts "eco_clock: $path_count endpoints below $margin ps at $scene, [dict size $chosen] nets chosen"
  return $chosen
}

# Arguments: the nets chosen, the buffer master and a name prefix. Returns
# {added_instance_names touched_net_names}.
proc hrd_setup_repeaters {chosen master prefix} {
  set block [ord::get_db_block]
  set added   {}
  set touched {}
  set count   0
  dict for {net_name entry} $chosen {
    lassign $entry driver loads
    set net [$block findNet $net_name]
    # Halfway between the driver and the centre of the chosen loads
    lassign [hrd_inst_centre $driver] dx dy
    set x 0
    set y 0
    foreach iterm $loads {
      lassign [hrd_inst_centre [$iterm getInst]] lx ly
      incr x $lx
      incr y $ly
    }
    set x [expr {($dx + $x / [llength $loads]) / 2 - [$master getWidth] / 2}]
    set y [expr {($dy + $y / [llength $loads]) / 2 - [$master getHeight] / 2}]
    set name "${prefix}_$count"
    incr count
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set out [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $out
    }
    lappend added $name
    lappend touched $net_name [$out getName]
    puts [format "eco_clock: %s at (%.2f, %.2f) um on %s takes %d loads: %s" $name \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $net_name [llength $loads] \
      [join [lmap iterm $loads {[$iterm getInst] getName}] ", "]]
  }
  return [list $added $touched]
}

# ----------------------------------------------------------------------------
# Signal nets with slow edges
# ----------------------------------------------------------------------------

# Run 031's routed block had one signal net, net19769, whose BUFx24 driver
# gave a 16 ps edge while 31 of its loads, at the far end of the net's
# wire, saw up to 375 ps (the Liberty limit is 320 ps): a faster driver
# cannot mend wire resistance. Each signal net with a load over
# HRD_SLEW_SELECT ps (default 300) at either corner has its loads over
# HRD_SLEW_SPLIT ps (default 200) cut into groups of at most
# HRD_SLEW_GROUP_SPAN um (default 15), farthest from the driver first,
# and each group takes a buffer at its loads' centre, driven by the net.

proc hrd_slow_signal_nets {select split} {
  set nets [dict create]
  foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $select} {
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] == 1} {
        set db_net [sta::sta_to_db_net $net]
        if {$db_net ne "NULL" && [$db_net getSigType] eq "SIGNAL"} {
          dict set nets [$db_net getName] $net
        }
      }
    }
  }
  # Loads over the split threshold, in database terms
  set chosen [dict create]
  dict for {name net} $nets {
    set loads {}
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $split} {
        lappend loads [sta::sta_to_db_pin $pin]
        set worst [expr {max($worst, $slew)}]
      }
    }
    dict set chosen $name $loads
    puts [format "eco_clock: net %s, %d loads over %.0f ps, worst %.1f ps" $name [llength $loads] $split $worst]
  }
  return $chosen
}

# Arguments: nets and loads from hrd_slow_signal_nets, buffer master,
# group span in dbu, name prefix. Returns {added_names touched_net_names}.
proc hrd_split_slow_nets {chosen master span prefix} {
  set block   [ord::get_db_block]
  set added   {}
  set touched {}
  set count   0
  dict for {net_name loads} $chosen {
    set net [$block findNet $net_name]
    set driver [hrd_inst_centre [[$net getFirstOutput] getInst]]
    set entries {}
    foreach iterm $loads {
      lassign [hrd_inst_centre [$iterm getInst]] x y
      lappend entries [list $iterm [expr {abs($x - [lindex $driver 0]) + abs($y - [lindex $driver 1])}]]
    }
    set groups {}
    foreach entry [lsort -integer -decreasing -index 1 $entries] {
      set iterm [lindex $entry 0]
      lassign [hrd_inst_centre [$iterm getInst]] x y
      set placed 0
      for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [hrd_inst_centre [[lindex $groups $index 0] getInst]] fx fy
        if {abs($x - $fx) + abs($y - $fy) <= $span} {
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
        lassign [hrd_inst_centre [$iterm getInst]] cx cy
        incr x $cx
        incr y $cy
      }
      set x [expr {$x / [llength $group] - [$master getWidth] / 2}]
      set y [expr {$y / [llength $group] - [$master getHeight] / 2}]
      set name "${prefix}_$count"
      incr count
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set out [odb::dbNet_create $block "${name}_net"]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $out
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $out
      }
      lappend added $name
      lappend touched [$out getName]
      puts [format "eco_clock: %s at (%.2f, %.2f) um takes %d loads of %s" $name \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [llength $group] $net_name]
    }
    lappend touched $net_name
  }
  return [list $added $touched]
}

# The routed block is timed from the extraction written beside it, with
# the SDC read after the parasitics as the sign-off command reads it, and
# the nets are chosen before any cell changes. Margin, endpoints, wire
# delay and distance: HRD_SETUP_WIRE_MARGIN (ps, default 5, the
# threshold-voltage ECO's setup margin), HRD_SETUP_WIRE_ENDPOINTS (500),
# HRD_SETUP_WIRE_DELAY (ps, 35) and HRD_SETUP_WIRE_DISTANCE (um, 40).
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set spef [file rootname $::env(HRD_ECO_ODB)].spef
if {![file readable $spef]} {
  error "eco_clock: no extraction $spef beside $::env(HRD_ECO_ODB)"
}
foreach corner {slow fast} {
  log_cmd read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(HRD_SDC_FILE)
puts [format "eco_clock: setup at SS %.1f ps before the ECO" \
  [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]]
set wire_nets [hrd_setup_wire_nets slow [setting HRD_SETUP_WIRE_MARGIN 5] \
  [setting HRD_SETUP_WIRE_ENDPOINTS 500] [setting HRD_SETUP_WIRE_DELAY 35] \
  [setting HRD_SETUP_WIRE_DISTANCE 40]]
set repeater [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
if {$repeater eq "NULL"} {
  error "eco_clock: no master BUFx12f_ASAP7_75t_SL"
}
set slow_nets [hrd_slow_signal_nets [setting HRD_SLEW_SELECT 300] [setting HRD_SLEW_SPLIT 200]]
foreach name [dict keys $slow_nets] {
  if {[dict exists $wire_nets $name]} {
    puts "eco_clock: net $name keeps its repeater only"
    dict unset slow_nets $name
  }
}
set slew_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
if {$slew_buffer eq "NULL"} {
  error "eco_clock: no master BUFx6f_ASAP7_75t_SL"
}

# ----------------------------------------------------------------------------
# Hold buffers that setup cannot afford
# ----------------------------------------------------------------------------

# Run 035's global route left setup at SS -66.4 ps on paths from the port
# s_base_tvalid to u_base_unpack.sample_beat_q, 106 ps of it in hold28052,
# a BUFx2 in RVT that the global route's hold repair had put on the port's
# net. Timed on that database with placement estimates, its two loads had
# 83.2 and 99.4 ps of hold slack at FF through it, and the buffer took
# 36.1 ps of the first path at FF; without it, on new global routes, the
# first kept 32.5 ps. Hold did not need the buffer, and setup could not
# afford it.
#
# A buffer of hold repair (named hold and a number) goes when the worst
# setup slack through it at SS is below HRD_HOLD_UNDO_SETUP ps (default 5,
# the setup margin above) and the worst hold slack through it at FF, less
# its own delay on that path, is HRD_HOLD_UNDO_FLOOR ps (default 15) or
# more. Its loads move to its input net, which is routed again. A buffer
# on a net that the steps above change stays.
proc hrd_path_slack_and_delay {pin scene kind inst_name} {
  set ends [find_timing_paths -path_delay $kind -through $pin -scenes $scene]
  if {![llength $ends]} {
    return {}
  }
  set end [lindex $ends 0]
  set in_arrival ""
  set out_arrival ""
  foreach point [get_property $end points] {
    set name [get_full_name [get_property $point pin]]
    if {$name eq "$inst_name/A"} {
      set in_arrival [get_property $point arrival]
    } elseif {$name eq "$inst_name/Y"} {
      set out_arrival [get_property $point arrival]
    }
  }
  if {$in_arrival eq "" || $out_arrival eq ""} {
    error "eco_clock: the $kind path through $pin at $scene does not pass $inst_name/A and $inst_name/Y"
  }
  return [list [get_property $end slack] [expr {$out_arrival - $in_arrival}]]
}

proc hrd_spare_hold_buffers {setup_margin hold_floor kept_nets} {
  set block [ord::get_db_block]
  set chosen {}
  set seen 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^hold[0-9]+$} $name] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    incr seen
    set in  [$inst findITerm A]
    set out [$inst findITerm Y]
    if {$in eq "NULL" || $out eq "NULL" || [$in getNet] eq "NULL" || [$out getNet] eq "NULL"} {
      error "eco_clock: hold buffer $name is not connected on A and Y"
    }
    set pin [get_pins $name/Y]
    if {[get_property $pin slack_max] >= $setup_margin} {
      continue
    }
    set setup [hrd_path_slack_and_delay $pin slow max $name]
    set hold  [hrd_path_slack_and_delay $pin fast min $name]
    if {![llength $setup] || ![llength $hold]} {
      continue
    }
    lassign $setup setup_slack setup_delay
    lassign $hold hold_slack hold_delay
    set left [expr {$hold_slack - $hold_delay}]
    if {$setup_slack >= $setup_margin || $left < $hold_floor} {
      continue
    }
    set in_name  [[$in getNet] getName]
    set out_name [[$out getNet] getName]
    if {$in_name in $kept_nets || $out_name in $kept_nets} {
      puts "eco_clock: hold buffer $name stays, since its nets are changed above"
      continue
    }
    puts [format "eco_clock: hold buffer %s (%s) goes: setup at SS %.1f ps (its delay %.1f), hold at FF %.1f ps less its delay %.1f" \
      $name [[$inst getMaster] getName] $setup_slack $setup_delay $hold_slack $hold_delay]
    lappend chosen $name
  }
  puts "eco_clock: [llength $chosen] of $seen hold buffers go"
  return $chosen
}

# Loads of each chosen buffer move to its input net; the buffer and its
# output net go. Returns the input nets, which lose their wires.
proc hrd_remove_hold_buffers {names} {
  set block [ord::get_db_block]
  set touched {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco_clock: hold buffer $name not in the database"
    }
    set in_net  [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$out_net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads $iterm
      }
    }
    if {[llength [$out_net getBTerms]]} {
      error "eco_clock: hold buffer $name drives a port"
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $in_net
    }
    [$inst findITerm A] disconnect
    [$inst findITerm Y] disconnect
    odb::dbInst_destroy $inst
    if {[$out_net getWire] ne "NULL"} {
      odb::dbWire_destroy [$out_net getWire]
    }
    odb::dbNet_destroy $out_net
    lappend touched [$in_net getName]
  }
  return $touched
}

set kept_nets [concat [dict keys $wire_nets] [dict keys $slow_nets]]
set spare_holds [hrd_spare_hold_buffers [setting HRD_HOLD_UNDO_SETUP 5] \
  [setting HRD_HOLD_UNDO_FLOOR 15] $kept_nets]

# ----------------------------------------------------------------------------
# Hold delay moved from a shared net to the registers that need it
# ----------------------------------------------------------------------------

# On run 036's routed block the rule above kept hold28052, a BUFx2 in RVT on
# the net of the port s_base_tvalid: setup through it at SS was -66.6 ps,
# 85.3 ps of it the buffer's own delay, and hold through it at FF +26.7 ps,
# 28.3 ps of it the buffer's own, on its worst path, to
# u_base_unpack.state_q[1]. Its delay was needed by two registers
# (state_q[1] and state_q[3]) and paid by every setup path through the
# port's net.
#
# A hold buffer that the rule above keeps, whose worst setup slack at SS is
# below HRD_HOLD_UNDO_SETUP, is tried here. Every endpoint whose hold
# through it, less its own delay on that path, falls below
# HRD_HOLD_UNDO_FLOOR at FF or at SS needs hold delay of its own. With at
# most HRD_HOLD_MOVE_ENDPOINTS (default 8) such endpoints, each a register
# input other than its clock, on a net that no step above changes, each
# gets a hold cell (HB1xp67 to HB4xp67 in RVT, the smallest that serves) at
# its own pin. The buffer goes only if, timed with the new cells in place,
# each such endpoint keeps setup at SS of HRD_HOLD_UNDO_SETUP or more and
# hold through the buffer, less its delay, of HRD_HOLD_UNDO_FLOOR or more
# at FF and at SS; otherwise the new cells go again and the buffer stays.
# The new cells' nets have no extraction until the stage routes them, so
# the timer reads their pin loads only; the stage's final report times the
# routed result.

# Endpoints through a hold buffer whose hold at the scene, less the
# buffer's delay on their path, falls below the floor. Returns a dict
# endpoint pin name -> pin, or "many" past the limit.
proc hrd_hold_needs {name scene floor limit} {
  set paths [find_timing_paths -path_delay min -through [get_pins $name/Y] -scenes $scene \
    -group_path_count 1000 -endpoint_path_count 1 -slack_max [expr {$floor + 250}]]
  set needs [dict create]
  foreach end $paths {
    set in_arrival ""
    set out_arrival ""
    foreach point [get_property $end points] {
      set pin_name [get_full_name [get_property $point pin]]
      if {$pin_name eq "$name/A"} {
        set in_arrival [get_property $point arrival]
      } elseif {$pin_name eq "$name/Y"} {
        set out_arrival [get_property $point arrival]
      }
    }
    if {$in_arrival eq "" || $out_arrival eq ""} {
      error "eco_clock: a hold path through $name/Y at $scene does not pass $name/A and $name/Y"
    }
    set slack [get_property $end slack]
    set delay [expr {$out_arrival - $in_arrival}]
    if {$slack - $delay < $floor} {
      set pin [get_property $end endpoint]
      dict set needs [get_full_name $pin] $pin
      if {[dict size $needs] > $limit} {
        return many
      }
    }
  }
  if {[llength $paths] >= 1000} {
    return many
  }
  return $needs
}

# Endpoint pins through the buffer that need hold delay, at FF and SS, as
# a dict name -> pin
proc hrd_hold_need_pins {name floor limit} {
  set pins [dict create]
  foreach scene {fast slow} {
    set needs [hrd_hold_needs $name $scene $floor $limit]
    if {$needs eq "many"} {
      return many
    }
    set pins [dict merge $pins $needs]
  }
  if {[dict size $pins] > $limit} {
    return many
  }
  return $pins
}

# Database pin of a timer pin's full name (instance/pin). The database
# keeps the backslashes of the netlist's escaped names before brackets,
# which the timer's names leave out.
proc hrd_db_pin {pin_name} {
  set cut [string last / $pin_name]
  if {$cut < 0} {
    return NULL
  }
  set inst_name [string range $pin_name 0 [expr {$cut - 1}]]
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    return NULL
  }
  return [$inst findITerm [string range $pin_name [expr {$cut + 1}] end]]
}

# Why a pin cannot take a hold cell, or "" if it can
proc hrd_hold_pin_refusal {pin_name kept_nets} {
  set iterm [hrd_db_pin $pin_name]
  if {$iterm eq "NULL"} {
    return "$pin_name is no instance pin"
  }
  set inst [$iterm getInst]
  if {![regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    return "$pin_name is on [[$inst getMaster] getName], no register"
  }
  if {[[$iterm getMTerm] getName] eq "CLK" || [$iterm getNet] eq "NULL"} {
    return "$pin_name is a clock pin or unconnected"
  }
  if {[[$iterm getNet] getName] in $kept_nets} {
    return "the net of $pin_name is changed above"
  }
  return ""
}

# Inserts a hold cell in front of a pin; returns its instance
proc hrd_hold_cell_insert {pin_name master name} {
  set block [ord::get_db_block]
  set iterm [hrd_db_pin $pin_name]
  set net [$iterm getNet]
  lassign [hrd_inst_centre [$iterm getInst]] x y
  set cell [odb::dbInst_create $block $master $name]
  $cell setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $cell setPlacementStatus PLACED
  set out [odb::dbNet_create $block "${name}_net"]
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $out
  $iterm disconnect
  $iterm connect $out
  return $cell
}

# Takes a hold cell out again: its pin returns to the cell's input net
proc hrd_hold_cell_remove {cell} {
  set in_net  [[$cell findITerm A] getNet]
  set out_net [[$cell findITerm Y] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $cell} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  [$cell findITerm A] disconnect
  [$cell findITerm Y] disconnect
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $out_net
}

# Hold slack at a pin through a buffer, less the buffer's delay on that
# path, worst of FF and SS; a large value if no path passes both.
proc hrd_hold_left {name pin} {
  set left 1e9
  foreach scene {fast slow} {
    set paths [find_timing_paths -path_delay min -through [get_pins $name/Y] \
      -to $pin -scenes $scene]
    foreach end $paths {
      set in_arrival ""
      set out_arrival ""
      foreach point [get_property $end points] {
        set point_name [get_full_name [get_property $point pin]]
        if {$point_name eq "$name/A"} {
          set in_arrival [get_property $point arrival]
        } elseif {$point_name eq "$name/Y"} {
          set out_arrival [get_property $point arrival]
        }
      }
      if {$in_arrival eq "" || $out_arrival eq ""} {
        error "eco_clock: a hold path through $name/Y at $scene does not pass $name/A and $name/Y"
      }
      set value [expr {[get_property $end slack] - ($out_arrival - $in_arrival)}]
      set left [expr {min($left, $value)}]
    }
  }
  return $left
}

# Arguments: setup margin and hold floor in ps, endpoint limit, nets changed
# above, buffers already going. Returns {removed_buffers added_cells
# touched_nets}.
proc hrd_move_hold_buffers {setup_margin hold_floor limit kept_nets spared} {
  set block [ord::get_db_block]
  set masters {}
  foreach size {1 2 3 4} {
    set master [[ord::get_db] findMaster HB${size}xp67_ASAP7_75t_R]
    if {$master eq "NULL"} {
      error "eco_clock: no master HB${size}xp67_ASAP7_75t_R"
    }
    lappend masters $master
  }
  set removed {}
  set added   {}
  set touched {}
  set tried   0
  set count   0
  set names {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^hold[0-9]+$} $name] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]] &&
        $name ni $spared} {
      lappend names $name
    }
  }
  foreach name $names {
    set inst [$block findInst $name]
    if {[get_property [get_pins $name/Y] slack_max] >= $setup_margin} {
      continue
    }
    set in_name  [[[$inst findITerm A] getNet] getName]
    set out_name [[[$inst findITerm Y] getNet] getName]
    if {$in_name in $kept_nets || $out_name in $kept_nets} {
      continue
    }
    set setup [hrd_path_slack_and_delay [get_pins $name/Y] slow max $name]
    if {![llength $setup] || [lindex $setup 0] >= $setup_margin} {
      continue
    }
    incr tried
    set pins [hrd_hold_need_pins $name $hold_floor $limit]
    if {$pins eq "many"} {
      puts "eco_clock: hold buffer $name stays: more than $limit endpoints need its delay"
      continue
    }
    set refusals {}
    foreach pin_name [dict keys $pins] {
      set refusal [hrd_hold_pin_refusal $pin_name $kept_nets]
      if {$refusal ne ""} {
        lappend refusals $refusal
      }
    }
    if {[llength $refusals]} {
      puts "eco_clock: hold buffer $name stays: [join $refusals {; }]"
      continue
    }
    # Each pin takes the smallest hold cell that leaves the floor
    set cells {}
    set refusal ""
    foreach pin_name [dict keys $pins] {
      set pin [dict get $pins $pin_name]
      set cell [hrd_hold_cell_insert $pin_name [lindex $masters 0] "holdmove_$count"]
      incr count
      lappend cells $cell
      foreach master $masters {
        $cell swapMaster $master
        set left [hrd_hold_left $name $pin]
        if {$left >= $hold_floor} {
          break
        }
      }
      set setup_here [get_property $pin slack_max]
      if {$left < $hold_floor} {
        set refusal [format "%s keeps %.1f ps of hold without it, with a %s" $pin_name $left [[$cell getMaster] getName]]
      } elseif {$setup_here < $setup_margin} {
        set refusal [format "%s would have %.1f ps of setup with a %s" $pin_name $setup_here [[$cell getMaster] getName]]
      }
      if {$refusal ne ""} {
        break
      }
    }
    if {$refusal ne ""} {
      foreach cell $cells {
        hrd_hold_cell_remove $cell
      }
      puts "eco_clock: hold buffer $name stays: $refusal"
      continue
    }
    set report {}
    foreach pin_name [dict keys $pins] cell $cells {
      set pin [dict get $pins $pin_name]
      lappend report [format "%s %s (hold %.1f ps without the buffer, setup %.1f ps)" $pin_name \
        [[$cell getMaster] getName] [hrd_hold_left $name $pin] [get_property $pin slack_max]]
      lappend added [$cell getName]
      lappend touched [[[$cell findITerm A] getNet] getName] [[[$cell findITerm Y] getNet] getName]
    }
    lassign $setup setup_slack setup_delay
    puts [format "eco_clock: hold buffer %s (%s) goes: setup at SS %.1f ps (its delay %.1f); hold cells at %s" \
      $name [[$inst getMaster] getName] $setup_slack $setup_delay \
      [expr {[llength $report] ? [join $report {, }] : "no pin"}]]
    lappend touched {*}[hrd_remove_hold_buffers [list $name]]
    lappend removed $name
  }
  puts "eco_clock: [llength $removed] of $tried hold buffers on failing setup paths moved to [llength $added] hold cells at their endpoints"
  return [list $removed $added $touched]
}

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

# Hold buffers moved first, while every net still has its extraction
lassign [hrd_move_hold_buffers [setting HRD_HOLD_UNDO_SETUP 5] [setting HRD_HOLD_UNDO_FLOOR 15] \
  [setting HRD_HOLD_MOVE_ENDPOINTS 8] $kept_nets $spare_holds] moved_holds hold_cells move_touched
lappend added {*}$hold_cells
lappend touched {*}$move_touched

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

set hold_touched [hrd_remove_hold_buffers $spare_holds]
lappend touched {*}$hold_touched
puts "eco_clock: [llength $spare_holds] hold buffers removed, [llength $hold_touched] nets routed again"

lassign [hrd_setup_repeaters $wire_nets $repeater setupwire] repeaters wire_touched
lappend added {*}$repeaters
lappend touched {*}$wire_touched
puts "eco_clock: [llength $repeaters] repeaters on long wires of failing setup paths"

lassign [hrd_split_slow_nets $slow_nets $slew_buffer \
  [ord::microns_to_dbu [setting HRD_SLEW_GROUP_SPAN 15]] slewsplit] splitters slew_touched
lappend added {*}$splitters
lappend touched {*}$slew_touched
puts "eco_clock: [llength $splitters] buffers on [dict size $slow_nets] signal nets with slow edges"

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

# The first route session; the stage's recipe starts the next ones
# (eco_route_session.tcl) while the route is not clean. A clean route
# places the fill and writes 6_1_fill.odb.
hrd_eco_route_session $touched 7_clock_route 1
