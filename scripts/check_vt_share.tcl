# ============================================================================
# check_vt_share.tcl : SLVT share of placed standard cells
# ============================================================================

# Reads HRD_ODB. Counts every standard cell instance but taps, fill and
# decaps. Tie cells count, macros do not.
set share_limit 32.0

proc finish {verdict reason} {
  puts "check_vt_share: $verdict ($reason)"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

if {![info exists ::env(HRD_ODB)] || ![file readable $::env(HRD_ODB)]} {
  finish FAIL "no readable database in HRD_ODB"
}
read_db $::env(HRD_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  finish FAIL "$::env(HRD_ODB) holds no block"
}

# ----------------------------------------------------------------------------
# Count by flavour
# ----------------------------------------------------------------------------

array set flavour_count {L 0 R 0 SL 0}
set counted  0
set unplaced 0
set unknown  {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    lappend unknown $name
    continue
  }
  incr flavour_count($flavour)
  incr counted
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    incr unplaced
  }
}

# A cell whose flavour cannot be read could be SLVT, so it fails the check.
if {[llength $unknown] > 0} {
  finish FAIL "[llength $unknown] cells of unknown threshold flavour, first [lindex $unknown 0]"
}
if {$counted == 0} {
  finish FAIL "no standard cells in $::env(HRD_ODB)"
}
if {$unplaced > 0} {
  finish FAIL "$unplaced of $counted cells are not placed"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set share [expr {100.0 * $flavour_count(SL) / $counted}]
puts [format "check_vt_share: %d cells, LVT %d, RVT %d, SLVT %d" \
  $counted $flavour_count(L) $flavour_count(R) $flavour_count(SL)]
set figures [format "SLVT %.1f%% of %d cells, limit %.0f%%" $share $counted $share_limit]
if {$share > $share_limit} {
  finish FAIL $figures
}
finish PASS $figures
