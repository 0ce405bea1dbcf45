# ============================================================================
# hold_classes.tcl : hold and clock delay buffers by path class
# ============================================================================

# Reads HRD_ODB and HRD_SDC at the corner in HRD_CORNER (SS or FF) and
# writes its tables to the folder HRD_OUT. With HRD_ODB_BEFORE it first runs
# itself on that database, in a session of its own, and compares each
# endpoint's slack with it.
set classes      {scan sram register port other}
set path_count   5
set logic_depth  4
set logic_limit  64
set near_slack   20.0

proc finish {verdict reason} {
  puts "hold_classes: $verdict ($reason)"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

foreach variable {HRD_CORNER HRD_OUT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    finish FAIL "$variable is not set"
  }
}
if {$::env(HRD_CORNER) ni {SS FF}} {
  finish FAIL "HRD_CORNER must be SS or FF"
}
set corner $::env(HRD_CORNER)
set out    $::env(HRD_OUT)
file mkdir $out
foreach name {hold_classes.txt endpoints.txt paths.rpt untimed.txt} {
  file delete [file join $out $name]
}

# ============================================================================
# Database before
# ============================================================================

# The earlier database runs first and alone, before this session reads
# anything, so only one design is ever held in memory.
set before {}
if {[info exists ::env(HRD_ODB_BEFORE)] && $::env(HRD_ODB_BEFORE) ne ""} {
  set before_out [file join $out before]
  file delete -force $before_out
  file mkdir $before_out
  set threads [ord::thread_count]
  set status [catch {
    exec env HRD_ODB=$::env(HRD_ODB_BEFORE) HRD_ODB_BEFORE= HRD_OUT=$before_out \
      openroad -no_splash -no_init -threads $threads -exit [info script] \
      >& [file join $before_out session.log]
  }]
  set channel [open [file join $before_out session.log]]
  set verdict [regexp -inline -line {^hold_classes: .*$} [read $channel]]
  close $channel
  if {$status || $verdict eq ""} {
    finish FAIL "database before: [expr {$verdict eq "" ? "no verdict in its log" : [lindex $verdict 0]}]"
  }
  set before [file join $before_out endpoints.txt]
}

# ============================================================================
# Design
# ============================================================================

source [file join [file dirname [info script]] timing_session.tcl]

# The kit's clock gates put a condition on a falling arc from CLK to GCLK
# that the timer also applies to the rising arc, so with scan_en held high
# in mode shift no gated register gets a clock. The sequential libraries
# are read from copies without that condition, as the sign-off command
# reads them.
rename corner_libs kit_corner_libs
proc corner_libs {corner} {
  global out
  set libraries {}
  foreach path [kit_corner_libs $corner] {
    if {[string match *_SEQ_* [file tail $path]]} {
      set channel [open $path]
      set text [read $channel]
      close $channel
      regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
      set path [file join $out liberty [file tail $path]]
      file mkdir [file dirname $path]
      set channel [open $path w]
      puts -nonewline $channel $text
      close $channel
    }
    lappend libraries $path
  }
  return $libraries
}

# A missing database or SDC stops here
if {[catch {open_timing_session $corner func} session]} {
  finish FAIL $session
}
set block [ord::get_db_block]

# Hold buffers sit on data paths of a built tree, so without one the
# classes mean nothing.
if {![clock_tree_built $block core_clk]} {
  finish FAIL "core_clk has no built tree"
}

# ============================================================================
# Netlist walks
# ============================================================================

proc hold_buffer {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc clock_delay_buffer {inst} {
  return [regexp {^clk(delay|skew)_[0-9]+} [$inst getName]]
}

proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {$direction eq "output" ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Kind of a load pin that is not a hold buffer: scan, sram, register, port,
# logic (a combinational gate) or other. A lockup latch's input is a scan
# hop.
proc load_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin    [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return sram
  }
  if {[string match scan_lockup_* [[$iterm getInst] getName]] && $pin eq "D"} {
    return scan
  }
  if {[$master isSequential]} {
    switch -- $pin {
      SI      { return scan }
      SE      { return other }
      CLK     { return other }
      default { return register }
    }
  }
  return logic
}

# Endpoints within a few gates of a combinational load, as {kind name}
# pairs. The walk stops at the first endpoint of each branch.
proc logic_endpoints {inst} {
  global logic_depth logic_limit logic_cache
  set start [$inst getName]
  if {[info exists logic_cache($start)]} {
    return $logic_cache($start)
  }
  set found   {}
  set visited [dict create $start 1]
  set front   [list $inst]
  for {set depth 0} {$depth < $logic_depth && [llength $front]} {incr depth} {
    set next {}
    foreach gate $front {
      foreach output [signal_pins $gate output] {
        set net [$output getNet]
        if {$net eq "NULL"} {
          continue
        }
        foreach bterm [$net getBTerms] {
          lappend found [list port [$bterm getName]]
        }
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set load [$iterm getInst]
          set kind [load_kind $iterm]
          if {$kind ne "logic" && ![hold_buffer $load]} {
            lappend found [list $kind [pin_name $iterm]]
          } elseif {![dict exists $visited [$load getName]] && [dict size $visited] < $logic_limit} {
            dict set visited [$load getName] 1
            lappend next $load
          }
        }
      }
    }
    set front $next
  }
  set logic_cache($start) [lsort -unique $found]
  return $logic_cache($start)
}

# ============================================================================
# Hold buffers
# ============================================================================

# Each buffer is traced back through hold buffers to the driver of its
# chain, and forward through hold buffers to the first other loads. A chain
# from an input port is class port. Otherwise the loads give the class, a
# combinational load by the endpoints that it reaches within four gates,
# or other if it reaches none. A buffer whose loads fall in several classes
# takes them all, joined by a plus sign in the order of the class list, and
# is reported as a class of its own.
set buffers [dict create]
foreach inst [$block getInsts] {
  if {[hold_buffer $inst]} {
    dict set buffers [$inst getName] $inst
  }
}

# A built tree without a single hold buffer means the repair never ran.
if {[dict size $buffers] == 0} {
  finish FAIL "no hold buffer on a database with a built tree"
}

proc buffer_fault {inst} {
  set inputs  [signal_pins $inst input]
  set outputs [signal_pins $inst output]
  if {[llength $inputs] != 1 || [llength $outputs] != 1} {
    return "has [llength $inputs] inputs and [llength $outputs] outputs"
  }
  set input_net  [[lindex $inputs 0] getNet]
  set output_net [[lindex $outputs 0] getNet]
  if {$input_net eq "NULL"} {
    return "has no input net"
  }
  if {[net_driver $input_net] eq "NULL" && [llength [$input_net getBTerms]] == 0} {
    return "input net [$input_net getName] has no driver"
  }
  if {$output_net eq "NULL"} {
    return "has no output net"
  }
  if {[llength [$output_net getBTerms]] == 0 && [llength [$output_net getITerms]] < 2} {
    return "output net [$output_net getName] has no load"
  }
  return ""
}

proc chain_origin {inst} {
  for {set depth 0} {$depth < 256} {incr depth} {
    set net [[lindex [signal_pins $inst input] 0] getNet]
    if {[llength [$net getBTerms]]} {
      return port
    }
    set driver [net_driver $net]
    if {![hold_buffer [$driver getInst]]} {
      return driver
    }
    set inst [$driver getInst]
  }
  return loop
}

# Loads past the chain, as {kind name instance} lists
proc chain_loads {inst} {
  set loads {}
  set front [list $inst]
  set seen  [dict create [$inst getName] 1]
  while {[llength $front]} {
    set next {}
    foreach buffer $front {
      set net [[lindex [signal_pins $buffer output] 0] getNet]
      foreach bterm [$net getBTerms] {
        lappend loads [list port [$bterm getName]]
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[hold_buffer $load]} {
          if {![dict exists $seen [$load getName]]} {
            dict set seen [$load getName] 1
            lappend next $load
          }
        } else {
          lappend loads [list [load_kind $iterm] [pin_name $iterm] $load]
        }
      }
    }
    set front $next
  }
  return $loads
}

# A broken net stops the classes: its buffer would fall into other.
set broken {}
dict for {name inst} $buffers {
  set fault [buffer_fault $inst]
  if {$fault ne ""} {
    lappend broken "$name $fault"
  }
}
if {[llength $broken]} {
  set broken [lsort -dictionary $broken]
  finish FAIL "[llength $broken] of [dict size $buffers] hold buffers cannot be classed, first [lindex $broken 0]"
}

set class_buffers  [dict create]
set class_cells    [dict create]
set class_logic    [dict create]
set class_ends     [dict create]
foreach name [lsort [dict keys $buffers]] {
  set inst   [dict get $buffers $name]
  set origin [chain_origin $inst]
  if {$origin eq "loop"} {
    finish FAIL "hold buffer $name lies on a loop of hold buffers"
  }
  set kinds  {}
  set ends   {}
  set logic  0
  foreach load [chain_loads $inst] {
    lassign $load kind pin load_inst
    if {$kind eq "logic"} {
      set logic 1
      foreach endpoint [logic_endpoints $load_inst] {
        lappend kinds [lindex $endpoint 0]
        lappend ends  $endpoint
      }
      continue
    }
    lappend kinds $kind
    lappend ends  [list $kind $pin]
  }
  if {$origin eq "port"} {
    set class port
  } elseif {[llength $kinds] == 0} {
    set class other
  } else {
    set class {}
    foreach kind $classes {
      if {$kind in $kinds} {
        lappend class $kind
      }
    }
    set class [join $class +]
  }
  dict lappend class_buffers $class $name
  dict incr class_cells "$class [[$inst getMaster] getName]"
  if {$logic} {
    dict incr class_logic $class
  }
  foreach endpoint $ends {
    dict set class_ends $class [lindex $endpoint 1] 1
  }
}

# ============================================================================
# Clock delay buffers
# ============================================================================

# balance_clock_leaves.tcl names its buffers clkdelay_<N> (leaf balancing)
# and clkskew_<N> (useful skew). Each sits ahead of a leaf buffer or a clock
# gate, and is classed by the sinks behind it: SRAM clock pins, port
# registers (see port_registers.tcl), or other registers behind a clock
# gate or a leaf buffer.
source [file join [file dirname [info script]] .. flow scripts port_registers.tcl]
set port_registers [dict create]
foreach name [hrd_port_register_names] {
  dict set port_registers $name 1
}

proc clock_sinks {inst} {
  set sinks {}
  set front [list $inst]
  for {set depth 0} {$depth < 64 && [llength $front]} {incr depth} {
    set next {}
    foreach cell $front {
      foreach output [signal_pins $cell output] {
        set net [$output getNet]
        if {$net eq "NULL"} {
          continue
        }
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set load   [$iterm getInst]
          set master [$load getMaster]
          if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
            lappend sinks $load
          } else {
            lappend next $load
          }
        }
      }
    }
    set front $next
  }
  return $sinks
}

# Leaves, sinks and port registers are counted once per class
set delay_class   [dict create]
set delay_cells   [dict create]
set delay_leaves  [dict create]
set delay_sinks   [dict create]
set delay_ports   [dict create]
set delay_count   0
foreach inst [$block getInsts] {
  if {![clock_delay_buffer $inst]} {
    continue
  }
  incr delay_count
  set origin [expr {[string match clkdelay_* [$inst getName]] ? "balance" : "skew"}]

  # Past the chain of delay buffers to the leaf buffer or clock gate
  set target $inst
  for {set depth 0} {$depth < 64 && [clock_delay_buffer $target]} {incr depth} {
    set output [lindex [signal_pins $target output] 0]
    if {$output eq "" || [$output getNet] eq "NULL"} {
      finish FAIL "clock delay buffer [$target getName] has no output net"
    }
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1} {
      finish FAIL "clock delay buffer [$target getName] drives [llength $loads] cells, not one"
    }
    set target [lindex $loads 0]
  }

  set sinks [clock_sinks $target]
  if {[llength $sinks] == 0} {
    finish FAIL "clock delay buffer [$inst getName] reaches no clock sink"
  }
  set srams 0
  set ports {}
  foreach sink $sinks {
    if {[[$sink getMaster] isBlock]} {
      incr srams
    } elseif {[dict exists $port_registers [$sink getName]]} {
      lappend ports [$sink getName]
    }
  }
  set gate [string match ICG* [[$target getMaster] getName]]
  if {$srams} {
    set served "SRAM gate"
  } elseif {[llength $ports]} {
    set served "port registers"
  } elseif {$gate} {
    set served "clock gate"
  } else {
    set served "leaf buffer"
  }
  set class "$origin, $served"
  dict incr delay_class $class
  dict incr delay_cells "{$class} [[$inst getMaster] getName]"
  dict set delay_leaves $class [$target getName] 1
  foreach sink $sinks {
    dict set delay_sinks $class [$sink getName] 1
  }
  foreach name $ports {
    dict set delay_ports $class $name 1
  }
}

# ============================================================================
# Endpoints
# ============================================================================

# Every endpoint with a hold check, keyed by its database name. SI pins
# and the scan outputs are timed in mode shift, the rest in mode func.
# Scan enables are constant in both modes and carry no check.
proc pin_key {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    return [get_full_name $pin]
  }
  return [pin_name $iterm]
}

set endpoints [dict create]
foreach pin [all_registers -data_pins] {
  set lib_pin [get_property $pin lib_pin_name]
  if {$lib_pin eq "SE"} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    set kind sram
  } elseif {$lib_pin eq "SI" || [string match scan_lockup_* [get_full_name $cell]]} {
    set kind scan
  } else {
    set kind register
  }
  dict set endpoints [pin_key $pin] [list $kind [expr {$kind eq "scan" ? "shift" : "func"}] $pin]
}

# A clock gate's enable has its own hold check and is not a register data pin
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "ENA"} {
      dict set endpoints [pin_key $pin] [list register func $pin]
    }
  }
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  dict set endpoints $name [list port [expr {[string match scan_out* $name] ? "shift" : "func"}] $port]
}

# Slack in ps, or an empty string where no check times the endpoint
proc endpoint_slack {object property} {
  set slack [get_property $object $property]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return ""
  }
  return $slack
}

# ============================================================================
# Timing by mode
# ============================================================================

# The SDC is read again for mode shift. Its clocks, delays and case values
# replace those of mode func, and its exceptions are the same in both.
set slacks      [dict create]
set class_paths [dict create]
set path_file   [file join $out paths.rpt]
foreach mode {func shift} {
  if {$mode eq "shift"} {
    set ::hrd_mode shift
    uplevel #0 [list source $::env(HRD_SDC)]
    # The shift clock runs at 10 ns, so a period of 1 ns means that the
    # mode was not taken.
    if {abs([get_property [get_clocks core_clk] period] - 10000.0) > 1.0} {
      finish FAIL "core_clk period is not that of mode shift after reading the SDC again"
    }
  }

  dict for {key entry} $endpoints {
    lassign $entry kind endpoint_mode object
    if {$endpoint_mode ne $mode} {
      continue
    }
    dict set slacks $key [list [endpoint_slack $object slack_min] [endpoint_slack $object slack_max]]
  }

  # Worst paths into each class's endpoints of this mode, or through its
  # last buffers when it reached none
  dict for {class names} $class_buffers {
    set targets {}
    if {[dict exists $class_ends $class]} {
      foreach key [dict keys [dict get $class_ends $class]] {
        if {[dict exists $endpoints $key] && [lindex [dict get $endpoints $key] 1] eq $mode} {
          lappend targets [lindex [dict get $endpoints $key] 2]
        }
      }
    }
    set through {}
    if {[llength $targets] == 0 && ![dict exists $class_ends $class] && $mode eq "func"} {
      foreach name $names {
        lappend through [get_pins $name/Y]
      }
    }
    if {[llength $targets] == 0 && [llength $through] == 0} {
      continue
    }
    set selection [expr {[llength $targets] ? [list -to $targets] : [list -through $through]}]
    set ends [find_timing_paths -path_delay min {*}$selection \
      -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
    # A later query of the timer frees the paths found, so each is read
    # whole before the launch clock pins are timed.
    set found {}
    foreach path_end $ends {
      lappend found [list [expr {1e12 * [$path_end slack]}] [expr {1e12 * [$path_end target_clk_delay]}] \
        [get_property $path_end startpoint] [get_full_name [get_property $path_end endpoint]]]
    }
    foreach path $found {
      lassign $path slack capture start end
      set launch ""
      if {![$start is_top_level_port]} {
        foreach pin [get_pins -of_objects [$start instance]] {
          if {[get_property $pin lib_pin_name] in {CLK clk}} {
            set launch [get_property $pin arrival_min_rise]
          }
        }
      }
      dict lappend class_paths $class [list $slack $launch $capture $mode [get_full_name $start] $end]
    }
    set channel [open $path_file a]
    puts $channel "Class $class, mode $mode, corner $corner"
    close $channel
    report_checks -path_delay min {*}$selection -group_path_count $path_count \
      -endpoint_path_count 1 -format full_clock_expanded -digits 1 >> $path_file
  }
}

# Each endpoint's slack, for a later comparison
set channel [open [file join $out endpoints.txt] w]
puts $channel "# database $::env(HRD_ODB) corner $corner"
puts $channel "# endpoint kind mode hold_ps setup_ps"
dict for {key entry} $endpoints {
  lassign [dict get $slacks $key] hold setup
  puts $channel [format "%s %s %s %s %s" $key [lindex $entry 0] [lindex $entry 1] \
    [expr {$hold eq "" ? "-" : $hold}] [expr {$setup eq "" ? "-" : $setup}]]
}
close $channel

# ============================================================================
# Comparison with the database before
# ============================================================================

# Hold slack of the same endpoints in the earlier session, by database
# name. An endpoint missing there, or timed in only one of the two, is
# counted as unmatched, and one timed in neither as untimed, so none is
# dropped in silence.
set earlier [dict create]
if {$before ne ""} {
  if {[catch {open $before} channel]} {
    finish FAIL "cannot read $before"
  }
  set header [gets $channel]
  if {![regexp {^# database (\S+) corner (\S+)$} $header -> before_odb before_corner]} {
    finish FAIL "cannot parse the header of $before"
  }
  if {$before_corner ne $corner} {
    finish FAIL "$before was timed at $before_corner, not $corner"
  }
  # Names keep the database's backslashes, so lines are split, not read
  # as Tcl lists.
  while {[gets $channel line] >= 0} {
    if {[string match #* $line]} {
      continue
    }
    set fields [split $line " "]
    if {[llength $fields] != 5 || ![regexp {^(-|-?[0-9.eE+-]+)$} [lindex $fields 3]]} {
      finish FAIL "cannot parse line of $before: $line"
    }
    dict set earlier [lindex $fields 0] [lindex $fields 3]
  }
  close $channel
  if {[dict size $earlier] == 0} {
    finish FAIL "$before holds no endpoint"
  }
}

# Returns the counts compared, unmatched and untimed, worst and mean
# change, and the count and worst change of those that started under
# near_slack, the endpoints that a hold repair margin has to cover.
proc compare {keys} {
  global slacks earlier near_slack
  set compared  0
  set unmatched 0
  set untimed   0
  set total     0.0
  set worst     ""
  set near      0
  set near_worst ""
  foreach key $keys {
    set now [expr {[dict exists $slacks $key] ? [lindex [dict get $slacks $key] 0] : ""}]
    set old [expr {[dict exists $earlier $key] ? [dict get $earlier $key] : "-"}]
    if {$now eq "" && $old eq "-" && [dict exists $earlier $key]} {
      incr untimed
      continue
    }
    if {$now eq "" || $old eq "-"} {
      incr unmatched
      continue
    }
    set change [expr {$now - $old}]
    set total  [expr {$total + $change}]
    if {$worst eq "" || $change < $worst} {
      set worst $change
    }
    if {$old < $near_slack} {
      incr near
      if {$near_worst eq "" || $change < $near_worst} {
        set near_worst $change
      }
    }
    incr compared
  }
  return [list $compared $unmatched $untimed $worst [expr {$compared ? $total / $compared : ""}] $near $near_worst]
}

# ============================================================================
# Tables
# ============================================================================

proc ps {value} {
  return [expr {$value eq "" ? "-" : [format %.1f $value]}]
}

# Single classes in the order of the list, shared ones after them
set class_order {}
foreach class $classes {
  if {[dict exists $class_buffers $class]} {
    lappend class_order $class
  }
}
foreach class [lsort [dict keys $class_buffers]] {
  if {$class ni $class_order} {
    lappend class_order $class
  }
}

set lines {}
lappend lines "Hold and clock delay buffers of [file tail $::env(HRD_ODB)] at $corner,\
  parasitics [dict get $session parasitics]."
lappend lines ""
lappend lines "Hold buffers by class. Endpoints are the first loads past each chain, or"
lappend lines "those that a combinational load reaches within $logic_depth gates; SI pins and"
lappend lines "scan outputs are timed in mode shift, all others in mode func."
lappend lines ""
set format "%-22s %8s %8s %-11s %9s %8s %10s %10s"
lappend lines [format $format class buffers "by logic" modes endpoints untimed "hold ps" "setup ps"]
lappend lines [format $format ----- ------- -------- ----- --------- ------- ------- --------]
set failures {}
set untimed_lines {}
foreach class $class_order {
  set names [dict get $class_buffers $class]
  set keys  [expr {[dict exists $class_ends $class] ? [dict keys [dict get $class_ends $class]] : {}}]
  set modes   {}
  set untimed 0
  set hold    ""
  set setup   ""
  foreach key $keys {
    if {![dict exists $endpoints $key] || [lindex [dict get $slacks $key] 0] eq ""} {
      incr untimed
      lappend untimed_lines "$class $key"
      continue
    }
    lappend modes [lindex [dict get $endpoints $key] 1]
    lassign [dict get $slacks $key] key_hold key_setup
    if {$hold eq "" || $key_hold < $hold} {
      set hold $key_hold
    }
    if {$key_setup ne "" && ($setup eq "" || $key_setup < $setup)} {
      set setup $key_setup
    }
  }
  # A class whose endpoints all lack a hold check was timed in the wrong
  # mode or traced to the wrong pins.
  if {[llength $keys] && $untimed == [llength $keys]} {
    lappend failures "no endpoint of class $class has a hold check"
  }
  if {![dict exists $class_paths $class]} {
    lappend failures "no hold path found for class $class"
  }
  set modes [join [lsort -unique $modes] +]
  lappend lines [format $format $class [llength $names] \
    [expr {[dict exists $class_logic $class] ? [dict get $class_logic $class] : 0}] \
    [expr {$modes eq "" ? "func" : $modes}] [llength $keys] $untimed [ps $hold] [ps $setup]]
}
lappend lines [format $format all [dict size $buffers] "" "" "" "" "" ""]
lappend lines ""
set latches 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match scan_lockup_* [$inst getName]]} {
    incr latches
  }
}
lappend lines "Lockup latches on scan hops: $latches. Hold buffers and lockup latches\
  together: [expr {[dict size $buffers] + $latches}]."
lappend lines ""

lappend lines "Cells of the hold buffers by class."
lappend lines ""
set format "%-22s %-22s %8s"
lappend lines [format $format class cell buffers]
lappend lines [format $format ----- ---- -------]
foreach class $class_order {
  foreach entry [lsort [dict keys $class_cells "$class *"]] {
    lappend lines [format $format $class [lindex $entry end] [dict get $class_cells $entry]]
  }
}
lappend lines ""

lappend lines "Worst $path_count hold paths into each class, with the clock arrival at the"
lappend lines "launching and capturing clock pins."
lappend lines ""
set format "%-22s %-5s %8s %8s %8s  %-s"
lappend lines [format $format class mode "slack" launch capture "startpoint -> endpoint"]
lappend lines [format $format ----- ---- ----- ------ ------- ----------------------]
foreach class $class_order {
  if {![dict exists $class_paths $class]} {
    continue
  }
  set paths [lrange [lsort -real -index 0 [dict get $class_paths $class]] 0 [expr {$path_count - 1}]]
  foreach path $paths {
    lassign $path slack launch capture mode start end
    lappend lines [format $format $class $mode [ps $slack] [ps $launch] [ps $capture] "$start -> $end"]
  }
}
lappend lines ""

lappend lines "Clock delay buffers by class, from the sinks behind them. Leaves are the leaf"
lappend lines "buffers and clock gates that the buffers drive."
lappend lines ""
set format "%-30s %8s %8s %8s %10s  %-s"
lappend lines [format $format class buffers leaves sinks "port regs" cells]
lappend lines [format $format ----- ------- ------ ----- --------- -----]
foreach class [lsort [dict keys $delay_class]] {
  set cells {}
  foreach entry [lsort [dict keys $delay_cells "{$class} *"]] {
    lappend cells "[lindex $entry end] [dict get $delay_cells $entry]"
  }
  lappend lines [format $format $class [dict get $delay_class $class] [dict size [dict get $delay_leaves $class]] \
    [dict size [dict get $delay_sinks $class]] \
    [expr {[dict exists $delay_ports $class] ? [dict size [dict get $delay_ports $class]] : 0}] [join $cells {, }]]
}
lappend lines [format $format all $delay_count "" "" "" ""]
lappend lines ""

if {$before ne ""} {
  lappend lines "Hold slack change from [file tail $before_odb] to [file tail $::env(HRD_ODB)] at $corner,"
  lappend lines "this database's slack minus the earlier one's, so a loss is negative. Rows by"
  lappend lines "class cover that class's endpoints, rows by kind every endpoint of the kind."
  lappend lines "The last two columns take the endpoints that started under [format %.0f $near_slack] ps."
  lappend lines ""
  set format "%-22s %9s %9s %8s %10s %10s %8s %10s"
  lappend lines [format $format endpoints compared unmatched untimed "worst ps" "mean ps" "under" "worst ps"]
  lappend lines [format $format --------- -------- --------- ------- -------- ------- ----- --------]
  foreach class $class_order {
    set keys [expr {[dict exists $class_ends $class] ? [dict keys [dict get $class_ends $class]] : {}}]
    lassign [compare $keys] compared unmatched untimed worst mean near near_worst
    lappend lines [format $format $class $compared $unmatched $untimed [ps $worst] [ps $mean] $near [ps $near_worst]]
  }
  foreach kind {scan sram register port} {
    set keys {}
    dict for {key entry} $endpoints {
      if {[lindex $entry 0] eq $kind} {
        lappend keys $key
      }
    }
    lassign [compare $keys] compared unmatched untimed worst mean near near_worst
    lappend lines [format $format "every $kind" $compared $unmatched $untimed [ps $worst] [ps $mean] $near [ps $near_worst]]
  }
  lappend lines ""
}

set channel [open [file join $out untimed.txt] w]
puts $channel "# class endpoint, with no hold check in its mode"
puts $channel [join $untimed_lines \n]
close $channel

set channel [open [file join $out hold_classes.txt] w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

# ============================================================================
# Verdict
# ============================================================================

if {[llength $failures]} {
  finish FAIL "[llength $failures] faults, first [lindex $failures 0]"
}
set summary {}
foreach class $class_order {
  lappend summary "$class [llength [dict get $class_buffers $class]]"
}
finish PASS "$corner, [dict size $buffers] hold buffers: [join $summary {, }]; $delay_count clock delay buffers"
