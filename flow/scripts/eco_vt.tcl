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
# speed. Clock cells, registers, clock gates and macros are left alone.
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
  foreach pattern $dont_use_patterns {
    if {[string match $pattern $other]} {
      return NULL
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

set margin [expr {$::env(HRD_VT_SETUP_MARGIN) * 1e-12}]
for {set round 1} {$round <= 4} {incr round} {
  set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 2000 \
    -endpoint_path_count 1 -slack_max $margin]
  set count 0
  foreach path $paths {
    foreach sta_inst [path_insts $path] {
      set inst [sta::sta_to_db_inst $sta_inst]
      if {[swappable $inst] && [swap $inst 1]} {
        incr count
      }
    }
  }
  puts "vt_eco: setup round $round, [llength $paths] paths, $count cells faster"
  if {$count == 0} {
    break
  }
  extract_again
  puts [format "vt_eco: setup at SS %.1f ps, hold at FF %.1f ps" \
    [expr {1e12 * [sta::worst_slack_scene $slow max]}] \
    [expr {1e12 * [sta::worst_slack_scene $fast min]}]]
}

# ----------------------------------------------------------------------------
# Hold at FF
# ----------------------------------------------------------------------------

# A hold path's cell with the most setup slack at SS takes its slower twin,
# if that slack exceeds the setup room given.
set room [expr {$::env(HRD_VT_SETUP_ROOM) * 1e-12}]
set hold_margin [expr {$::env(HRD_VT_HOLD_MARGIN) * 1e-12}]
for {set round 1} {$round <= 4} {incr round} {
  set paths [find_timing_paths -path_delay min -scenes fast -group_path_count 2000 \
    -endpoint_path_count 1 -slack_max $hold_margin]
  set count 0
  foreach path $paths {
    set best NULL
    set best_slack $room
    foreach sta_inst [path_insts $path] {
      set inst [sta::sta_to_db_inst $sta_inst]
      if {![swappable $inst] || [twin [$inst getMaster] -1] eq "NULL"} {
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
    if {$best ne "NULL" && [swap $best -1]} {
      incr count
    }
  }
  puts "vt_eco: hold round $round, [llength $paths] paths, $count cells slower"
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
  puts $report "$name [lindex $change 0] [lindex $change 1]"
}
close $report
puts "vt_eco: [dict size $swapped] cells swapped"
write_corner_slack $::env(REPORTS_DIR)/7_vt_end_slack.rpt

# The extraction has rewritten the wires here, so eco_vt_apply.tcl applies
# the list to the routed database in a session of its own.
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
