# ============================================================================
# write_mode_sdc.tcl : stand-alone hand-off SDC of one mode
# ============================================================================

# Reads HRD_ODB with the parasitics in HRD_SPEF at SS and FF, sources the
# project SDC in HRD_MODE with the clock tree built, and writes what the
# timer holds to HRD_OUT.
foreach variable {HRD_ODB HRD_SPEF HRD_SDC HRD_MODE HRD_OUT FLOW_HOME} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "write_mode_sdc: $variable is not set"
  }
}
if {$::env(HRD_MODE) ni {func shift}} {
  error "write_mode_sdc: no hand-off SDC for mode $::env(HRD_MODE)"
}
source [file join [file dirname [info script]] .. .. scripts timing_session.tcl]

# ----------------------------------------------------------------------------
# Design at both corners
# ----------------------------------------------------------------------------

# The port delays count from the register nearest the mean clock arrival at
# every loaded corner, so both corners are loaded to pick one register
# that serves SS and FF alike.
define_corners ss ff
foreach corner {SS FF} {
  foreach path [corner_libs $corner] {
    read_liberty -corner [string tolower $corner] $path
  }
}
read_db $::env(HRD_ODB)
foreach corner {ss ff} {
  read_spef -corner $corner $::env(HRD_SPEF)
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::hrd_mode         $::env(HRD_MODE)
set ::clock_tree_built 1
source $::env(HRD_SDC)

# write_sdc expands every query and variable into object lists, so the file
# needs neither the project SDC nor the procedures that it sources.
set scratch $::env(HRD_OUT).raw
write_sdc -no_timestamp -digits 4 $scratch

set input [open $scratch r]
set text [read $input]
close $input
file delete $scratch

if {[regexp -line {^\s*source\s} $text]} {
  error "write_mode_sdc: the written SDC still sources a file"
}
foreach command {create_clock set_input_delay set_output_delay set_load} {
  if {![regexp -line "^$command " $text]} {
    error "write_mode_sdc: the written SDC has no $command"
  }
}

set output [open $::env(HRD_OUT) w]
puts $output "# [file tail $::env(HRD_OUT)]: mode $::env(HRD_MODE), written by make views\
  (flow/scripts/write_mode_sdc.tcl) from [file tail $::env(HRD_SDC)]"
puts -nonewline $output $text
close $output
