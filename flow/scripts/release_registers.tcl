# ============================================================================
# release_registers.tcl : frees the registers held for global placement
# ============================================================================

# floorplan.tcl holds a few registers FIRM where the plan puts them. Once
# global placement has gathered their logic, they are legalized and sized
# like any other cell. Macros and taps are LOCKED and stay.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "release_registers: $released registers released"
