# ============================================================================
# timing_session.tcl : database, constraints and parasitics for the checks
# ============================================================================

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

# The cell libraries of corner SS or FF in LVT, SLVT and RVT, and the two
# SRAM views, which the kit gives at typical only.
proc corner_libs {corner} {
  set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set files {}
  foreach flavour {LVT SLVT RVT} {
    foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $library_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$version.lib.gz
    }
    lappend files $library_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  }
  lappend files $library_dir/fakeram_256x128.lib $library_dir/fakeram7_256x32.lib
  foreach path $files {
    if {![file readable $path]} {
      error "corner_libs: cannot read $path"
    }
  }
  return $files
}

# ----------------------------------------------------------------------------
# Database state
# ----------------------------------------------------------------------------

# A clock has a tree when its port drives only buffers and inverters.
proc clock_tree_built {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return 0
  }
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] == 0} {
    return 0
  }
  foreach iterm $loads {
    if {![regexp {^(BUF|INV|CLKBUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

proc database_routed {block} {
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------

# Fails when routed nets have no parasitics in the timer. A driver without
# them reads as unannotated; 924 of 100,733 drivers did on run 006's final
# database, and all of them do when nothing was read.
proc check_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    error "cannot read the parasitic annotation report: $text"
  }
  set drivers [llength [get_pins -hierarchical -filter "direction == output"]]
  if {$unannotated > 0.1 * $drivers} {
    error "$unannotated of $drivers drivers carry no parasitics"
  }
}

# Reads HRD_ODB and HRD_SDC at one corner in one mode. Clocks propagate once
# core_clk has a tree. A routed database is extracted, a placed one gets
# wire estimates. Returns a dict of routed, tree and parasitics.
proc open_timing_session {corner mode} {
  foreach variable {HRD_ODB HRD_SDC FLOW_HOME} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
      error "$variable is not set"
    }
  }
  foreach path [list $::env(HRD_ODB) $::env(HRD_SDC)] {
    if {![file readable $path]} {
      error "cannot read $path"
    }
  }

  foreach path [corner_libs $corner] {
    read_liberty $path
  }
  read_db $::env(HRD_ODB)
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "$::env(HRD_ODB) holds no block"
  }

  set tree   [clock_tree_built $block core_clk]
  set routed [database_routed $block]

  set platform_dir $::env(FLOW_HOME)/platforms/asap7
  if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    # The extraction stays in the database until it is written out and read
    # back: without this the timer sees pin loads only.
    set spef [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] \
      "hrd_timing_[pid].spef"]
    write_spef $spef
    read_spef $spef
    file delete $spef
    check_annotation
    set parasitics extracted
    # The SDC is read after the parasitics, as the sign-off command reads
    # it: its port budgets count from the register nearest the mean clock
    # arrival when it is read, and read before the extraction that choice
    # fell on a register 24.9 ps late at SS on run 023's 7_vt.
    set ::hrd_mode         $mode
    set ::clock_tree_built $tree
    uplevel #0 [list source $::env(HRD_SDC)]
  } else {
    # Wire estimates tell clock nets by the SDC's clocks, so it comes first.
    set ::hrd_mode         $mode
    set ::clock_tree_built $tree
    uplevel #0 [list source $::env(HRD_SDC)]
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }
  return [dict create routed $routed tree $tree parasitics $parasitics]
}
