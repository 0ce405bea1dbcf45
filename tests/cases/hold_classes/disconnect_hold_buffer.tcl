# ============================================================================
# disconnect_hold_buffer.tcl : copy of a database with one hold buffer cut
# ============================================================================

# Reads HRD_ODB and writes HRD_BROKEN, in which the first hold buffer by
# name has lost its output net.
read_db $::env(HRD_ODB)
set block [ord::get_db_block]

set names {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    lappend names [$inst getName]
  }
}
if {[llength $names] == 0} {
  puts "disconnect_hold_buffer: no hold buffer in $::env(HRD_ODB)"
  exit 1
}

set buffer [$block findInst [lindex [lsort -dictionary $names] 0]]
[$buffer findITerm Y] disconnect
write_db $::env(HRD_BROKEN)
puts "disconnect_hold_buffer: [$buffer getName] output cut"
