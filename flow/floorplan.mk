# ============================================================================
# floorplan.mk : floorplan, taps and power grid settings
# ============================================================================

# Starting utilization of cells and macros over the core, 2:1 east-west.
# core_size.tcl turns these into the die and core areas.
export CORE_UTILIZATION  = 52
export CORE_ASPECT_RATIO = 0.5
export CORE_MARGIN       = 2

export PRE_FLOORPLAN_TCL = $(HRD_FLOW_DIR)/scripts/core_size.tcl
export FOOTPRINT_TCL     = $(HRD_FLOW_DIR)/scripts/floorplan.tcl
export TAPCELL_TCL       = $(HRD_FLOW_DIR)/scripts/tapcell.tcl
export PDN_TCL           = $(HRD_FLOW_DIR)/scripts/pdn.tcl

# Row keep-out around every macro
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
