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

# PORT REGISTER CLOCKS
# Within 20 ps of the mean here, which leaves the rest of the specification's
# port skew to the routed wires. Nets within 40 um, for a gain of 5 ps and a
# slew under 80 ps at the pin.
source $::env(FLOW_LIB)/port_clock.tcl
port_clock_balance 20.0 40.0 5.0 80.0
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

# SHIFT HOLD
# Mode func holds scan_en at 0, so shift paths get their hold repair here
# under the shift SDC, and scan_en its buffers with the case taken off. The
# func SDC is then read again and sets every constraint that shift set.
read_sdc $::env(PART_SHIFT_SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20 -verbose
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_buffer_removal -verbose
detailed_placement
check_placement -verbose
read_sdc $::env(PART_FUNC_SDC)

# PORT BUFFERS
# None is expected here: the placement step gave every port its buffer.
estimate_parasitics -placement
source $::env(FLOW_LIB)/port_buffers.tcl
if {[port_buffers_insert BUFx4_ASAP7_75t_L]} {
  detailed_placement
}
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max
report_worst_slack -min
report_tns
