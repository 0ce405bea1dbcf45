# ============================================================================
# floorplan.mk : floorplan, taps and power grid settings
# ============================================================================

# Outline frozen with the RTL: 52% starting utilization at 2:1 east-west,
# on the row grid, with the row count a multiple of eight for the north
# macros' pin tracks. The starting utilization is checked, not derived.
export DIE_AREA          = 0 0 304.290 153.360
export CORE_AREA         = 2.052 2.160 302.238 151.200

export PRE_FLOORPLAN_TCL = $(HRD_FLOW_DIR)/scripts/scan_replace.tcl
export FOOTPRINT_TCL     = $(HRD_FLOW_DIR)/scripts/floorplan.tcl
export TAPCELL_TCL       = $(HRD_FLOW_DIR)/scripts/tapcell.tcl
export PDN_TCL           = $(HRD_FLOW_DIR)/scripts/pdn.tcl

# Row keep-out around every macro
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
