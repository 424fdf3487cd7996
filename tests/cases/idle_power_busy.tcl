# ----------------------------------------------------------------------------
# idle_power_busy.tcl: an idle window that carries full traffic
# ----------------------------------------------------------------------------
# Sourced by run.tcl through POWER_CASE. The idle window is taken from the
# workload run while descriptors arrive every cycle, so both the idle
# traffic check and the power share must fail.
dict set tests idle workload
dict set windows idle {5000 7000}
