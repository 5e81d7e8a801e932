# ROUTED DATABASE
# One ECO round on the routed top, timed on the sign-off's own parasitics at
# its three corners. New and resized cells are placed with every other cell
# held, and only the nets that they touch are routed again, with the other
# signal nets of the cells at their ends. The result goes to the ECO
# variant's results as 6_1_fill.odb, from which the flow's own final report
# and GDS steps run.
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

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]@[[$inst getMaster] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc cell_state {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}

report_slack "routed, sign-off parasitics"

source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
remove_fillers
set before_nets [net_pins]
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
# A kept wire that ends on a pin away from the router's access points stops
# the router (DRT-1231) once another net of that cell is routed again, so
# every signal net of a cell on a touched net is cleared too. Clock nets keep
# their wires.
set after_nets [net_pins]
set touched {}
dict for {name pins} $after_nets {
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne $pins} {
    dict set touched $name 1
  }
}
set cleared {}
dict for {name value} $touched {
  foreach iterm [[$block findNet $name] getITerms] {
    foreach other [[$iterm getInst] getITerms] {
      set net [$other getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      dict set cleared [$net getName] 1
    }
  }
}
set rerouted 0
foreach name [dict keys [dict merge $touched $cleared]] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: [dict size $touched] nets touched, $rerouted wires cleared, [llength $locked] cells kept in place"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

file mkdir $::env(ECO_RESULTS)
write_db $::env(ECO_RESULTS)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_RESULTS)/6_1_fill.sdc
