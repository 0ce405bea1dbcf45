# ============================================================================
# write_abstract.tcl : abstract LEF and netlist with supply pins
# ============================================================================

foreach variable {HRD_ODB HRD_LEF_OUT HRD_NETLIST_OUT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "write_abstract: $variable is not set"
  }
}
read_db $::env(HRD_ODB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

# The grid makes the M9 straps the pins of VDD and VSS. Every M9 supply
# shape must be one of them, since the abstract leaves M9 open. Signals
# end at M7 by the flow's routing layers.
set pin_boxes {}
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    error "write_abstract: no $net pin"
  }
  set count 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M9"} {
        error "write_abstract: a $net pin lies on [[$box getTechLayer] getName]"
      }
      lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      incr count
    }
  }
  if {$count == 0} {
    error "write_abstract: $net has no pin shape on M9"
  }
}

proc inside_pin {pin_boxes x_min y_min x_max y_max} {
  foreach box $pin_boxes {
    lassign $box left bottom right top
    if {$x_min >= $left && $y_min >= $bottom && $x_max <= $right && $y_max <= $top} {
      return 1
    }
  }
  return 0
}

foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      if {![inside_pin $pin_boxes [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        error "write_abstract: M9 shape of [$net getName] at [$box xMin] [$box yMin] is no pin"
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

set scratch $::env(HRD_LEF_OUT).raw
write_abstract_lef -bloat_occupied_layers $scratch

set input [open $scratch r]
set abstract [read $input]
close $input
file delete $scratch

# The abstract covers each occupied layer whole, M9 too, which would bury
# the supply pins under an obstruction. M9 holds nothing but those pins,
# so its obstruction is dropped and the top sees the straps as they are.
set start [string first "\n  OBS\n" $abstract]
if {$start < 0} {
  error "write_abstract: the abstract has no obstruction"
}
set pins         [string range $abstract 0 [expr {$start - 1}]]
set obstructions [regsub {\n\s*LAYER M9 ;\n\s*RECT [^;]*;} [string range $abstract $start end] ""]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
  if {![regexp "LAYER $layer ;" $obstructions]} {
    error "write_abstract: no obstruction on $layer"
  }
}
if {[regexp {LAYER M9 } $obstructions]} {
  error "write_abstract: M9 obstruction left in place"
}
set abstract $pins$obstructions

set output [open $::env(HRD_LEF_OUT) w]
puts $output "# [file tail $::env(HRD_LEF_OUT)]: written by make views (flow/scripts/write_abstract.tcl)"
puts -nonewline $output $abstract
close $output

# ----------------------------------------------------------------------------
# Netlist with supply pins
# ----------------------------------------------------------------------------

# Taps, fill and decaps are left out, as in the flow's own netlist.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -include_pwr_gnd -remove_cells $physical $::env(HRD_NETLIST_OUT)
