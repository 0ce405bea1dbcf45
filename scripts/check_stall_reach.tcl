# ============================================================================
# check_stall_reach.tcl : registered stall reaches every gate and ready
# ============================================================================

# Reads HRD_ODB and HRD_SDC, in mode func at the corner HRD_CORNER (SS or
# FF, SS if unset).
set copy_names {stall_west_q stall_north_q stall_south_q stall_east_q}
set readies    {s_base_tready s_bits_tready}

# Registers that keep running through a stall: output and skid registers,
# stall and reset copies, and hrd_config, which holds both handshakes and
# the active configuration that a commit loads while the core is idle.
# The scan chains' lockup latches hold no pipeline state: with scan_en low
# the flop after each one takes its D input, and a latch sits on the clock
# of the branch it hops from, which may be a configuration register's gate
# (run 031: the 20 gates that the stall missed were all such latches).
set exempt_patterns {
  u_pack.*
  stall_*_q*
  core_reset*
  *.reset_q*
  u_config.*
  scan_lockup_*
}

proc finish {verdict reason} {
  puts "check_stall_reach: $verdict ($reason)"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# ============================================================================
# Design
# ============================================================================

set corner [expr {[info exists ::env(HRD_CORNER)] && $::env(HRD_CORNER) ne "" ? $::env(HRD_CORNER) : "SS"}]
if {$corner ni {SS FF}} {
  finish FAIL "HRD_CORNER must be SS or FF, not $corner"
}

source [file join [file dirname [info script]] timing_session.tcl]
if {[catch {open_timing_session $corner func} session]} {
  finish FAIL $session
}
set routed           [dict get $session routed]
set clock_tree_built [dict get $session tree]
set parasitics       [dict get $session parasitics]

# ============================================================================
# Stall fan-out
# ============================================================================

set copies {}
foreach name $copy_names {
  set cell [get_cells -quiet "${name}*"]
  if {[llength $cell] != 1} {
    finish FAIL "[llength $cell] registers match the stall copy $name"
  }
  lappend copies $cell
}

# Pins are keyed by their database names, which keep the escapes that the
# timer's names drop.
proc pin_key {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    return [get_full_name $pin]
  }
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set reached {}
foreach cell $copies {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  foreach pin [get_fanout -from $output -flat -trace_arcs timing] {
    dict set reached [pin_key $pin] $pin
  }
}

proc exempt {name} {
  foreach pattern $::exempt_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The clock gate that drives a clock pin, through tree buffers and inverters.
proc gate_of {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return NULL
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      return NULL
    }
  }
  return NULL
}

# ============================================================================
# Required targets
# ============================================================================

# Clock gates on core_clk with at least one pipeline register behind them,
# every SRAM clock gate and chip enable, and both readies.
set targets    {}
set unheld     {}
set registers  0
foreach pin [all_registers -clock core_clk -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set gate [gate_of [$inst findITerm clk]]
    if {$gate eq "NULL"} {
      finish FAIL "SRAM $name has no clock gate"
    }
    dict set targets [$gate getName]/ENA "clock gate of $name"
    dict set targets $name/ce_in "chip enable of $name"
    continue
  }
  if {[string match ICG* [$master getName]] || [exempt $name]} {
    continue
  }
  incr registers
  set gate [gate_of [$inst findITerm CLK]]
  if {$gate ne "NULL"} {
    dict set targets [$gate getName]/ENA "clock gate of $name"
  } elseif {![dict exists $reached $name/D]} {
    lappend unheld $name
  }
}
foreach port $readies {
  dict set targets $port "input ready"
}

set missed 0
dict for {pin what} $targets {
  if {![dict exists $reached $pin]} {
    puts "MISSED $pin ($what)"
    incr missed
  }
}
set sram_count [llength [lsearch -all [dict keys $targets] */ce_in]]
puts [format "check_stall_reach: %d targets (%d clock gates, %d SRAMs, %d readies), %d missed" \
  [dict size $targets] [expr {[dict size $targets] - $sram_count - [llength $readies]}] \
  $sram_count [llength $readies] $missed]

puts "check_stall_reach: $registers pipeline registers, [llength $unheld] with neither a gate nor the stall at their input"
foreach name [lrange [lsort $unheld] 0 9] {
  puts "UNHELD $name"
}

if {$sram_count == 0} {
  finish FAIL "no SRAM found on core_clk"
}

# ============================================================================
# Exceptions and slack
# ============================================================================

# A single-cycle check ends within half a period of the capture edge after
# insertion delay. A multicycle path moves that by whole periods, a false
# path leaves no path and a max or min delay marks the path end.
set period     [sta::time_ui_sta [get_property [get_clocks core_clk] period]]
set endpoints  {}
foreach key [dict keys $targets] {
  if {[dict exists $reached $key]} {
    lappend endpoints [dict get $reached $key]
  }
}
set excepted   0
set worst      {}
set worst_hold {}

foreach {role offset} [list max $period min 0.0] {
  set found {}
  foreach path_end [find_timing_paths -from $copies -to $endpoints -path_delay $role \
                      -group_path_count 100000 -endpoint_path_count 1] {
    set pin  [pin_key [$path_end pin]]
    set edge [expr {[$path_end data_required_time] - [$path_end target_clk_delay] - $offset}]
    if {[$path_end is_path_delay] || abs($edge) > $period / 2} {
      puts "EXCEPTION $pin ($role)"
      incr excepted
    }
    dict set found $pin 1
    set slack [$path_end slack]
    if {$role eq "max"} {
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $pin]
      }
    } elseif {$worst_hold eq "" || $slack < [lindex $worst_hold 0]} {
      set worst_hold [list $slack $pin]
    }
  }
  foreach pin [dict keys $targets] {
    if {[dict exists $reached $pin] && ![dict exists $found $pin]} {
      puts "EXCEPTION $pin ($role, no timed path)"
      incr excepted
    }
  }
}

if {$worst eq "" || $worst_hold eq ""} {
  finish FAIL "no timed setup or hold path from the stall copies"
}
set worst_ps [expr {[lindex $worst 0] * 1e12}]
set hold_ps  [expr {[lindex $worst_hold 0] * 1e12}]
puts [format "check_stall_reach: %s, worst setup slack %.1f ps at %s, worst hold slack %.1f ps at %s, parasitics %s, clocks %s" \
  $corner $worst_ps [lindex $worst 1] $hold_ps [lindex $worst_hold 1] $parasitics \
  [expr {$clock_tree_built ? "propagated" : "ideal"}]]

# ============================================================================
# Verdict
# ============================================================================

if {$missed > 0} {
  finish FAIL "$missed of [dict size $targets] targets not reached by the stall"
}
if {[llength $unheld] > 0} {
  finish FAIL "[llength $unheld] of $registers pipeline registers not held by the stall"
}
if {$excepted > 0} {
  finish FAIL "$excepted stall path checks carry a timing exception"
}
if {$routed && $worst_ps < 0} {
  finish FAIL [format "stall paths fail setup by %.1f ps at %s" [expr {-$worst_ps}] $corner]
}
if {$routed && $hold_ps < 0} {
  finish FAIL [format "stall paths fail hold by %.1f ps at %s" [expr {-$hold_ps}] $corner]
}
finish PASS [format "%s, %d targets reached, no exception, worst setup slack %.1f ps, worst hold slack %.1f ps%s" \
  $corner [dict size $targets] $worst_ps $hold_ps [expr {$routed ? "" : " before routing"}]]
