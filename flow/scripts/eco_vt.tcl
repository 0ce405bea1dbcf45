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

source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(HRD_ECO_ODB)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(HRD_SDC_FILE)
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
  # The dont-use list bars scan flip-flops from synthesis and repair; a
  # scan flip-flop already placed may still take its own twin.
  if {![string match SDF* $name]} {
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

# Worst hold slack at the cell's pins, its clock pin left out: a register's
# data inputs and outputs both count.
proc hold_slack {sta_inst} {
  set slack 1e6
  foreach pin [get_pins -of_objects $sta_inst] {
    if {[get_property $pin is_register_clock]} {
      continue
    }
    set value [get_property $pin slack_min]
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
      -endpoint_path_count 5 -unique_paths_to_endpoint -slack_max $margin]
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
    -endpoint_path_count 1 -slack_max $hold_margin]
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
        set slack [expr {min($slack, [get_property $pin slack_max])}]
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
      set value [get_property $pin slack_max]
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
