# ============================================================================
# config.mk : flow settings for trembler_hrd on ASAP7
# ============================================================================

export DESIGN_NAME     = trembler_hrd
export DESIGN_NICKNAME = trembler_hrd
export PLATFORM        = asap7

export HRD_FLOW_DIR    = $(HRD_ROOT)/flow
export HRD_SDC_FILE    = $(HRD_ROOT)/constraints/trembler_hrd.sdc
export HRD_MODE        = flow

export NUM_CORES           = 8
export SKIP_REPORT_METRICS = 1

# ----------------------------------------------------------------------------
# Design and kit views
# ----------------------------------------------------------------------------

export VERILOG_FILES   = $(HRD_RTL_FILES)
export SDC_FILE        = $(HRD_SDC_FILE)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# LVT comes first and gives flops and clock buffers. SLVT serves timing
# repair, and RVT hold repair and the port driver's view.
export ASAP7_USE_VT    = LVT SLVT RVT

# Slow and fast corners, both with the SRAMs' typical view.
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Every design repair keeps a margin under the Liberty slew and capacitance
# limits, since run 006 saw 27 to 50 pins over 320 ps of slew after
# extraction where the estimates had passed.
export SLEW_MARGIN     = 20
export CAP_MARGIN      = 10

# Clock wires are estimated on M5, where the tree is routed.
export LAYER_PARASITICS_FILE = $(HRD_FLOW_DIR)/scripts/set_rc.tcl

# Signals route on M2 to M7, and M8 and M9 carry only the supply.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

include $(HRD_FLOW_DIR)/synth.mk
include $(HRD_FLOW_DIR)/floorplan.mk
include $(HRD_FLOW_DIR)/place.mk
include $(HRD_FLOW_DIR)/cts.mk
include $(HRD_FLOW_DIR)/route.mk
include $(HRD_FLOW_DIR)/final.mk
