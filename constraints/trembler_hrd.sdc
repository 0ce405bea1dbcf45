# ============================================================================
# trembler_hrd.sdc : timing constraints for every mode
# ============================================================================

# Times in ps, loads in fF. The mode is func, shift or flow, taken from the
# Tcl variable hrd_mode, else from HRD_MODE or SIGNOFF_MODE. A sign-off mode
# of another name is the functional mode.
if {[info exists ::hrd_mode]} {
  set mode $::hrd_mode
} elseif {[info exists ::env(HRD_MODE)] && $::env(HRD_MODE) ne ""} {
  set mode $::env(HRD_MODE)
} elseif {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) in {shift flow}} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift flow}} {
  error "trembler_hrd.sdc: unknown mode $mode"
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set core_period [expr {$mode eq "shift" ? 10000 : 1000}]
set ring_period 10000

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 30  [get_clocks core_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold  8   [get_clocks {core_clk ring_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

if {$mode eq "func"} {
  # Functional mode holds scan_en low, so the scan multiplexers and the
  # test enables of the clock gates take their functional inputs.
  set_case_analysis 0 [get_ports scan_en]
}

if {$mode eq "shift"} {
  # Shift mode holds scan_en high, so only the chains are timed, at 10 ns.
  set_case_analysis 1 [get_ports scan_en]
}

# The flow leaves scan_en free, so hold repair also covers the shift paths.

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so their arcs carry 10% each way.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------------
# Port reference
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers, which is
# the clock edge itself until the tree is built.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# ----------------------------------------------------------------------------
# Core clock ports
# ----------------------------------------------------------------------------

# lower-echelon samples
set base_inputs [get_ports {s_base_tdata[*] s_base_tvalid s_base_tlast s_base_tuser}]
set_input_delay {*}$core_outside -min 0   $base_inputs
set_input_delay {*}$core_outside -max 500 $base_inputs

# residual bitstream, output ready and reset
set core_inputs [get_ports {s_bits_tdata[*] s_bits_tvalid s_bits_tlast s_bits_tuser m_out_tready core_rst_n}]
set_input_delay {*}$core_outside -min 0   $core_inputs
set_input_delay {*}$core_outside -max 450 $core_inputs

# output stream and input readies
set core_outputs [get_ports {m_out_tdata[*] m_out_tvalid m_out_tlast m_out_tuser s_base_tready s_bits_tready}]
set_output_delay {*}$core_outside -min 0   $core_outputs
set_output_delay {*}$core_outside -max 400 $core_outputs

# ----------------------------------------------------------------------------
# Ring clock ports
# ----------------------------------------------------------------------------

set ring_inputs [get_ports {ring_in_valid ring_in_sop ring_in_data[*] ring_rst_n}]
set_input_delay {*}$ring_outside -min 0    $ring_inputs
set_input_delay {*}$ring_outside -max 5000 $ring_inputs

set ring_outputs [get_ports {ring_out_valid ring_out_sop ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0    $ring_outputs
set_output_delay {*}$ring_outside -max 5000 $ring_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Chains 0 to 6 run on core_clk and chain 7 on ring_clk.
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_outside -min 0   $core_scan_inputs
set_input_delay  {*}$core_outside -max 450 $core_scan_inputs
set_output_delay {*}$core_outside -min 0   $core_scan_outputs
set_output_delay {*}$core_outside -max 400 $core_scan_outputs

if {$mode eq "flow"} {
  # Both sign-off modes hold scan_en constant, so its own paths are timed in
  # neither. The flow leaves it free only so that hold repair covers the
  # shift paths, and its paths to the scan and test enables are false here,
  # so repair spends nothing on a net that changes only between shift and
  # capture.
  set_false_path -from [get_ports scan_en]
}

set_input_delay  {*}$ring_outside -min 0   [get_ports {scan_in[7]}]
set_input_delay  {*}$ring_outside -max 450 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -min 0   [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -max 400 [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# Register inputs clocked by capture_clock that registers clocked by
# launch_clock reach, found in the netlist.
proc crossing_endpoints {launch_clock capture_clock} {
  set launch  [all_registers -clock $launch_clock -output_pins]
  set reached [get_fanout -from $launch -endpoints_only -flat]
  set capture {}
  foreach pin [all_registers -clock $capture_clock -data_pins] {
    dict set capture [get_full_name $pin] 1
  }
  set found {}
  foreach pin $reached {
    if {[dict exists $capture [get_full_name $pin]]} {
      lappend found $pin
    }
  }
  return $found
}

set ring_to_core [crossing_endpoints ring_clk core_clk]
set core_to_ring [crossing_endpoints core_clk ring_clk]

# Configuration and the commit request cross from ring_clk into core_clk
# through hrd_sync and a request and acknowledge handshake, so each path
# only has to arrive within one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to $ring_to_core
# The handshake holds the data stable while it is captured, so the crossing
# has no hold relation.
set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_core

# Status and the acknowledge return from core_clk into ring_clk by the same
# handshake, bounded by one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $core_to_ring
# Held stable by the handshake while captured, so no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to $core_to_ring
