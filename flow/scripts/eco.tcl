# ============================================================================
# eco.tcl : timing, slew and clock repair on the routed block
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(HRD_FLOW_DIR)/scripts/corner_slack.tcl
source [file dirname $::env(HRD_FLOW_DIR)]/scripts/timing_session.tcl

# ----------------------------------------------------------------------------
# Database and constraints
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(HRD_ECO_ODB)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(HRD_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

log_cmd remove_fillers

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# The platform's via resistances from set_rc.tcl are the ones the sign-off
# extraction gives the cuts, so both read the same SPEF. Nets that the
# repair changes lose their extraction and carry pin loads only until the
# final report extracts the routed result, hence the margins below.
define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/7_eco_start.spef
write_spef $spef
foreach corner {slow fast} {
  log_cmd read_spef -corner $corner $spef
}
check_annotation
write_corner_slack $::env(REPORTS_DIR)/7_eco_start_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $::env(REPORTS_DIR)/7_eco_start_electrical.rpt

# ----------------------------------------------------------------------------
# Record of the routed placement
# ----------------------------------------------------------------------------

# Each instance's place, master, status and nets before any change. A net
# whose instances differ from this afterwards loses its wires and is routed
# again.
proc instance_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] $nets]
}

set start_state  [dict create]
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_state  [$inst getName] [instance_state $inst]
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

log_cmd global_route -start_incremental

# ----------------------------------------------------------------------------
# Scan port buffers
# ----------------------------------------------------------------------------

# Scan ports that meet a flip-flop directly get a buffer next to the pin,
# like the ports buffered by the flow.
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc buffer_port {port} {
  global block
  set bterm  [$block findBTerm $port]
  set net    [$bterm getNet]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master "[string map {[ _ ] {}} $port]_buffer"]
  set pin  [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set inner [odb::dbNet_create $block "[$buffer getName]_net"]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    $bterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    $bterm connect $inner
  }
  puts "port buffer [$buffer getName] on $port"
}

foreach bterm [$block getBTerms] {
  if {![string match scan_* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set bare 0
  foreach iterm [[$bterm getNet] getITerms] {
    if {![is_buffer [$iterm getInst]]} {
      set bare 1
    }
  }
  if {$bare} {
    buffer_port [$bterm getName]
  }
}

# ----------------------------------------------------------------------------
# Clock pins with slow edges
# ----------------------------------------------------------------------------

# A leaf net that reaches some of its registers over a long wire gives them
# a slow clock edge (99 ps at TT in run 006, limit 60 ps). Those registers
# get a buffer of their own at their centre. The slow corner reads a few ps
# above TT, so its limit here is 55 ps.
set clock_slew_limit 55.0
set slow_pins  [dict create]
set slow_nets  [dict create]
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $clock_slew_limit} {
    set net [get_nets -of_objects $pin]
    dict lappend slow_pins [get_full_name $net] $pin
    dict set slow_nets [get_full_name $net] $net
  }
}

set clock_buffers 0
dict for {net_name pins} $slow_pins {
  set x 0
  set y 0
  foreach pin $pins {
    lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set count [llength $pins]
  set location [list [ord::dbu_to_microns [expr {$x / $count}]] \
                     [ord::dbu_to_microns [expr {$y / $count}]]]
  incr clock_buffers
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net [dict get $slow_nets $net_name] -load_pins $pins \
    -location $location -buffer_name eco_clock_buffer_$clock_buffers \
    -net_name eco_clock_net_$clock_buffers
  puts "clock buffer eco_clock_buffer_$clock_buffers on $net_name for $count registers"
}

# ----------------------------------------------------------------------------
# Port registers late on the clock
# ----------------------------------------------------------------------------

# Registers on port paths must take core_clk within 50 ps of the mean
# arrival of all registers. One later than the mean by more than 48 ps, so
# over the limit or within 2 ps of it, moves its clock pin up its own gated
# branch, one buffer at a time, until it is within 25 ps of the mean. It
# keeps its clock gate. Registers between 25 and 48 ps stay where they are,
# because hoisting all of them moved 139 registers and a hundred of them
# onto one net.
source $::env(HRD_FLOW_DIR)/scripts/port_registers.tcl

proc slow_arrival {pin} {
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals core_clk slow]} {
    return 0.0
  }
  return [expr {1e12 * [dict get $arrivals core_clk slow]}]
}

set port_skew_limit  48.0
set port_skew_target 25.0
set mean [expr {1e12 * [dict get [lindex [::clock_arrival::measure core_clk] 2] slow]}]
puts [format "core_clk mean arrival at the slow corner %.1f ps" $mean]
foreach register [hrd_port_registers] {
  set name  [get_full_name $register]
  set iterm [[sta::sta_to_db_inst $register] findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set clock_pin {}
  foreach pin [get_pins -of_objects $register] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      set clock_pin $pin
    }
  }
  set arrival [slow_arrival $clock_pin]
  if {$arrival <= $mean + $port_skew_limit} {
    continue
  }
  while {$arrival > $mean + $port_skew_target} {
    set leaf   [[$iterm getNet] getFirstOutput]
    if {$leaf eq "NULL" || ![is_buffer [$leaf getInst]]} {
      break
    }
    set upper [[[$leaf getInst] findITerm A] getNet]
    $iterm disconnect
    $iterm connect $upper
    set earlier [slow_arrival $clock_pin]
    puts [format "port register %s clock from %s, %.1f to %.1f ps" $name [$upper getName] $arrival $earlier]
    set arrival $earlier
  }
}

# ----------------------------------------------------------------------------
# Useful skew
# ----------------------------------------------------------------------------

# Only in the second round, on the clock routes of the first. Leaves of
# port registers keep their arrival, for the port skew limit.
set eco_round [expr {[info exists ::env(HRD_ECO_ROUND)] ? $::env(HRD_ECO_ROUND) : 1}]
if {$eco_round >= 2} {
  source $::env(HRD_FLOW_DIR)/scripts/balance_clock_leaves.tcl
  hrd_skew_clock_leaves BUFx2_ASAP7_75t_L 25 10 4 {} [hrd_port_register_names]
}

# ----------------------------------------------------------------------------
# Slew, capacitance and fan-out
# ----------------------------------------------------------------------------

# A tenth of margin on slew and capacitance, since new wires are estimated
# here and extracted only at the end.
log_cmd repair_design -slew_margin 10 -cap_margin 10 -verbose

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------

# Setup first at the slow corner, then hold at the fast one with the flow's
# margin. Hold buffers can take setup slack, so setup is checked at the slow
# corner after every hold round and repaired again if it fell below zero.
log_cmd repair_timing_helper -setup
write_corner_slack $::env(REPORTS_DIR)/7_eco_setup_slack.rpt

set slow [sta::find_scene slow]
for {set round 1} {$round <= 3} {incr round} {
  log_cmd repair_timing_helper -hold
  set setup [expr {1e12 * [sta::worst_slack_scene $slow max]}]
  puts [format "hold round %d: setup at the slow corner %.1f ps" $round $setup]
  if {$setup >= 0} {
    break
  }
  log_cmd repair_timing_helper -setup
}
write_corner_slack $::env(REPORTS_DIR)/7_eco_repair_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $::env(REPORTS_DIR)/7_eco_repair_electrical.rpt

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Cells that kept their place and master are locked, so that only new and
# resized cells move. Each then gets its own status back.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_state $name] && [dict get $start_state $name] eq [instance_state $inst]} {
    $inst setPlacementStatus LOCKED
  } else {
    lappend changed $name
  }
}
puts "[llength $changed] new or changed instances"

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
log_cmd detailed_placement

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  } elseif {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
log_cmd check_placement -verbose

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Nets of every new, moved, resized or removed instance, and nets whose pins
# changed, lose their wires.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_state $name] && [dict get $start_state $name] eq [instance_state $inst]} {
    continue
  }
  foreach {pin net} [lindex [instance_state $inst] 4] {
    dict set touched $net 1
  }
  if {[dict exists $start_state $name]} {
    foreach {pin net} [lindex [dict get $start_state $name] 4] {
      dict set touched $net 1
    }
  }
}
dict for {name state} $start_state {
  if {[$block findInst $name] eq "NULL"} {
    foreach {pin net} [lindex $state 4] {
      dict set touched $net 1
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getNet] ne "NULL"} {
    set net [$bterm getNet]
    if {[$net getWire] eq "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}

set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "[dict size $touched] touched nets, $destroyed of them lose their wires"

log_cmd global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/7_eco_congestion.rpt

orfs_write_db  $::env(RESULTS_DIR)/7_eco_groute.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
