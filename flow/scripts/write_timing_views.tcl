# ============================================================================
# write_timing_views.tcl : parasitics and Liberty model of one corner
# ============================================================================

foreach variable {HRD_ODB HRD_CORNER HRD_SDC HRD_SPEF_OUT HRD_LIB_OUT FLOW_HOME} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "write_timing_views: $variable is not set"
  }
}
set corner $::env(HRD_CORNER)
if {$corner ni {SS FF}} {
  error "write_timing_views: HRD_CORNER must be SS or FF"
}
source [file join [file dirname [info script]] .. .. scripts timing_session.tcl]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Only this corner is loaded. With both, the fast model took the slow
# corner's clock to output.
foreach path [corner_libs $corner] {
  read_liberty $path
}
read_db $::env(HRD_ODB)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so both corners get the same
# extraction. It is written out and read back, because the timer does not
# use the copy held in the database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(HRD_SPEF_OUT)
read_spef $::env(HRD_SPEF_OUT)
check_annotation

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# write_timing_model counts a port's driving cell into every arc, which the
# top then counts a second time, so the model SDC must not set one.
set input [open $::env(HRD_SDC) r]
set constraints [read $input]
close $input
if {[regexp -line {^\s*set_driving_cell} $constraints]} {
  error "write_timing_views: $::env(HRD_SDC) sets a driving cell"
}
read_sdc $::env(HRD_SDC)

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

set library trembler_hrd_func_[string tolower $corner]
set scratch $::env(HRD_LIB_OUT).raw
write_timing_model -library_name $library -cell_name trembler_hrd $scratch

set input [open $scratch r]
set model [read $input]
close $input
file delete $scratch

foreach pattern {{cell \("trembler_hrd"\)} {timing_type : setup_rising} {timing_type : hold_rising}
                 {timing_type : rising_edge} {timing_type : max_clock_tree_path}} {
  if {![regexp $pattern $model]} {
    error "write_timing_views: the model has no $pattern"
  }
}

set output [open $::env(HRD_LIB_OUT) w]
puts $output "/* [file tail $::env(HRD_LIB_OUT)]: mode func, corner $corner, written by make views\
  (flow/scripts/write_timing_views.tcl, then flow/scripts/fold_model_derates.tcl) */"
puts -nonewline $output $model
close $output
