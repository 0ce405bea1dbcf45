# ============================================================================
# eco_vt_apply.tcl : threshold-voltage swaps applied to the routed database
# ============================================================================

# eco_vt.tcl chooses the swaps in a session that extracts the block, and
# the extraction rewrites the database's wires (run 017: net _000003_ went
# from 139 wire entries to 26, and routing and DRC failed over the die).
# Its database is therefore never written. This session reads the routed
# database afresh, swaps the masters that the list names, and writes it.

source $::env(SCRIPTS_DIR)/load.tcl
log_cmd read_db $::env(HRD_ECO_ODB)
set block [ord::get_db_block]

set list_file $::env(REPORTS_DIR)/7_vt_swaps.rpt
set input [open $list_file r]
set count 0
foreach line [split [read $input] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign $line name from to
  set inst   [$block findInst $name]
  set master [[ord::get_db] findMaster $to]
  if {$inst eq "NULL" || $master eq "NULL" || [[$inst getMaster] getName] ne $from} {
    error "eco_vt_apply: cannot swap $name from $from to $to"
  }
  $inst swapMaster $master
  incr count
}
close $input
puts "eco_vt_apply: $count cells swapped"

orfs_write_db  $::env(RESULTS_DIR)/6_1_fill.odb
