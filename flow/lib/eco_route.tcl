# ECO ROUTING
# The ECO round's legalized database is routed again from the start: the
# whole block globally, as in the flow's own stage, then every net in detail.
# In the round's own session, after its repairs had kept the global routes of
# the nets they changed, global routing of the whole block planned only part
# of the nets and stopped on overflow (GRT-0116), so it runs here afresh. The
# result goes to the ECO variant's results as 6_1_fill.odb, from which the
# flow's own final report and GDS steps run.
source $::env(SCRIPTS_DIR)/load.tcl
load_design ../$::env(ECO_VARIANT)/4_eco.odb ../$::env(ECO_VARIANT)/4_eco.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Kept wires end on the M2 pin bars of untouched scan flops away from the
# access points that the router computes afresh, and it stopped with DRT-1231
# wherever one of its boxes held such an end without the access point. Every
# signal and clock wire is therefore removed.
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr cleared
}
puts "eco: wires of $cleared nets removed"

# GLOBAL ROUTING
# The same resources and arguments as the flow's stage, which must end
# without overflow here.
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
set arguments ""
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
pin_access {*}$arguments
set arguments [lsearch -all -inline -not -exact $::env(GLOBAL_ROUTE_ARGS) -allow_congestion]
global_route {*}$arguments -congestion_report_file $::env(REPORTS_DIR)/5_4_$::env(ECO_VARIANT)_congestion.rpt

estimate_parasitics -global_routing
foreach corner {WC BC} {
  set scene [sta::find_scene $corner]
  puts [format "eco: global routes, %s setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" $corner \
    [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
    [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}
puts "eco: slew violations [sta::max_slew_violation_count]"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
write_db $::env(ECO_RESULTS)/5_1_grt.odb

# DETAILED ROUTING
set arguments ""
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route {*}$arguments -output_drc $::env(REPORTS_DIR)/5_4_$::env(ECO_VARIANT)_drc.rpt \
  -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/5_4_$::env(ECO_VARIANT)_antennas.log
if {![design_is_routed]} {
  error "eco: unrouted nets"
}
write_db $::env(ECO_RESULTS)/5_2_route.odb

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(ECO_RESULTS)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_RESULTS)/6_1_fill.sdc
