#!/usr/bin/env tclsh
# ============================================================================
# hold_classes.tcl : hold class check against two bad inputs
# ============================================================================

set database build/trembler_hrd/4_cts.odb
set sdc      constraints/trembler_hrd.sdc
set out_dir  build/tests/hold_classes
set threads  2

foreach {option value} $argv {
  switch -- $option {
    -odb     { set database $value }
    -sdc     { set sdc $value }
    -out     { set out_dir $value }
    -threads { set threads $value }
    default  {
      puts "usage: tests/hold_classes.tcl ?-odb FILE? ?-sdc FILE? ?-out DIR? ?-threads N?"
      puts "hold_classes test: FAIL (unknown option $option)"
      exit 1
    }
  }
}

proc finish {verdict reason} {
  puts "hold_classes test: $verdict ($reason)"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

if {![info exists ::env(FLOW_HOME)]} {
  finish FAIL "FLOW_HOME is not set"
}
if {![file readable $database]} {
  finish FAIL "cannot read $database"
}
set root [file normalize [file join [file dirname [info script]] ..]]
set database [file normalize $database]
set sdc      [file normalize $sdc]
file mkdir $out_dir
set out_dir [file normalize $out_dir]

# Runs the check on one database and returns its exit status and verdict
proc check {name odb} {
  global root sdc out_dir threads
  set log [file join $out_dir $name.log]
  set status [catch {
    exec env HRD_ODB=$odb HRD_SDC=$sdc HRD_CORNER=FF HRD_OUT=[file join $out_dir $name] \
      openroad -no_splash -no_init -threads $threads -exit [file join $root scripts hold_classes.tcl] >& $log
  }]
  set channel [open $log]
  set verdict [lindex [regexp -inline -line {^hold_classes: .*$} [read $channel]] 0]
  close $channel
  puts "$name: $verdict"
  return [list $status $verdict]
}

# ============================================================================
# Missing database
# ============================================================================

lassign [check missing [file join $out_dir missing.odb]] status verdict
if {!$status || ![string match "hold_classes: FAIL (cannot read *missing.odb)" $verdict]} {
  finish FAIL "a missing database gave: $verdict"
}

# ============================================================================
# Hold buffer without its output net
# ============================================================================

set broken [file join $out_dir broken.odb]
file delete $broken
if {[catch {
  exec env HRD_ODB=$database HRD_BROKEN=$broken \
    openroad -no_splash -no_init -threads $threads -exit \
    [file join $root tests cases hold_classes disconnect_hold_buffer.tcl] >& [file join $out_dir broken_write.log]
}] || ![file exists $broken]} {
  finish FAIL "no damaged copy written, see [file join $out_dir broken_write.log]"
}

# The cut buffer leaves the next one in its chain without a driver, so
# more than one may fail, the cut one first.
set channel [open [file join $out_dir broken_write.log]]
set written [read $channel]
close $channel
if {![regexp -line {^disconnect_hold_buffer: (\S+) output cut$} $written -> cut]} {
  finish FAIL "no cut buffer named in [file join $out_dir broken_write.log]"
}
lassign [check broken $broken] status verdict
file delete $broken
if {!$status || ![string match "hold_classes: FAIL (* hold buffers cannot be classed, first $cut has no output net)" $verdict]} {
  finish FAIL "a hold buffer without output net gave: $verdict"
}

finish PASS "a missing database and a cut hold buffer both fail the check"
