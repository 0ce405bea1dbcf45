# ============================================================================
# ci_checks.tcl : constraint, macro and supply checks for CI
# ============================================================================

# Reads HRD_ODB and checks it in mode HRD_MODE.
set odb_file $::env(HRD_ODB)
set sdc_file $::env(HRD_SDC_FILE)
set mode     $::env(HRD_MODE)
set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

if {![file exists $odb_file]} {
  error "ci_checks: no database $odb_file"
}
read_db $odb_file

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT RVT} {
  foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*] {
    if {![string match *FAKE* $lib]} {
      read_liberty $lib
    }
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_256x32.lib

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every object query in the SDC must find something.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command strict_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [strict_COMMAND {*}$args]
    if {![llength $found]} {
      fail "SDC: COMMAND $args matches nothing"
    }
    return $found
  }]
}
set ::hrd_mode $mode
source $sdc_file
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename strict_$command $command
}

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in
# shift mode every gated register would look unclocked here, though sign-off
# times them. The check holds the scan flops' SE pins at 1 instead and
# leaves the gates' SE free.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  foreach cell [get_cells *] {
    if {[string match SDFH* [get_property $cell ref_name]]} {
      set_case_analysis 1 [get_pins [get_full_name $cell]/SE]
    }
  }
}

foreach crossing {ring_to_core core_to_ring} {
  if {![llength [set $crossing]]} {
    fail "SDC: the $crossing crossing has no endpoint"
  }
}

# check_setup returns 1 when it finds nothing. The flow mode makes every
# path from scan_en false on purpose, which leaves the scan flops' SE pins
# unconstrained there, so unconstrained endpoints are judged in the two
# sign-off modes alone.
set setup_options {-verbose -no_clock -no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks}
if {$mode ne "flow"} {
  lappend setup_options -unconstrained_endpoints
}
if {![check_setup {*}$setup_options]} {
  fail "check_setup in mode $mode"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

foreach macro $macros {
  set name [$macro getName]
  set box  [$macro getBBox]
  if {![$macro isPlaced]} {
    fail "macro $name is not placed"
  }
  if {[$macro getOrient] ni {R0 MY}} {
    fail "macro $name has orientation [$macro getOrient]"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  foreach other $macros {
    if {$other eq $macro || [$other getName] <= $name} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  fail "$open_supplies supply pins are unconnected"
}

# The platform gives M8 and M9 no resistance, which stops the grid check.
# Cells are not on their rows before legalization, so the grid is checked
# for islands only, and the cells' supply pins by their nets above.
# The registers held FIRM off their rows through global placement are
# released first, as the flow releases them before legalization.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
source [file join [file dirname [info script]] release_registers.tcl]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "power grid of $net: $message"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
  puts "ci_checks: $failures failures in mode $mode"
  exit 1
}
puts "ci_checks: mode $mode passed"
