# ============================================================================
# corner_libs.tcl : kit Liberty files of one corner
# ============================================================================

# Returns the cell libraries of corner SS or FF in LVT, SLVT and RVT, and
# the two SRAM views, which exist only at typical. A missing file fails.
proc corner_libs {corner} {
  set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set files {}
  foreach flavour {LVT SLVT RVT} {
    foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $library_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$version.lib.gz
    }
    lappend files $library_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  }
  lappend files $library_dir/fakeram_256x128.lib $library_dir/fakeram7_256x32.lib
  foreach path $files {
    if {![file readable $path]} {
      error "corner_libs: cannot read $path"
    }
  }
  return $files
}
