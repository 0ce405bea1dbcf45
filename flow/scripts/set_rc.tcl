# ============================================================================
# set_rc.tcl : wire parasitics for estimates before extraction
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The clock tree is routed on M5, so its wires are estimated from M5 rather
# than from the platform's clock average of about 51 ohm per um.
set_wire_rc -clock -layer M5
