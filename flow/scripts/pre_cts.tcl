# ============================================================================
# pre_cts.tcl : takes the SRAM clock pins off the tree
# ============================================================================

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the registers. Their clock pins are disconnected here and
# reconnected after the tree, so each SRAM hangs behind its clock gate on
# the register tree.
set ::sram_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  lappend ::sram_clock_nets [list $clock_pin [$clock_pin getNet]]
  $clock_pin disconnect
}
