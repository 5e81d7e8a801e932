# ROUTED DATABASE
# One ECO round on the routed top, timed on the sign-off's own parasitics at
# its three corners. New and resized cells are placed with every other cell
# held. The result goes to the ECO variant's results as 6_1_fill.odb, from
# which the flow's own final report and GDS steps run.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set corners {WC BC TC}

# Nets that the round changes are timed on placement estimates, all others
# on the sign-off's extraction of each corner.
estimate_parasitics -placement
foreach {corner extraction} {WC SS BC FF TC TT} {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/$extraction.spef
}

proc report_slack {label} {
  puts "eco: $label ([clock format [clock seconds] -format %T -gmt 1])"
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    puts [format "eco: %s setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
  puts "eco: slew violations [sta::max_slew_violation_count]"
}

proc cell_state {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}

report_slack "routed, sign-off parasitics"

source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
remove_fillers
set before_cells {}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [cell_state $inst]
}
global_route -start_incremental

# SLEW, SETUP AND HOLD
# No repair here removes a buffer, since port buffers are part of the budgets.
# Hold is repaired last, since it must hold after the setup repair.
repair_design -slew_margin 10 -cap_margin 10
report_slack "after repair_design"
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal -verbose
report_slack "after setup repair"
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_buffer_removal -verbose
report_slack "after hold repair"

# LEGALIZE
# Cells that the round left as they were stay where they are, so that only
# new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq [cell_state $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTE
# The first round routed only the touched nets and the other signal nets of
# their cells, 10,180 wires, and the router stopped 35 minutes in with
# DRT-1231 on the D pin of a kept flop: kept wires end on pin bars away from
# the access points that the router computes afresh. As in the partition's
# round, every signal and clock wire is therefore removed once the global
# routes are updated, and the whole top is routed on the kept guides.
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr cleared
}
puts "eco: wires of $cleared nets removed, [llength $locked] cells kept in place"
file mkdir $::env(ECO_RESULTS)
write_db $::env(ECO_RESULTS)/5_1_grt.odb

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1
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
