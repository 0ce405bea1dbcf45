# ============================================================================
# check_clock_tree.tcl : clock skew and insertion delay per clock
# ============================================================================

# Reads HRD_ODB and HRD_SDC in mode func at the corner in HRD_CORNER (SS or
# FF). The specification sets no bound on either figure, so they are
# reported, and the check fails only when a clock has no built tree or a
# sink has no propagated arrival.
set clocks {core_clk ring_clk}

proc finish {verdict reason} {
  puts "check_clock_tree: $verdict ($reason)"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

if {![info exists ::env(HRD_CORNER)] || $::env(HRD_CORNER) ni {SS FF}} {
  finish FAIL "HRD_CORNER must be SS or FF"
}
set corner $::env(HRD_CORNER)

# ============================================================================
# Design
# ============================================================================

source [file join [file dirname [info script]] timing_session.tcl]
if {[catch {open_timing_session $corner func} session]} {
  finish FAIL $session
}
set block [ord::get_db_block]

foreach clock $clocks {
  if {![clock_tree_built $block $clock]} {
    finish FAIL "$clock has no built tree"
  }
}

# ============================================================================
# Arrivals
# ============================================================================

# Late arrivals of the rising edge at every register and SRAM clock pin.
# Clock gates are nodes of the tree, not sinks, so they are left out.
set figures {}
foreach clock $clocks {
  set earliest {}
  set latest   {}
  set sinks    0
  set total    0.0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      finish FAIL "no propagated arrival at [get_full_name $pin] on $clock"
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival [get_full_name $pin]]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival [get_full_name $pin]]
    }
    set total [expr {$total + $arrival}]
    incr sinks
  }
  if {$sinks == 0} {
    finish FAIL "$clock reaches no register"
  }

  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  puts [format "check_clock_tree: %s %s, %d sinks, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
    $clock $corner $sinks [lindex $earliest 0] [lindex $latest 0] [expr {$total / $sinks}] $skew]
  puts "check_clock_tree: $clock earliest [lindex $earliest 1], latest [lindex $latest 1]"
  lappend figures [format "%s skew %.1f ps, insertion up to %.1f ps" $clock $skew [lindex $latest 0]]
}

# ============================================================================
# Buffers
# ============================================================================

# The resizer names its hold buffers hold<N>, and balance_clock_leaves.tcl
# its delay buffers clkdelay_<N> (balance) and clkskew_<N> (useful skew).
set hold_buffers  0
set clock_delays  0
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr hold_buffers
  } elseif {[regexp {^clk(delay|skew)_[0-9]+} [$inst getName]]} {
    incr clock_delays
  }
}
puts "check_clock_tree: $hold_buffers hold buffers, $clock_delays clock delay buffers"

finish PASS "$corner, [join $figures {; }], parasitics [dict get $session parasitics], no bound"
