# ============================================================================
# placed_picture.tcl : boxes of a placed database for the picture
# ============================================================================

# Writes one line per box: kind and corners in database units. Run as
#   HRD_ODB=FILE HRD_BOXES=FILE openroad -no_splash -exit placed_picture.tcl
read_db $::env(HRD_ODB)
set block [ord::get_db_block]
set out   [open $::env(HRD_BOXES) w]

proc put_box {out kind box} {
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# ---------------------------------------------------------------- outline
put_box $out die  [$block getDieArea]
put_box $out core [$block getCoreArea]

# ---------------------------------------------------------------- instances
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* $name]} {
    set kind tap
  } elseif {[string match SDF* $name]} {
    set kind flop
  } elseif {[string match ICG* $name]} {
    set kind gate
  } elseif {[string match *_SL $name]} {
    set kind slvt
  } else {
    set kind cell
  }
  put_box $out $kind [$inst getBBox]
}

# ---------------------------------------------------------------- signal pins
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      puts $out "pin [expr {[$box xMin] - 800}] [expr {[$box yMin] - 800}] [expr {[$box xMax] + 800}] [expr {[$box yMax] + 800}]"
    }
  }
}

close $out
