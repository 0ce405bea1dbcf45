# ============================================================================
# check_models.tcl : Liberty model against the flat extracted block
# ============================================================================

# Run by openroad on the flat side: HRD_ODB, HRD_MODEL, HRD_CORNER (SS or
# FF), HRD_OUT and FLOW_HOME. It runs itself again in sta with HRD_SIDE
# set to model, where the model stands alone in a wrapper netlist.
set margin 10.0

proc finish {verdict reason} {
  puts "check_models: $verdict ($reason)"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

set side [expr {[info exists ::env(HRD_SIDE)] ? $::env(HRD_SIDE) : "flat"}]
foreach variable {HRD_MODEL HRD_CORNER HRD_OUT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    finish FAIL "$variable is not set"
  }
}
set corner $::env(HRD_CORNER)
set out    $::env(HRD_OUT)

# ============================================================================
# Probe
# ============================================================================

# The ring ports and scan chain 7 run on ring_clk, all else on core_clk.
proc port_clock {name} {
  if {[string match ring_* $name] || $name in {scan_in[7] scan_out[7]}} {
    return ring_clk
  }
  return core_clk
}

# The same constraints on both sides: clocks from the ports at time 0,
# every other port at delay 0 from its clock, the sign-off derates and the
# functional case. The model's arcs then show as the slacks at the ports.
proc apply_probe {derate_macros} {
  create_clock -name core_clk -period 1000  [get_ports core_clk]
  create_clock -name ring_clk -period 10000 [get_ports ring_clk]
  set_clock_uncertainty -setup 30  [get_clocks core_clk]
  set_clock_uncertainty -setup 300 [get_clocks ring_clk]
  set_clock_uncertainty -hold  8   [get_clocks {core_clk ring_clk}]
  set_propagated_clock [all_clocks]
  set_case_analysis 0 [get_ports scan_en]
  set_load 4.0 [all_outputs]

  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in {core_clk ring_clk scan_en}} {
      continue
    }
    set_input_delay 0 -clock [port_clock $name] $port
  }
  foreach port [all_outputs] {
    set_output_delay 0 -clock [port_clock [get_full_name $port]] $port
  }

  # Crossings between the clocks are bounded inside the block, not at its
  # ports, so paths between them are left out on both sides.
  set_false_path -from [get_clocks core_clk] -to [get_clocks ring_clk]
  set_false_path -from [get_clocks ring_clk] -to [get_clocks core_clk]

  derate 0.95 1.05
  if {$derate_macros} {
    set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
    set_timing_derate -early 0.90 -cell_delay $sram_cells
    set_timing_derate -late  1.10 -cell_delay $sram_cells
  }
}

proc derate {early late} {
  foreach type {-cell_delay -net_delay} {
    set_timing_derate -early $early $type
    set_timing_derate -late  $late  $type
  }
}

# {key slack}: setup and hold at every input, longest and shortest clock
# to output at every output, each edge apart. A port without a path gives
# no entry.
proc port_figures {} {
  set figures {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in {core_clk ring_clk scan_en}} {
      continue
    }
    set direction [expr {[get_property $port direction] eq "input" ? "input" : "output"}]
    # The timer gives a slack of 0 at an input that reaches no pin
    # (s_base_tdata[127:120]), though no path starts there.
    if {$direction eq "input" && [llength [get_fanout -from $port -endpoints_only -flat]] == 0} {
      continue
    }
    foreach {check property} {max slack_max min slack_min} {
      foreach edge {rise fall} {
        set slack [get_property $port ${property}_$edge]
        if {[string is double -strict $slack] && abs($slack) < 1e6} {
          dict set figures "$direction $check $edge $name" $slack
        }
      }
    }
  }
  return $figures
}

proc write_figures {file_name figures} {
  set output [open $file_name w]
  dict for {key value} $figures {
    puts $output [list $key $value]
  }
  close $output
}

# ============================================================================
# Model side
# ============================================================================

if {$side eq "model"} {
  if {[catch {
    read_liberty $::env(HRD_MODEL)
    read_verilog $out/model_wrapper.v
    link_design trembler_hrd_model
    apply_probe 0
    write_figures $out/model_figures.txt [port_figures]
  } message]} {
    puts "check_models: model side failed: $message"
    exit 1
  }
  exit 0
}

# ============================================================================
# Model sections
# ============================================================================

foreach variable {HRD_ODB FLOW_HOME} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    finish FAIL "$variable is not set"
  }
}
foreach path [list $::env(HRD_ODB) $::env(HRD_MODEL)] {
  if {![file readable $path]} {
    finish FAIL "cannot read $path"
  }
}
if {[auto_execok sta] eq ""} {
  finish FAIL "sta is not installed"
}
file mkdir $out

set input [open $::env(HRD_MODEL) r]
set model [read $input]
close $input

set expected_corner [dict get {SS 0.63 FF 0.77} $corner]
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $model -> voltage] || $voltage != $expected_corner} {
  finish FAIL "the model is not of corner $corner"
}
foreach type {setup_rising hold_rising rising_edge min_clock_tree_path max_clock_tree_path} {
  if {![regexp "timing_type : $type;" $model]} {
    finish FAIL "the model has no $type arcs"
  }
}

# Insertion from the clock pins' tree path arcs: {clock {min|max {rise fall}}}
set insertion {}
foreach clock {core_clk ring_clk} {
  set start [string first "pin(\"$clock\")" $model]
  if {$start < 0} {
    finish FAIL "the model has no pin $clock"
  }
  set text [string range $model $start [expr {$start + 1500}]]
  foreach bound {min max} {
    set pattern "timing_type : ${bound}_clock_tree_path;"
    append pattern {\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\);\s*\}}
    append pattern {\s*cell_fall\(scalar\)\s*\{\s*values\("([-0-9.]+)"\);}
    if {![regexp $pattern $text -> rise fall]} {
      finish FAIL "no $bound insertion for $clock in the model"
    }
    dict set insertion $clock $bound [list $rise $fall]
  }
}

# ============================================================================
# Flat side
# ============================================================================

source [file join [file dirname [info script]] timing_session.tcl]
if {[catch {
  foreach path [corner_libs $corner] {
    read_liberty $path
  }
  read_db $::env(HRD_ODB)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $out/flat.spef
  read_spef $out/flat.spef
  file delete $out/flat.spef
  check_annotation
  apply_probe 1
} message]} {
  finish FAIL "flat side: $message"
}
set block [ord::get_db_block]
set flat [port_figures]
write_figures $out/flat_figures.txt $flat

# Insertion without derates, as the model gives it: the earliest and the
# latest arrival at the clock pins of the clock's registers and SRAMs,
# counted from the edge that launches them.
derate 1.0 1.0
set flat_insertion {}
foreach clock {core_clk ring_clk} {
  set pins [all_registers -clock $clock -clock_pins]
  if {[llength $pins] == 0} {
    finish FAIL "$clock reaches no register"
  }
  foreach bound {min max} {
    set values {}
    foreach edge {rise fall} {
      set edge_time [expr {$edge eq "rise" ? 0.0 : [get_property [get_clocks $clock] period] / 2.0}]
      set arrivals {}
      foreach pin $pins {
        lappend arrivals [expr {[get_property $pin arrival_${bound}_$edge] - $edge_time}]
      }
      lappend values [tcl::mathfunc::$bound {*}$arrivals]
    }
    dict set flat_insertion $clock $bound $values
  }
}

# ============================================================================
# Model side, in sta
# ============================================================================

# Wrapper with the block's ports, one instance of the model
set buses {}
set order {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set direction [string tolower [$bterm getIoType]]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    if {![dict exists $buses $base]} {
      lappend order $base
      dict set buses $base [list $direction $bit $bit]
    }
    lassign [dict get $buses $base] direction high low
    dict set buses $base [list $direction [expr {max($high, $bit)}] [expr {min($low, $bit)}]]
  } else {
    lappend order $name
    dict set buses $name [list $direction "" ""]
  }
}
set wrapper [open $out/model_wrapper.v w]
puts $wrapper "module trembler_hrd_model ([join $order {, }]);"
foreach name $order {
  lassign [dict get $buses $name] direction high low
  puts $wrapper [expr {$high eq "" ? "  $direction $name;" : "  $direction \[$high:$low\] $name;"}]
}
puts $wrapper "  trembler_hrd u_model ([join [lmap name $order {format ".%s(%s)" $name $name}] {, }]);"
puts $wrapper "endmodule"
close $wrapper

file delete $out/model_figures.txt
if {[catch {
  exec env HRD_SIDE=model sta -no_splash -exit [info script] >& $out/model_side.log
} message]} {
  finish FAIL "model side in sta: $message, see $out/model_side.log"
}
if {![file readable $out/model_figures.txt]} {
  finish FAIL "model side wrote no figures"
}
set model_figures {}
set input [open $out/model_figures.txt r]
while {[gets $input line] >= 0} {
  if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
    close $input
    finish FAIL "unreadable model figure: $line"
  }
  dict set model_figures {*}$line
}
close $input

# ============================================================================
# Comparison
# ============================================================================

# Worst difference in each group: {group {count difference key}}
set groups {}
set failures {}
set report [open $out/compare_[string tolower $corner].txt w]
foreach key [lsort -unique [concat [dict keys $flat] [dict keys $model_figures]]] {
  lassign $key direction check edge port
  set group [dict get {input,max "input setup" input,min "input hold"
                       output,max "clock to output, late" output,min "clock to output, early"} $direction,$check]
  if {![dict exists $flat $key] || ![dict exists $model_figures $key]} {
    lappend failures "$group $edge $port has a path on one side only"
    continue
  }
  set difference [expr {[dict get $model_figures $key] - [dict get $flat $key]}]
  puts $report [format "%-24s %-4s %-20s flat %9.2f model %9.2f difference %7.2f" \
    $group $edge $port [dict get $flat $key] [dict get $model_figures $key] $difference]
  if {![dict exists $groups $group]} {
    dict set groups $group [list 0 0.0 ""]
  }
  lassign [dict get $groups $group] count worst worst_key
  incr count
  if {abs($difference) >= abs($worst)} {
    set worst $difference
    set worst_key "$edge $port"
  }
  dict set groups $group [list $count $worst $worst_key]
  if {abs($difference) > $margin} {
    lappend failures [format "%s %s %s off by %.2f ps" $group $edge $port $difference]
  }
}

foreach clock {core_clk ring_clk} {
  foreach bound {min max} {
    foreach edge {rise fall} model_value [dict get $insertion $clock $bound] \
        flat_value [dict get $flat_insertion $clock $bound] {
      set difference [expr {$model_value - $flat_value}]
      puts $report [format "%-24s %-4s %-20s flat %9.2f model %9.2f difference %7.2f" \
        "insertion $bound" $edge $clock $flat_value $model_value $difference]
      lassign [expr {[dict exists $groups "insertion"] ? [dict get $groups "insertion"] : {0 0.0 ""}}] count worst worst_key
      incr count
      if {abs($difference) >= abs($worst)} {
        set worst $difference
        set worst_key "$bound $edge $clock"
      }
      dict set groups insertion [list $count $worst $worst_key]
      if {abs($difference) > $margin} {
        lappend failures [format "insertion %s %s %s off by %.2f ps" $bound $edge $clock $difference]
      }
    }
  }
}
close $report

foreach group {"input setup" "input hold" "clock to output, late" "clock to output, early" insertion} {
  if {![dict exists $groups $group]} {
    finish FAIL "no $group arc was compared"
  }
  lassign [dict get $groups $group] count worst worst_key
  puts [format "check_models: %s %-24s %4d arcs, worst difference %6.2f ps (%s)" \
    $corner $group $count $worst $worst_key]
}
if {[llength $failures]} {
  foreach failure [lrange $failures 0 9] {
    puts "check_models: $failure"
  }
  finish FAIL "$corner, [llength $failures] arcs beyond $margin ps"
}
finish PASS "$corner, every arc within $margin ps of flat timing"
