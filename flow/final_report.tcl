# ----------------------------------------------------------------------------
# final_report.tcl: layer resistance for the final power analysis
# ----------------------------------------------------------------------------
# The platform gives M8 and M9 no resistance, which stops the drop analysis
# (PSM-0021). These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
