# ----------------------------------------------------------------------------
# shift_case_at_port.sdc: slice shift constraints with scan enable held at the port
# ----------------------------------------------------------------------------
# Failing case of the shift-mode scan enable check in flow/ci_check.tcl, read
# through CHECK_SDC on the placed slice. Held at the port, scan enable holds
# every clock gate's SE as well, so the check must fail on the gates.
source $::env(ROOT_DIR)/flow/constraints/spe_slice.shift.sdc

# Scan enable at the port, as the shift constraints held it before
set_case_analysis 1 [get_ports scan_en]
