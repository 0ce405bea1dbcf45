# ============================================================================
# eco_vt.tcl : threshold-voltage swaps on the routed block, wires kept
# ============================================================================

# A cell swapped for its twin of another threshold voltage keeps its
# outline and its pins, so every wire stays as routed and only the GDS is
# written again. Setup misses at SS take faster twins (RVT to LVT to SLVT)
# on their worst paths, and hold misses at FF take slower twins on cells
# with setup slack to spare. After each round the block is extracted again,
# so every figure here is on the routed wires.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(HRD_FLOW_DIR)/scripts/corner_slack.tcl
source [file dirname $::env(HRD_FLOW_DIR)]/scripts/timing_session.tcl
source $::env(HRD_FLOW_DIR)/scripts/port_registers.tcl

source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(HRD_ECO_ODB)
set block [ord::get_db_block]

source $::env(LAYER_PARASITICS_FILE)

define_process_corner -ext_model_index 0 X
set spef $::env(RESULTS_DIR)/7_vt_eco.spef
proc extract_again {} {
  global spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  check_annotation
}
extract_again

# The SDC is read once the block is extracted, as the sign-off command reads
# it. Its port budgets count from the register nearest the mean clock
# arrival, chosen when the SDC is read: read before the extraction, the
# choice fell on a register whose extracted arrival lies 24.9 ps after that
# of the sign-off command's choice at SS (run 023's 7_vt), and the session
# read setup at SS -43.6 ps where the sign-off command read -18.7 ps.
set ::clock_tree_built 1
read_sdc $::env(HRD_SDC_FILE)
write_corner_slack $::env(REPORTS_DIR)/7_vt_start_slack.rpt

set slow [sta::find_scene slow]
set fast [sta::find_scene fast]

# ----------------------------------------------------------------------------
# Twins
# ----------------------------------------------------------------------------

# ASAP7 names a cell's flavour by its suffix: _R, _L and _SL, in order of
# speed. Clock cells, clock gates and macros are left alone, and registers
# take faster twins for setup only.
set flavours {R L SL}
set dont_use_patterns $::env(DONT_USE_CELLS)

proc twin {master step} {
  global flavours dont_use_patterns
  set name [$master getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem flavour]} {
    return NULL
  }
  set index [expr {[lsearch $flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $flavours]} {
    return NULL
  }
  set other "$stem[lindex $flavours $index]"
  # The dont-use list bars scan flip-flops and clock gates from synthesis
  # and repair; one already placed may still take its own twin.
  if {![regexp {^(SDF|ICG)} $name]} {
    foreach pattern $dont_use_patterns {
      if {[string match $pattern $other]} {
        return NULL
      }
    }
  }
  return [[ord::get_db] findMaster $other]
}

proc swappable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"} {
    return 0
  }
  if {[regexp {^(ICG|DFF|SDF|DLL|TAP|FILL|DECAP)} [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# Scan flip-flops at the ends of setup paths: a faster twin shortens the
# clock-to-output of a launching register and the setup time of a capturing
# one. In run 018's list (eco_vt.tcl of commit 53b56f4) they were left
# alone, and on run 015's wires the data-path swaps alone stopped at
# -0.5 ps with every cell of the last two paths SLVT or held for hold.
proc swappable_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE" && [string match SDF* [$master getName]]}]
}

# Data-path instances of a path (STA instances), registers and clock cells
# being left out by swappable
proc path_insts {path_end} {
  set insts [dict create]
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [$pin instance]
    dict set insts [get_full_name $inst] $inst
  }
  return [dict values $insts]
}

set swapped [dict create]
proc swap {inst step} {
  global swapped
  set other [twin [$inst getMaster] $step]
  if {$other eq "NULL"} {
    return 0
  }
  set from [[$inst getMaster] getName]
  if {[dict exists $swapped [$inst getName]]} {
    set from [lindex [dict get $swapped [$inst getName]] 0]
  }
  $inst swapMaster $other
  dict set swapped [$inst getName] [list $from [$other getName]]
  return 1
}

# ----------------------------------------------------------------------------
# Setup at SS
# ----------------------------------------------------------------------------

# Every cell on the worst paths to each failing endpoint takes its next
# faster twin, unless hold at FF through it is within the hold margin and
# 2 ps; the hold rounds below mend a hold miss that a swap makes. On run
# 015's wires a guard of 5 ps (run 021) and of 2 ps (run 022) chose the
# same 385 cells. In run 017, with the one worst path per endpoint and four rounds,
# each round after the first found 3 paths and swapped 4 to 8 cells, and
# the last path at -3.8 ps still held three LVT cells: the worst path to an
# endpoint changes as its cells are swapped, so five paths per endpoint are
# taken and up to eight rounds.
set margin [expr {$::env(HRD_VT_SETUP_MARGIN) * 1e-12}]
set hold_margin [expr {$::env(HRD_VT_HOLD_MARGIN) * 1e-12}]
set hold_guard [expr {$hold_margin + 2e-12}]

# A pin's slack in seconds. The timer's properties and the -slack_max of
# find_timing_paths are in its user unit, ps here, while the margins and
# sta::worst_slack_scene are in seconds. Run 023's ECO (commit 03e6d25)
# mixed the two, so each of its guards and path searches stood at 0 ps
# instead of its stated margin. An empty property stays empty.
proc pin_slack {pin property} {
  set value [get_property $pin $property]
  if {$value eq ""} {
    return ""
  }
  return [sta::time_ui_sta $value]
}

# Worst hold slack at the cell's pins, its clock pin left out: a register's
# data inputs and outputs both count.
proc hold_slack {sta_inst} {
  set slack 1e6
  foreach pin [get_pins -of_objects $sta_inst] {
    if {[get_property $pin is_register_clock]} {
      continue
    }
    set value [pin_slack $pin slack_min]
    if {$value ne "" && $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

proc setup_rounds {label rounds} {
  global margin hold_guard slow fast
  for {set round 1} {$round <= $rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 2000 \
      -endpoint_path_count 5 -unique_paths_to_endpoint -slack_max [sta::time_sta_ui $margin]]
    # The paths' cells are all read before any other timing query, since
    # a query for hold slack freed the paths found (the timer stopped on an
    # assertion or a segmentation fault), and are chosen before any is
    # swapped.
    set candidates [dict create]
    foreach path $paths {
      foreach sta_inst [path_insts $path] {
        dict set candidates [get_full_name $sta_inst] $sta_inst
      }
    }
    set path_count [llength $paths]
    unset paths
    set chosen [dict create]
    dict for {name sta_inst} $candidates {
      set inst [sta::sta_to_db_inst $sta_inst]
      if {$inst eq "NULL" || $inst eq ""} {
        continue
      }
      if {([swappable $inst] || [swappable_register $inst]) && [hold_slack $sta_inst] > $hold_guard} {
        dict set chosen [$inst getName] $inst
      }
    }
    set count 0
    dict for {name inst} $chosen {
      if {[swap $inst 1]} {
        incr count
      }
    }
    puts "vt_eco: $label round $round, $path_count paths, $count cells faster"
    if {$count == 0} {
      break
    }
    extract_again
    puts [format "vt_eco: setup at SS %.1f ps, hold at FF %.1f ps" \
      [expr {1e12 * [sta::worst_slack_scene $slow max]}] \
      [expr {1e12 * [sta::worst_slack_scene $fast min]}]]
  }
}
if {[catch {setup_rounds setup 8} message]} {
  puts "vt_eco: setup rounds stopped: $message\n$::errorInfo"
  error $message
}

# ----------------------------------------------------------------------------
# Hold at FF
# ----------------------------------------------------------------------------

# A hold path's cell with the most setup slack at SS takes its slower twin,
# if that slack exceeds the setup room given.
set room [expr {$::env(HRD_VT_SETUP_ROOM) * 1e-12}]
for {set round 1} {$round <= 4} {incr round} {
  set paths [find_timing_paths -path_delay min -scenes fast -group_path_count 2000 \
    -endpoint_path_count 1 -slack_max [sta::time_sta_ui $hold_margin]]
  set count 0
  set chosen [dict create]
  set path_cells {}
  foreach path $paths {
    lappend path_cells [path_insts $path]
  }
  set path_count [llength $paths]
  unset paths
  foreach cells $path_cells {
    set best NULL
    set best_slack $room
    foreach sta_inst $cells {
      set inst [sta::sta_to_db_inst $sta_inst]
      if {$inst eq "NULL" || $inst eq "" || ![swappable $inst] || [twin [$inst getMaster] -1] eq "NULL"} {
        continue
      }
      set slack 1e6
      foreach pin [get_pins -of_objects $sta_inst -filter "direction == output"] {
        set value [pin_slack $pin slack_max]
        if {$value ne ""} {
          set slack [expr {min($slack, $value)}]
        }
      }
      if {$slack > $best_slack} {
        set best $inst
        set best_slack $slack
      }
    }
    if {$best ne "NULL"} {
      dict set chosen [$best getName] $best
    }
  }
  dict for {name inst} $chosen {
    if {[swap $inst -1]} {
      incr count
    }
  }
  puts "vt_eco: hold round $round, $path_count paths, $count cells slower"
  if {$count == 0} {
    break
  }
  extract_again
  puts [format "vt_eco: setup at SS %.1f ps, hold at FF %.1f ps" \
    [expr {1e12 * [sta::worst_slack_scene $slow max]}] \
    [expr {1e12 * [sta::worst_slack_scene $fast min]}]]
}

# Hold swaps slow cells down, so setup is taken once more, with the same
# guard on hold.
setup_rounds "setup after hold" 4

# ----------------------------------------------------------------------------
# Capture leaves at SS
# ----------------------------------------------------------------------------

# An endpoint still failing once its paths hold no faster twin gets its
# clock later: the leaf buffer that drives its clock pin takes its slower
# twin, if every load of that leaf is a register with hold at FF above the
# guard and 5 ps and setup at SS from its outputs above the margin and
# 10 ps. On run 015's wires the data-path and register swaps stopped at
# -0.05 ps at sign-off (runs 021 and 022), on a path whose cells were all
# SLVT.
# The timer's instance of a database instance. Database names carry some
# bus brackets escaped and some not, and the timer reads either kind as a
# glob class, so every bracket is escaped once.
proc sta_cell {inst} {
  return [get_cells -quiet [string map {[ \\[ ] \\]} [string map {\\ {}} [$inst getName]]]]
}

# A dummy load of the tree builder (clkload*) drives nothing
proc dummy_load {inst} {
  if {[[$inst getMaster] isSequential]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" &&
        [llength [[$iterm getNet] getITerms]] > 1} {
      return 0
    }
  }
  return 1
}

# Empty when the leaf may go later, else the reason it may not
proc leaf_ok {net} {
  global margin hold_guard
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[dummy_load $load]} {
      continue
    }
    if {![swappable_register $load]} {
      return "load [$load getName] is no scan flip-flop"
    }
    set sta_load [sta_cell $load]
    if {[llength $sta_load] != 1} {
      return "load [$load getName] not found in the timer"
    }
    set hold [hold_slack $sta_load]
    if {$hold <= $hold_guard + 5e-12} {
      return [format "load %s has %.1f ps of hold" [$load getName] [expr {1e12 * $hold}]]
    }
    foreach pin [get_pins -of_objects $sta_load -filter "direction == output"] {
      set value [pin_slack $pin slack_max]
      if {$value ne "" && $value <= $margin + 10e-12} {
        return [format "load %s launches with %.1f ps of setup" [$load getName] [expr {1e12 * $value}]]
      }
    }
  }
  return ""
}

for {set round 1} {$round <= 2} {incr round} {
  set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 2000 \
    -endpoint_path_count 1 -slack_max 0]
  # A path's pins run from its endpoint back to the clock source
  set ends {}
  foreach path $paths {
    set end_pin [lindex [[$path path] pins] 0]
    if {![$end_pin is_top_level_port]} {
      lappend ends [$end_pin instance]
    }
  }
  set path_count [llength $paths]
  unset paths
  set chosen [dict create]
  foreach end $ends {
    set inst [sta::sta_to_db_inst $end]
    if {$inst eq "NULL" || $inst eq "" || ![swappable_register $inst]} {
      puts "vt_eco: endpoint [get_full_name $end] kept: no scan flip-flop"
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      puts "vt_eco: endpoint [$inst getName] kept: no clock net"
      continue
    }
    set net    [$clock_pin getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      puts "vt_eco: endpoint [$inst getName] kept: clock net [$net getName] has no driver"
      continue
    }
    set leaf [$driver getInst]
    if {![string match BUF* [[$leaf getMaster] getName]] || [twin [$leaf getMaster] -1] eq "NULL"} {
      puts "vt_eco: [$inst getName] kept: its clock comes from [$leaf getName] ([[$leaf getMaster] getName])"
      continue
    }
    if {[dict exists $chosen [$leaf getName]]} {
      continue
    }
    set reason [leaf_ok $net]
    if {$reason eq ""} {
      dict set chosen [$leaf getName] $leaf
    } else {
      puts "vt_eco: leaf [$leaf getName] kept: $reason"
    }
  }
  set count 0
  dict for {name leaf} $chosen {
    if {[swap $leaf -1]} {
      incr count
    }
  }
  puts "vt_eco: capture leaves round $round, $path_count paths, $count leaf buffers slower"
  if {$count == 0} {
    break
  }
  extract_again
  puts [format "vt_eco: setup at SS %.1f ps, hold at FF %.1f ps" \
    [expr {1e12 * [sta::worst_slack_scene $slow max]}] \
    [expr {1e12 * [sta::worst_slack_scene $fast min]}]]
}

# ----------------------------------------------------------------------------
# Clock branches
# ----------------------------------------------------------------------------

# Endpoints still failing are mended on their clock branches, one buffer at
# a time, walking up from the clock pin. A setup miss takes a slower twin
# on the capture branch and a faster one on the launch branch; a hold miss
# the reverse. A clock gate whose enable misses setup first takes its own
# faster twin, which lowers its setup time (run 023's 7_vt, _153866__clone_4
# at SS: 6.8 ps for the gate, 5.4 ps for each of its two single-load clock
# buffers taking RVT). Each swap is tried and kept only if the endpoint gains
# and every pin of every cell whose clock it moves keeps setup at SS at its
# old slack or the setup margin, and hold at FF at its old slack or the hold
# margin (run 025: the guard of 5 ps, 2 ps above the margin, refused every
# capture buffer of g_lane[2].u_lane.head_q[22], left at -5.1 ps). Port
# registers among them must stay within 45 ps of the mean clock arrival at
# both corners (limit 50 ps). Branches that clock more than 400 cells are
# left alone.
set branch_limit 400
set port_skew_guard 45e-12
set port_names [dict create]
foreach name [hrd_port_register_names] {
  dict set port_names $name 1
}

proc clock_iterm {inst} {
  foreach name {CLK clk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# Buffers from the clock pin up, nearest first, through clock gates
proc clock_chain {inst} {
  set chain {}
  set iterm [clock_iterm $inst]
  while {$iterm ne "NULL" && [llength $chain] < 8} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match BUF* $master]} {
      lappend chain $cell
      set iterm [$cell findITerm A]
    } elseif {[string match ICG* $master]} {
      set iterm [clock_iterm $cell]
    } else {
      break
    }
    if {[$iterm getNet] eq "NULL"} {
      break
    }
  }
  return $chain
}

# Cells clocked through a buffer or clock gate, clock gates included
proc clock_sinks {inst} {
  global branch_limit
  set sinks {}
  set nets {}
  foreach name {Y GCLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set cell [$iterm getInst]
      set master [[$cell getMaster] getName]
      if {[string match BUF* $master]} {
        set out [$cell findITerm Y]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
        continue
      }
      lappend sinks $cell
      if {[string match ICG* $master]} {
        lappend nets [[$cell findITerm GCLK] getNet]
      }
      if {[llength $sinks] > $branch_limit} {
        return {}
      }
    }
  }
  return $sinks
}

# {pin {setup hold}} for every pin of the cells but their clock pins
proc branch_slacks {cells} {
  set slacks [dict create]
  foreach cell $cells {
    set sta_inst [sta_cell $cell]
    if {[llength $sta_inst] != 1} {
      error "clock branches: [$cell getName] not found in the timer"
    }
    foreach pin [get_pins -of_objects $sta_inst] {
      if {[get_property $pin lib_pin_name] in {CLK clk GCLK}} {
        continue
      }
      dict set slacks [get_full_name $pin] [list [pin_slack $pin slack_max] [pin_slack $pin slack_min]]
    }
  }
  return $slacks
}

# {register offset}: each port register's largest distance from the mean
# clock arrival over the corners, in seconds
proc port_offsets {cells means} {
  global port_names
  # The arrivals are read from the timer's paths, which only a timing
  # update brings up to date after a swap
  sta::worst_slack_cmd max
  set offsets [dict create]
  foreach cell $cells {
    if {![dict exists $port_names [$cell getName]]} {
      continue
    }
    set pin [get_pins -of_objects [sta_cell $cell] -filter "lib_pin_name == CLK"]
    if {[llength $pin] != 1} {
      continue
    }
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrivals core_clk]} {
      continue
    }
    set offset 0.0
    dict for {corner time} [dict get $arrivals core_clk] {
      if {[dict exists $means $corner]} {
        set offset [expr {max($offset, abs($time - [dict get $means $corner]))}]
      }
    }
    dict set offsets [$cell getName] $offset
  }
  return $offsets
}

# A port register may end beyond the guard only if the swap brought it closer
proc port_offsets_ok {before after} {
  global port_skew_guard
  dict for {name offset} $after {
    if {$offset > $port_skew_guard && (![dict exists $before $name] || $offset > [dict get $before $name] + 0.1e-12)} {
      return 0
    }
  }
  return 1
}

proc slack_of {pin_name side} {
  set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
  set value [pin_slack $pin [expr {$side eq "setup" ? "slack_max" : "slack_min"}]]
  if {$value eq ""} {
    return 1e6
  }
  return [expr {$value + [port_correction $pin_name $side]}]
}

# Port budgets. The SDC counts them from the clock pin of one register,
# chosen when it is read as the register nearest the mean clock arrival
# over the corners loaded. This session loads SS and FF together, while the
# sign-off command reads one corner at a time and chooses at that corner's
# mean: in run 026 u_base_unpack.sample_beat_q[53] here and
# u_hfilter.complement_even_q[1] at SS in sign-off. A port path is
# therefore judged here against the mean arrival at its corner, and its
# slack is corrected by the distance of this session's reference from that
# mean. A swap on the reference's own branch then moves the correction with
# it, instead of being refused: run 026 refused every swap on the branch of
# _153866__clone_5, whose enable missed setup at SS by 3.1 ps from
# s_base_tuser at sign-off.
set reference_pins [dict create]
foreach key [array names ::clock_arrival::chosen] {
  set clock [lindex [split $key ,] 0]
  dict set reference_pins $clock $::clock_arrival::chosen($key)
}
set clock_means [dict create]
dict for {clock pin} $reference_pins {
  dict set clock_means $clock [lindex [::clock_arrival::measure $clock] 2]
}

# The reference's arrival less the mean, in seconds, at a corner
proc reference_offset {clock corner} {
  global reference_pins clock_means
  if {![dict exists $reference_pins $clock]} {
    error "port budgets: no reference register for $clock"
  }
  sta::worst_slack_cmd max
  set pin [dict get $reference_pins $clock]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals $clock $corner] || ![dict exists $clock_means $clock $corner]} {
    error "port budgets: no arrival of $clock at $corner on [get_full_name $pin]"
  }
  return [expr {[dict get $arrivals $clock $corner] - [dict get $clock_means $clock $corner]}]
}

# {endpoint {start_port end_port start_clock end_clock}} of the port paths
# among the branch step's targets
set port_targets [dict create]

# A port path's slack against the mean instead of the reference: a launch
# from an input port counts from the reference, so at SS its setup slack
# gains the reference's offset and at FF its hold slack loses it; a capture
# at an output port the reverse.
proc port_correction {end_name side} {
  global port_targets
  if {![dict exists $port_targets $end_name]} {
    return 0.0
  }
  lassign [dict get $port_targets $end_name] start_port end_port start_clock end_clock
  set corner [expr {$side eq "setup" ? "slow" : "fast"}]
  set sign   [expr {$side eq "setup" ? 1.0 : -1.0}]
  set correction 0.0
  if {$start_port && $start_clock ne ""} {
    set correction [expr {$correction + $sign * [reference_offset $start_clock $corner]}]
  }
  if {$end_port && $end_clock ne ""} {
    set correction [expr {$correction - $sign * [reference_offset $end_clock $corner]}]
  }
  return $correction
}

# {clock,corner offset}: each reference's offset at each corner, in seconds
proc reference_offsets {} {
  set offsets [dict create]
  dict for {clock pin} $::reference_pins {
    foreach corner {slow fast} {
      dict set offsets $clock,$corner [reference_offset $clock $corner]
    }
  }
  return $offsets
}

# True if the worst path of that side at the pin starts or ends at a port
proc port_path_at {pin_name side} {
  set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
  set scene [expr {$side eq "max" ? "slow" : "fast"}]
  if {[get_property $pin direction] eq "input"} {
    set paths [find_timing_paths -to $pin -path_delay $side -scenes $scene -group_path_count 1 -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -through $pin -path_delay $side -scenes $scene -group_path_count 1 -endpoint_path_count 1]
  }
  foreach path $paths {
    if {[[get_property $path startpoint] is_top_level_port] || [[get_property $path endpoint] is_top_level_port]} {
      return 1
    }
  }
  return 0
}

# Setup that a swap may leave at another pin of the branch: the hold
# margin, 3 ps. The setup margin of 5 ps allows for the 1.2 ps by which the
# sign-off command read port paths worse than this session (run 024); paths
# between registers read alike in both (run 026: g_lane[2].u_lane.head_q[22]
# at -2.2 ps in both). In runs 025 to 027 the 5 ps refused every capture
# buffer of head_q[22], which would have left head_q[25] 4.0 ps of setup.
set branch_setup_floor [expr {min($margin, $hold_margin)}]

# Tries one swap; keeps it and returns 1 if the target pin gains and the
# branch keeps its slacks, else puts the cell back and returns 0.
proc try_branch_swap {cell step target side means} {
  global margin hold_margin swapped branch_setup_floor
  set other [twin [$cell getMaster] $step]
  if {$other eq "NULL"} {
    return 0
  }
  set sinks [clock_sinks $cell]
  if {![llength $sinks]} {
    puts "vt_eco: [$cell getName] kept for $side $target: it clocks no cell or more than $::branch_limit"
    return 0
  }
  set moves_reference 0
  foreach reference $::reference_cells {
    if {[lsearch -exact $sinks $reference] >= 0} {
      set moves_reference 1
    }
  }
  sta::worst_slack_cmd max
  set before [branch_slacks $sinks]
  set offsets_before [port_offsets $sinks $means]
  set target_before [slack_of $target $side]
  if {$moves_reference} {
    set references_before [reference_offsets]
  }
  set master [$cell getMaster]
  set record [expr {[dict exists $swapped [$cell getName]] ? [dict get $swapped [$cell getName]] : ""}]
  $cell swapMaster $other
  set target_after [slack_of $target $side]
  # A branch that clocks the reference moves this session's port budgets
  # by the reference's move, which the sign-off command does not see: a pin
  # of the branch whose worst path starts or ends at a port must keep its
  # slack with that much to spare. Paths between registers of the branch
  # move at both ends here as at sign-off. Run 027 took the move off every
  # pin of the branch, and so refused the gate _153866__clone_5 on a hold
  # path from u_base_unpack.sample_beat_q[69] inside its own branch.
  set shift 0.0
  if {$moves_reference} {
    dict for {key offset} [reference_offsets] {
      set shift [expr {max($shift, abs($offset - [dict get $references_before $key]))}]
    }
  }
  set keep [expr {$target_after > $target_before + 0.5e-12}]
  set reason [format "the endpoint goes from %.1f to %.1f ps" [expr {1e12 * $target_before}] [expr {1e12 * $target_after}]]
  if {$keep} {
    dict for {pin values} [branch_slacks $sinks] {
      if {$pin eq $target || ![dict exists $before $pin]} {
        continue
      }
      lassign [dict get $before $pin] setup hold
      lassign $values new_setup new_hold
      if {$shift > 0 && $new_setup ne "" && $setup ne "" && $new_setup - $shift < min($setup, $branch_setup_floor) - 0.1e-12 &&
          [port_path_at $pin max]} {
        set new_setup [expr {$new_setup - $shift}]
      }
      if {$shift > 0 && $new_hold ne "" && $hold ne "" && $new_hold - $shift < min($hold, $hold_margin) - 0.1e-12 &&
          [port_path_at $pin min]} {
        set new_hold [expr {$new_hold - $shift}]
      }
      if {$setup ne "" && $new_setup ne "" && $new_setup < min($setup, $branch_setup_floor) - 0.1e-12} {
        set keep 0
        set reason [format "setup at %s goes from %.1f to %.1f ps" $pin [expr {1e12 * $setup}] [expr {1e12 * $new_setup}]]
        break
      }
      if {$hold ne "" && $new_hold ne "" && $new_hold < min($hold, $hold_margin) - 0.1e-12} {
        set keep 0
        set reason [format "hold at %s goes from %.1f to %.1f ps" $pin [expr {1e12 * $hold}] [expr {1e12 * $new_hold}]]
        break
      }
    }
  }
  if {$keep && ![port_offsets_ok $offsets_before [port_offsets $sinks $means]]} {
    set keep 0
    set reason "a port register would leave the port skew guard"
  }
  if {!$keep} {
    $cell swapMaster $master
    puts "vt_eco: [$cell getName] kept for $side $target: $reason"
    return 0
  }
  set from [expr {$record eq "" ? [$master getName] : [lindex $record 0]}]
  if {$from eq [$other getName]} {
    dict unset swapped [$cell getName]
  } else {
    dict set swapped [$cell getName] [list $from [$other getName]]
  }
  puts [format "vt_eco: %s %s to %s for %s %s, %.1f to %.1f ps" [$cell getName] [$master getName] \
    [$other getName] $side $target [expr {1e12 * $target_before}] [expr {1e12 * $target_after}]]
  if {$moves_reference} {
    puts [format "vt_eco: %s moves the port budgets' reference by %.1f ps" [$cell getName] [expr {1e12 * $shift}]]
  }
  return 1
}

# Walks a branch while the target misses its goal
proc mend_branch {chain step target side goal means} {
  set count 0
  foreach cell $chain {
    if {[slack_of $target $side] >= $goal} {
      break
    }
    incr count [try_branch_swap $cell $step $target $side $means]
  }
  return $count
}

# Endpoints below the goal, since the sign-off command reads port paths
# 1.2 ps worse than this session at SS (run 024) and hold at FF only just
# met (+0.6 ps) leaves the block no margin at the top. Port paths are judged
# against the mean clock arrival: the search reaches past the goal by twice
# the largest reference offset, and a port path found is kept only if its
# corrected slack misses the goal.
proc failing_ends {side scene goal} {
  global port_targets
  set reach 0.0
  dict for {key offset} [reference_offsets] {
    set reach [expr {max($reach, 2 * abs($offset))}]
  }
  set paths [find_timing_paths -path_delay [expr {$side eq "setup" ? "max" : "min"}] -scenes $scene \
    -group_path_count 200 -endpoint_path_count 1 -slack_max [sta::time_sta_ui [expr {$goal + $reach}]]]
  set found {}
  foreach path $paths {
    set end_pin   [get_property $path endpoint]
    set start_pin [get_property $path startpoint]
    set start_clock [get_property $path startpoint_clock]
    set end_clock   [get_property $path endpoint_clock]
    lappend found [list [get_full_name $end_pin] [$end_pin is_top_level_port] \
      [get_full_name $start_pin] [$start_pin is_top_level_port] \
      [sta::time_ui_sta [get_property $path slack]] \
      [expr {$start_clock in {"" NULL} ? "" : [sta::get_full_name $start_clock]}] \
      [expr {$end_clock in {"" NULL} ? "" : [sta::get_full_name $end_clock]}]]
  }
  unset paths
  set ends {}
  foreach end $found {
    lassign $end end_name end_port start_name start_port slack start_clock end_clock
    if {$end_port || $start_port} {
      dict set port_targets $end_name [list $start_port $end_port $start_clock $end_clock]
    } elseif {[dict exists $port_targets $end_name]} {
      dict unset port_targets $end_name
    }
    if {$slack + [port_correction $end_name $side] < $goal} {
      lappend ends [lrange $end 0 3]
    }
  }
  return $ends
}

proc db_cell_of {pin_name} {
  set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
  set inst [sta::sta_to_db_inst [$pin instance]]
  return [expr {$inst eq "" ? "NULL" : $inst}]
}

# The registers from which the SDC's port budgets count here (see port
# correction above)
set reference_cells {}
foreach key [array names ::clock_arrival::chosen] {
  set inst [sta::sta_to_db_inst [$::clock_arrival::chosen($key) instance]]
  lappend reference_cells $inst
  set clock [lindex [split $key ,] 0]
  puts [format "vt_eco: port budgets count from %s (%s), %.1f ps from the mean at SS and %.1f ps at FF" \
    [$inst getName] $key [expr {1e12 * [reference_offset $clock slow]}] [expr {1e12 * [reference_offset $clock fast]}]]
}
if {![llength $reference_cells]} {
  error "clock branches: the SDC chose no reference register"
}

# Up to three rounds, each on the extraction after the last, since a swap
# moves the slack of other endpoints. A clock gate whose own swap was
# refused before its branch moved may take it once the branch is later.
set means [lindex [::clock_arrival::measure core_clk] 2]
for {set round 1} {$round <= 3} {incr round} {
  set round_count 0
  foreach {side scene goal capture_step} [list setup slow $margin -1 hold fast $hold_margin 1] {
    set count 0
    set ends [failing_ends $side $scene $goal]
    foreach end $ends {
      lassign $end end_name end_port start_name start_port
      if {$end_port} {
        continue
      }
      set capture [db_cell_of $end_name]
      if {$capture eq "NULL"} {
        continue
      }
      set gate [expr {$side eq "setup" && [string match ICG* [[$capture getMaster] getName]]}]
      if {$gate} {
        incr count [try_branch_swap $capture 1 $end_name $side $means]
      }
      incr count [mend_branch [clock_chain $capture] $capture_step $end_name $side $goal $means]
      if {!$start_port && [slack_of $end_name $side] < $goal} {
        set launch [db_cell_of $start_name]
        if {$launch ne "NULL"} {
          incr count [mend_branch [clock_chain $launch] [expr {-$capture_step}] $end_name $side $goal $means]
        }
      }
      if {$gate && [slack_of $end_name $side] < $goal} {
        incr count [try_branch_swap $capture 1 $end_name $side $means]
      }
    }
    puts "vt_eco: clock branches round $round, $side: [llength $ends] endpoints, $count swaps"
    incr round_count $count
  }
  if {$round_count == 0} {
    break
  }
  extract_again
  puts [format "vt_eco: setup at SS %.1f ps, hold at FF %.1f ps" \
    [expr {1e12 * [sta::worst_slack_scene $slow max]}] \
    [expr {1e12 * [sta::worst_slack_scene $fast min]}]]
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# A port register of core_clk still beyond the guard on the extracted wires
# walks its clock chain, nearest buffer first: a late register's buffers
# take their faster twin and an early one's their slower twin, one step
# each, until it is within the guard. A swap is kept only if the register
# comes nearer the mean, no port register of the branch leaves the guard,
# and every other pin of the branch keeps the slacks that the branch rounds
# ask for. Branches that clock the port budgets' reference are left alone.
# Run 038's sign-off read core_reset_q 64.2 ps after the mean at SS, where
# port skew after the tree had read 53.4 ps on placement estimates.
proc try_port_swap {cell step name means} {
  global hold_margin swapped branch_setup_floor
  set other [twin [$cell getMaster] $step]
  if {$other eq "NULL"} {
    return 0
  }
  set sinks [clock_sinks $cell]
  if {![llength $sinks]} {
    return 0
  }
  foreach reference $::reference_cells {
    if {[lsearch -exact $sinks $reference] >= 0} {
      puts "vt_eco: [$cell getName] kept for port register $name: it clocks the port budgets' reference"
      return 0
    }
  }
  sta::worst_slack_cmd max
  set before [branch_slacks $sinks]
  set offsets_before [port_offsets $sinks $means]
  set master [$cell getMaster]
  set record [expr {[dict exists $swapped [$cell getName]] ? [dict get $swapped [$cell getName]] : ""}]
  $cell swapMaster $other
  set offsets_after [port_offsets $sinks $means]
  set keep [expr {[dict get $offsets_after $name] < [dict get $offsets_before $name] - 0.3e-12}]
  set reason [format "the register goes from %.1f to %.1f ps" [expr {1e12 * [dict get $offsets_before $name]}] \
    [expr {1e12 * [dict get $offsets_after $name]}]]
  if {$keep && ![port_offsets_ok $offsets_before $offsets_after]} {
    set keep 0
    set reason "another port register would leave the port skew guard"
  }
  if {$keep} {
    dict for {pin values} [branch_slacks $sinks] {
      if {![dict exists $before $pin]} {
        continue
      }
      lassign [dict get $before $pin] setup hold
      lassign $values new_setup new_hold
      if {$setup ne "" && $new_setup ne "" && $new_setup < min($setup, $branch_setup_floor) - 0.1e-12} {
        set keep 0
        set reason [format "setup at %s goes from %.1f to %.1f ps" $pin [expr {1e12 * $setup}] [expr {1e12 * $new_setup}]]
        break
      }
      if {$hold ne "" && $new_hold ne "" && $new_hold < min($hold, $hold_margin) - 0.1e-12} {
        set keep 0
        set reason [format "hold at %s goes from %.1f to %.1f ps" $pin [expr {1e12 * $hold}] [expr {1e12 * $new_hold}]]
        break
      }
    }
  }
  if {!$keep} {
    $cell swapMaster $master
    puts "vt_eco: [$cell getName] kept for port register $name: $reason"
    return 0
  }
  set from [expr {$record eq "" ? [$master getName] : [lindex $record 0]}]
  if {$from eq [$other getName]} {
    dict unset swapped [$cell getName]
  } else {
    dict set swapped [$cell getName] [list $from [$other getName]]
  }
  puts [format "vt_eco: %s %s to %s for port register %s, %.1f to %.1f ps from the mean" [$cell getName] \
    [$master getName] [$other getName] $name [expr {1e12 * [dict get $offsets_before $name]}] \
    [expr {1e12 * [dict get $offsets_after $name]}]]
  return 1
}

# Signed offset of a port register from the mean at its farthest corner
proc port_signed_offset {cell means} {
  sta::worst_slack_cmd max
  set pin [get_pins -of_objects [sta_cell $cell] -filter "lib_pin_name == CLK"]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  set worst 0.0
  dict for {corner time} [dict get $arrivals core_clk] {
    if {[dict exists $means $corner] && abs($time - [dict get $means $corner]) > abs($worst)} {
      set worst [expr {$time - [dict get $means $corner]}]
    }
  }
  return $worst
}

# A branch moves earlier only as far as the setup of its registers allows.
# Before the late register's chain is walked, the worst paths into every
# data pin of its leaf's cells take faster twins, as in the setup rounds,
# until each pin has the register's distance beyond the guard, 2 ps and the
# branch floor to spare (at most 25 ps), or no cell is left to swap. On run
# 039's 6_final the 18 registers of clknet_leaf_34_core_clk_regs
# (u_base_unpack's state, write mask and row index, from the s_base ports)
# sat 54.4 ps after the mean at SS and 56.8 ps at FF, behind a 65 um branch
# wire that read 60 ps at SS, with setup slack at SS of -0.8 to 13.5 ps at
# six of their data pins.
proc port_room_rounds {cells goal rounds} {
  global hold_guard hold_margin swapped
  set pins {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects [sta_cell $cell] -filter "direction == input"] {
      if {![get_property $pin is_register_clock] && [get_property $pin lib_pin_name] ni {CLK clk}} {
        lappend pins $pin
      }
    }
  }
  if {![llength $pins]} {
    return 0
  }
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set paths [find_timing_paths -to $pins -path_delay max -scenes slow -group_path_count 500 \
      -endpoint_path_count 5 -unique_paths_to_endpoint -slack_max [sta::time_sta_ui $goal]]
    set candidates [dict create]
    foreach path $paths {
      foreach sta_inst [path_insts $path] {
        dict set candidates [get_full_name $sta_inst] $sta_inst
      }
    }
    set path_count [llength $paths]
    unset paths
    set count 0
    set holds [dict create]
    dict for {name sta_inst} $candidates {
      set inst [sta::sta_to_db_inst $sta_inst]
      if {$inst eq "NULL" || $inst eq ""} {
        continue
      }
      set hold [hold_slack $sta_inst]
      if {([swappable $inst] || [swappable_register $inst]) && $hold > $hold_guard} {
        dict set holds $name [list $inst $sta_inst $hold]
      }
    }
    dict for {name entry} $holds {
      if {[swap [lindex $entry 0] 1]} {
        incr count
      } else {
        dict unset holds $name
      }
    }
    if {$count == 0} {
      puts [format "vt_eco: port room round %d, %d paths below %.1f ps, no cell to swap" $round $path_count \
        [expr {1e12 * $goal}]]
      break
    }
    extract_again
    # These rounds run after the hold rounds, so a swap that takes hold at
    # FF at its cell below its old slack or the hold margin goes back.
    set back 0
    dict for {name entry} $holds {
      lassign $entry inst sta_inst hold
      if {[hold_slack $sta_inst] < min($hold, $hold_margin) - 0.1e-12} {
        swap $inst -1
        set record [dict get $swapped [$inst getName]]
        if {[lindex $record 0] eq [lindex $record 1]} {
          dict unset swapped [$inst getName]
        }
        incr back
      }
    }
    if {$back} {
      extract_again
    }
    puts [format "vt_eco: port room round %d, %d paths below %.1f ps, %d cells faster, %d back for hold" \
      $round $path_count [expr {1e12 * $goal}] $count $back]
    incr total [expr {$count - $back}]
    if {$count == $back} {
      break
    }
  }
  return $total
}

set port_means [lindex [::clock_arrival::measure core_clk] 2]
set port_cells {}
foreach name [dict keys $port_names] {
  set cell [$block findInst $name]
  if {$cell ne "NULL" && ![string match ICG* [[$cell getMaster] getName]]} {
    lappend port_cells $cell
  }
}
set offsets [port_offsets $port_cells $port_means]
set worst_port 0.0
set far_ports {}
dict for {name offset} $offsets {
  set worst_port [expr {max($worst_port, $offset)}]
  if {$offset > $port_skew_guard} {
    lappend far_ports $name
  }
}
puts [format "vt_eco: port skew of core_clk %.1f ps over %d port registers, %d beyond the guard of %.1f ps" \
  [expr {1e12 * $worst_port}] [dict size $offsets] [llength $far_ports] [expr {1e12 * $port_skew_guard}]]
set count 0
set roomed [dict create]
foreach name $far_ports {
  set cell [$block findInst $name]
  set offset [dict get [port_offsets [list $cell] $port_means] $name]
  if {$offset <= $port_skew_guard} {
    puts [format "vt_eco: port register %s now %.1f ps from the mean" $name [expr {1e12 * $offset}]]
    continue
  }
  set chain [clock_chain $cell]
  if {[port_signed_offset $cell $port_means] > 0 && [llength $chain] &&
      ![dict exists $roomed [[lindex $chain 0] getName]]} {
    dict set roomed [[lindex $chain 0] getName] 1
    set goal [expr {$branch_setup_floor + min($offset - $port_skew_guard + 2e-12, 25e-12)}]
    set room [port_room_rounds [clock_sinks [lindex $chain 0]] $goal 4]
    if {$room} {
      set port_means [lindex [::clock_arrival::measure core_clk] 2]
    }
  }
  foreach buffer $chain {
    if {[dict get [port_offsets [list $cell] $port_means] $name] <= $port_skew_guard} {
      break
    }
    set step [expr {[port_signed_offset $cell $port_means] > 0 ? 1 : -1}]
    incr count [try_port_swap $buffer $step $name $port_means]
  }
  puts [format "vt_eco: port register %s ends %.1f ps from the mean" $name \
    [expr {1e12 * [dict get [port_offsets [list $cell] $port_means] $name]}]]
}
puts "vt_eco: port registers, [llength $far_ports] beyond the guard, $count swaps"
if {$count} {
  extract_again
  set offsets [port_offsets $port_cells [lindex [::clock_arrival::measure core_clk] 2]]
  set worst_port 0.0
  dict for {name offset} $offsets {
    set worst_port [expr {max($worst_port, $offset)}]
  }
  puts [format "vt_eco: port skew of core_clk %.1f ps after the port swaps" [expr {1e12 * $worst_port}]]
}

# ----------------------------------------------------------------------------
# Signal slew
# ----------------------------------------------------------------------------

# A net whose loads see a slew above 310 ps at SS (limit 320 ps) takes the
# faster twin of its driver, kept only if the slew falls and hold at FF at
# the driver stays at its old slack or the guard. In run 023 three pins read
# 325.2 ps at SS, on the long net of the port buffer input154.
set slew_threshold 310.0
proc net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}
set slow_nets [dict create]
foreach pin [get_pins -hierarchical * -filter "direction == input"] {
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > $slew_threshold} {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 1} {
      dict set slow_nets [get_full_name $net] $net
    }
  }
}
set count 0
dict for {name net} $slow_nets {
  set db_net [sta::sta_to_db_net $net]
  set driver [$db_net getFirstOutput]
  if {$driver eq "NULL" || ![swappable [$driver getInst]]} {
    puts "vt_eco: net $name ([format %.1f [net_slew $net]] ps) kept: its driver is no cell that may swap"
    continue
  }
  set inst [$driver getInst]
  set other [twin [$inst getMaster] 1]
  if {$other eq "NULL"} {
    puts "vt_eco: net $name ([format %.1f [net_slew $net]] ps) kept: [$inst getName] has no faster twin"
    continue
  }
  set sta_inst [sta_cell $inst]
  set slew_before [net_slew $net]
  set hold_before [hold_slack $sta_inst]
  set master [$inst getMaster]
  $inst swapMaster $other
  set slew_after [net_slew $net]
  set hold_after [hold_slack $sta_inst]
  if {$slew_after < $slew_before && $hold_after >= min($hold_before, $hold_guard)} {
    $inst swapMaster $master
    swap $inst 1
    incr count
    puts [format "vt_eco: net %s, driver %s faster, slew %.1f to %.1f ps" $name [$inst getName] $slew_before $slew_after]
  } else {
    $inst swapMaster $master
    puts [format "vt_eco: net %s kept: slew %.1f to %.1f ps, hold at %s %.1f to %.1f ps" $name \
      $slew_before $slew_after [$inst getName] [expr {1e12 * $hold_before}] [expr {1e12 * $hold_after}]]
  }
}
puts "vt_eco: signal slew, [dict size $slow_nets] nets over [format %.0f $slew_threshold] ps, $count drivers faster"
if {$count} {
  extract_again
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/7_vt_swaps.rpt w]
dict for {name change} $swapped {
  # Written as a Tcl list, since register names carry escaped brackets
  puts $report [list $name [lindex $change 0] [lindex $change 1]]
}
close $report
puts "vt_eco: [dict size $swapped] cells swapped"
write_corner_slack $::env(REPORTS_DIR)/7_vt_end_slack.rpt

# The extraction has rewritten the wires here, so eco_vt_apply.tcl applies
# the list to the routed database in a session of its own.
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
