# ----------------------------------------------------------------------------
# scan_sizes.tcl: the scan flops' drive strengths free for timing repair
# ----------------------------------------------------------------------------
# DONT_USE_CELLS bars SDF* so that synthesis maps plain flops, which the
# scan swap then turns into SDFHxN of the same drive (flow/scan_swap.tcl).
# Every stage sets that list again, and with it the repairs could never
# size a scan flop: the routed slices' worst setup paths (runs R50 and R51)
# start at an SDFHx1 of bank 2's entry register whose QN drives about 22 fF
# with a slew of some 215 ps, and its threshold alone gained 0.4 ps. Each
# repair that sources this may size a scan flop among SDFHx1 to SDFHx4, the
# same function and pins; synthesis keeps the bar.
unset_dont_use [get_lib_cells {SDFHx1_ASAP7_75t_* SDFHx2_ASAP7_75t_* SDFHx3_ASAP7_75t_* SDFHx4_ASAP7_75t_*}]
