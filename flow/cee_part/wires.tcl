# WIRE ROUND
# A round on a routed variant for what its sign-off left: the router's
# markers, the pins over the slew limit and the last setup misses at SS. Only
# the nets that the round changes and the nets named in the starting route's
# markers are routed again; every other wire stays as it is. The ECO rounds
# that route the whole block again took three to four hours. The round is
# timed on the sign-off's extraction of its starting variant, and the nets
# that it changes on placement estimates. The result goes to its variant's
# results as 6_1_fill.odb, from which the flow's final report and GDS steps
# run.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START).odb $::env(ECO_START).sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
estimate_parasitics -placement
foreach {corner extraction} {WC SS BC FF TC TT} {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/$extraction.spef
}

proc report_slack {label} {
  puts "eco: $label ([clock format [clock seconds] -format %T -gmt 1])"
  foreach corner {WC BC TC} {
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
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
report_slack "routed, sign-off parasitics"

source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
remove_fillers
set before_cells {}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [cell_state $inst]
}
set before_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set before_nets [$net getName] [net_pins $net]
}
global_route -start_incremental

# SLEW
# The reset's fan-out net behind place3300 reads 0.345 ns at its far pins on
# the extraction, against 0.32 ns, where the flow's estimate saw it within
# the limit; the margin covers the gap between estimate and extraction on
# the nets that the repair builds.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
report_slack "after repair_design"

# SETUP AND HOLD
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal -verbose
report_slack "after setup repair"
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_buffer_removal -verbose
report_slack "after hold repair"

# LEGALIZE
# Cells that the round left as they were stay where they are.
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
# Congestion is allowed here as in the flow's own stage, whose first
# iterations overflow at the SRAM channels' mouths; the incremental route
# stopped on it (GRT-0116) with no overflow reported.
global_route -end_incremental -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/5_4_$::env(ECO_VARIANT)_congestion.rpt

# NETS TO ROUTE
# Nets whose pins changed or whose cells moved, and every signal net that a
# marker of the starting route names, lose their wires.
set changed {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set dirty [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![dict exists $before_cells [$inst getName]] || [dict get $before_cells [$inst getName]] ne [cell_state $inst]} {
      set dirty 1
    }
  }
  if {$dirty} {
    dict set changed $name $net
  }
}
puts "eco: [dict size $changed] nets changed"

set markers [open $::env(ECO_MARKERS)]
set marked 0
foreach line [split [read $markers] \n] {
  if {![regexp {^\s*srcs:} $line]} continue
  incr marked
  foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "eco: marker net $name not found"
    }
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set changed $name $net
  }
}
close $markers
puts "eco: $marked markers in $::env(ECO_MARKERS)"

dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $changed] nets to route: [dict keys $changed]"
file mkdir $::env(ECO_RESULTS)
write_db $::env(ECO_RESULTS)/5_4_grt.odb

# DETAILED ROUTING
# The router can stop with DRT-1231 on a pin of a cell whose kept wires end
# where it now finds no access point: the nets of every cell that the log
# names so lose their wires too, and the route runs again, three times at
# most.
set arguments ""
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
set tries 0
while {[catch {
  detailed_route {*}$arguments -output_drc $::env(REPORTS_DIR)/5_4_$::env(ECO_VARIANT)_drc.rpt \
    -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) -drc_report_iter_step 5 -verbose 1
} message]} {
  set cells {}
  set log [open $::env(ECO_LOG)]
  foreach line [split [read $log] \n] {
    if {![regexp {DRT-1231\] Pin (\S+)/[A-Za-z0-9_]+ does not have access point} $line -> name]} continue
    foreach candidate [list $name [string map {\\ {}} $name]] {
      set inst [$block findInst $candidate]
      if {$inst ne "NULL"} {
        lappend cells $inst
        break
      }
    }
  }
  close $log
  set cells [lsort -unique $cells]
  if {![string match *1231* $message] || [llength $cells] == 0 || [incr tries] > 3} {
    error "eco: $message"
  }
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "eco: DRT-1231, nets of [llength $cells] cells cleared"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_$::env(ECO_VARIANT)_antennas.log
if {![design_is_routed]} {
  error "eco: unrouted nets"
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(ECO_RESULTS)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_RESULTS)/6_1_fill.sdc
