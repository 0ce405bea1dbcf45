# ============================================================================
# scan_replace.tcl : swaps every DFFHQN for its SDFH scan twin
# ============================================================================

# SDFH has only QN, like DFFHQN, so D, CLK and QN keep their
# nets, and a chain inverts at every flop.

set db          [ord::get_db]
set block       [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 801 "no scan twin for $master_name"
  }

  set name [$inst getName]
  set data  [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set out   [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  [$scan_inst findITerm D]   connect $data
  [$scan_inst findITerm CLK] connect $clock
  if {$out ne "NULL"} {
    [$scan_inst findITerm QN] connect $out
  }
  [$scan_inst findITerm SE]  connect $scan_enable
  incr swapped
}

# Any other register would be left out of every chain.
set plain {}
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain]} {
  utl::error FLW 802 "[llength $plain] registers have no scan twin, first [lindex $plain 0]"
}

puts "scan_replace: $swapped flip-flops now SDFH"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The crossing exceptions name the D pins of registers that were just
# replaced. Without those pins they would stand as exceptions from a whole
# clock, which every later stage reads back, so they are removed and the
# SDC is read again on the scan netlist.
foreach clock {core_clk ring_clk} {
  unset_path_exceptions -from [get_clocks $clock]
}
read_sdc $::env(HRD_SDC_FILE)
