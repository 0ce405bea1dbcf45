# ============================================================================
# fold_model_derates.tcl : derates and shortest outputs into a model
# ============================================================================

# write_timing_model leaves out set_timing_derate, and it gives every
# output one clock to output arc, that of the longest path. A top that
# reads the model can derate its delay arcs but not its setup and hold
# values, and it sees no short path. So the model written by
# write_timing_views.tcl is mended here from flat timing of the same
# corner and extraction:
#   setup and hold of each input edge move by what the sign-off derates
#   cost the flat path, and
#   each output gets a second clock to output arc, the first moved by the
#   gap between the flat shortest and longest path, which the timer takes
#   for early arrivals only.
foreach variable {HRD_ODB HRD_CORNER HRD_SPEF HRD_LIB FLOW_HOME} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "fold_model_derates: $variable is not set"
  }
}
source [file join [file dirname [info script]] .. .. scripts timing_session.tcl]

# ----------------------------------------------------------------------------
# Model arcs
# ----------------------------------------------------------------------------

set input [open $::env(HRD_LIB) r]
set lines [split [read $input] "\n"]
close $input

# {port clock} of every input with setup and hold arcs and of every output
# with a clock to output arc
set inputs  {}
set outputs {}
set pin ""
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    continue
  }
  if {[regexp {related_pin : "([^"]+)"} $line -> related]} {
    continue
  }
  if {[regexp {timing_type : (setup_rising|hold_rising|rising_edge);} $line -> type]} {
    if {$type eq "rising_edge"} {
      dict set outputs $pin $related
    } else {
      dict set inputs $pin $related
    }
  }
}
if {[dict size $inputs] == 0 || [dict size $outputs] == 0} {
  error "fold_model_derates: $::env(HRD_LIB) has no port arcs"
}

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

foreach path [corner_libs $::env(HRD_CORNER)] {
  read_liberty $path
}
read_db $::env(HRD_ODB)
read_spef $::env(HRD_SPEF)
check_annotation

# Clocks from the ports at time 0 and every port at delay 0 from the clock
# of its arcs, with no uncertainty, so the slacks are the arcs themselves.
create_clock -name core_clk -period 1000  [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_load 4.0 [all_outputs]
dict for {port clock} $inputs {
  set_input_delay 0 -clock $clock [get_ports $port]
}
dict for {port clock} $outputs {
  set_output_delay 0 -clock $clock [get_ports $port]
}
set_false_path -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -from [get_clocks ring_clk] -to [get_clocks core_clk]

proc port_slacks {ports} {
  set slacks {}
  foreach port [dict keys $ports] {
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      set slack [get_property [get_ports $port] $property]
      if {![string is double -strict $slack] || abs($slack) > 1e6} {
        error "fold_model_derates: no flat path at $port ($property)"
      }
      dict set slacks $port $property $slack
    }
  }
  return $slacks
}

set nominal [port_slacks $inputs]

# the sign-off derates
foreach type {-cell_delay -net_delay} {
  set_timing_derate -early 0.95 $type
  set_timing_derate -late  1.05 $type
}
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells
set derated [port_slacks $inputs]

# Early arcs stay nominal, as the top derates them itself.
foreach type {-cell_delay -net_delay} {
  set_timing_derate -early 1.0 $type
  set_timing_derate -late  1.0 $type
}
set_timing_derate -early 1.0 -cell_delay $sram_cells
set_timing_derate -late  1.0 -cell_delay $sram_cells
set clocked [port_slacks $outputs]

# ----------------------------------------------------------------------------
# Model edits
# ----------------------------------------------------------------------------

proc shift_values {line offset} {
  if {![regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]} {
    error "fold_model_derates: cannot read $line"
  }
  set shifted [lmap value [split $numbers ","] {format %.5f [expr {[string trim $value] + $offset}]}]
  return "$head[join $shifted ,]$tail"
}

set edited  {}
set group   {}
set depth   0
set pin     ""
set setups  0
set holds   0
set earlies 0
foreach line $lines {
  if {$depth == 0} {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    if {[regexp {^\s*timing\(\) \{} $line]} {
      set group [list $line]
      set depth 1
      continue
    }
    lappend edited $line
    continue
  }

  lappend group $line
  incr depth [regexp -all {\{} $line]
  incr depth -[regexp -all {\}} $line]
  if {$depth > 0} {
    continue
  }

  # A whole timing group of pin $pin
  set text [join $group "\n"]
  regexp {timing_type : (\w+);} $text -> type
  switch -- $type {
    setup_rising - hold_rising {
      set check [expr {$type eq "setup_rising" ? "max" : "min"}]
      set edge ""
      set result {}
      foreach entry $group {
        regexp {^\s*(rise|fall)_constraint} $entry -> edge
        if {[regexp {^\s*values\(} $entry]} {
          set cost [expr {[dict get $nominal $pin slack_${check}_$edge] - [dict get $derated $pin slack_${check}_$edge]}]
          set entry [shift_values $entry $cost]
        }
        lappend result $entry
      }
      lappend edited {*}$result
      incr [expr {$check eq "max" ? "setups" : "holds"}]
    }
    rising_edge {
      lappend edited {*}$group
      set period [get_property [get_clocks [dict get $outputs $pin]] period]
      set edge ""
      set early {}
      set gaps {}
      foreach entry $group {
        if {[regexp {^\s*cell_(rise|fall)\(} $entry -> edge]} {
          set longest  [expr {$period - [dict get $clocked $pin slack_max_$edge]}]
          set shortest [dict get $clocked $pin slack_min_$edge]
          dict set gaps $edge [expr {min(0.0, $shortest - $longest)}]
        } elseif {[regexp {^\s*(rise|fall)_transition\(} $entry]} {
          set edge ""
        }
        if {$edge ne "" && [regexp {^\s*values\(} $entry]} {
          set entry [shift_values $entry [dict get $gaps $edge]]
        }
        lappend early $entry
        # The timer keeps only one of two arcs that are alike in pins, type
        # and condition, so the early arc gets an sdf_cond of its own.
        if {[regexp {timing_type : rising_edge;} $entry]} {
          lappend early [regsub {timing_type.*$} $entry {sdf_cond : "early";}]
        }
      }
      if {[tcl::mathfunc::min {*}[dict values $gaps]] < -0.5} {
        lappend edited {*}$early
        incr earlies
      }
    }
    default {
      lappend edited {*}$group
    }
  }
  set group {}
}
if {$depth != 0} {
  error "fold_model_derates: unbalanced braces in $::env(HRD_LIB)"
}

set output [open $::env(HRD_LIB) w]
puts -nonewline $output [join $edited "\n"]
close $output
puts "fold_model_derates: $setups setup and $holds hold arcs derated, $earlies early clock to output arcs added"
