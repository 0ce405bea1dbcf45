# ============================================================================
# port_buffers.tcl : port buffers moved beside their pins
# ============================================================================

# Global placement pulls each port buffer toward its loads. In run 006 the
# buffer of s_base_tdata[41] stood 151 um from its pin on the west edge, and
# the unbuffered wire ahead of it had 386 ps of slew at SS. Each buffer that
# alone joins a signal port is moved to the pin here, so the port wire stays
# short and the resizer buffers the long net behind it.

# The flow sources this file inside a procedure, and the scan stitch that
# follows declares the block global.
global block
set block [ord::get_db_block]
set core  [$block getCoreArea]

set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst   [[lindex [$net getITerms] 0] getInst]
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]]} {
    continue
  }
  set pin [$bterm getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
puts "port_buffers: $moved port buffers moved beside their pins"
