# ============================================================================
# synth.mk : synthesis settings
# ============================================================================

export SYNTH_SCRIPT           = $(HRD_FLOW_DIR)/scripts/synth.tcl
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000

# The kit's full and half adder cells make slow multipliers at this size, so
# adders map to plain gates and the coarse pass skips ABC.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc

# The clock gate wrapper stays a black box, so that synth.tcl can map every
# instance of it to the kit's ICG cell.
export SYNTH_BLACKBOXES       = hrd_clock_gate
