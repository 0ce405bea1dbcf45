# ============================================================================
# layout_picture.tcl : cells, nets and pins of a database
# ============================================================================

# Run as: HRD_ODB=FILE HRD_BOXES=FILE openroad -no_splash -exit layout_picture.tcl
# Boxes are in database units. Fillers, decaps, taps and ties are left out.
read_db $::env(HRD_ODB)
set block [ord::get_db_block]
set out   [open $::env(HRD_BOXES) w]

proc corners {box} {
  return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# ---------------------------------------------------------------- outline
puts $out "units [$block getDbUnitsPerMicron]"
puts $out "die [corners [$block getDieArea]]"
puts $out "core [corners [$block getCoreArea]]"

# ---------------------------------------------------------------- instances
set clock_names {clkbuf_* clkload* delaybuf_*}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set master [$inst getMaster]
  set type   [$master getType]
  set cell   [$master getName]
  set name   [$inst getName]
  if {$type in {CORE_SPACER CORE_WELLTAP CORE_TIELOW CORE_TIEHIGH}} {
    continue
  }

  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match SDF* $cell] || [string match DFF* $cell]} {
    set kind register
  } elseif {[string match ICG* $cell]} {
    set kind clock
  } else {
    set kind cell
    foreach pattern $clock_names {
      if {[string match $pattern $name]} {
        set kind clock
      }
    }
  }
  puts $out "$kind [$inst getId] [corners [$inst getBBox]] $name"
}

# ---------------------------------------------------------------- signal nets
# Reset, scan enable and other wide nets are left out, because they would
# join every unit into one.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set members [$net getITerms]
  if {[llength $members] < 2 || [llength $members] > 48} {
    continue
  }
  set ids {}
  foreach member $members {
    lappend ids [[$member getInst] getId]
  }
  puts $out "net [lsort -unique -integer $ids]"
}

# ---------------------------------------------------------------- signal pins
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      puts $out "pin [corners $box] [$term getName]"
    }
  }
}

close $out
