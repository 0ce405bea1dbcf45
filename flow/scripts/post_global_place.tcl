# ============================================================================
# post_global_place.tcl : port buffers and scan chains after placement
# ============================================================================

source $::env(HRD_FLOW_DIR)/scripts/port_buffers.tcl
source $::env(HRD_FLOW_DIR)/scripts/scan_stitch.tcl
