# ============================================================================
# connect_supplies.tcl : supply pins of cells added since the power grid
# ============================================================================

global_connect
