# SRAM CLOCK PINS
sram_clock_attach

# PORT BUDGETS
# The budgets count from the mean clock arrival at the registers, which
# exists only now that the tree is built.
set ::clock_tree_built 1
read_sdc $::env(PART_FUNC_SDC)
estimate_parasitics -placement

# SRAM USEFUL SKEW
# Nets within 30 um, four tries each, slew at the pin under 80 ps.
sram_clock_skew 30.0 4 80.0
report_clock_skew
report_clock_latency -include_internal_latency

# SLEW REPAIR
# A fifth of margin on slew and load, since the routed wires of the position
# selects came out longer than the placement's estimates.
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin 20 -cap_margin 20 -verbose
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
