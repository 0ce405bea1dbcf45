# ============================================================================
# pre_final_report.tcl : supply straps' resistance for the drop analysis
# ============================================================================

# The platform gives M8 and M9 no resistance, which stops the drop analysis.
# These values are the extraction rules' sheet resistances.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
