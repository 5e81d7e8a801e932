# WIRE ROUND
# The first of the top's two ECO rounds on the routed database: buffers for
# the pins over the slew limit, a register that the tree left on a branch net
# moved to a leaf, and only the nets that change routed again. The threshold
# round (eco.tcl) then runs on its result. This round is timed on the base
# route's sign-off parasitics and reads the partition views that the top was
# built on, since its repairs are the top's own nets.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set corners {WC BC TC}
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
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
report_slack "start"

source $::env(FASTROUTE_TCL)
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
# The margin covers the gap between placement estimates and extraction on
# the nets that the repair builds.
repair_design -slew_margin 10 -cap_margin 10
report_slack "after repair_design"

# CLOCK PINS FAR FROM THEIR LEAF
# The tree builder left an egress FIFO register on a branch net that feeds
# seven leaf buffers over 70 um, and on the route of the mended RTL it hung
# an inbound register 106 um from its leaf buffer and two edge registers
# 60 um from theirs, whose clock pins read 82 to 115 ps of slew at TT against
# the specification's 60 ps. A register whose clock slew at SS is over that
# limit moves to the nearest leaf net of its tree (clock_leaves.tcl).
source $::env(TOP_FLOW)/clock_leaves.tcl

set far {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set pin [get_pins [$inst getName]/CLK]
  if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > 60.0} {
    lappend far [$inst findITerm CLK]
  }
}
set moved [move_to_nearest_leaves $far eco]
puts "eco: $moved registers moved to leaf nets"
report_slack "after the clock pins"

# HOLD
# The base route on the partition's tree views misses hold at FF by up to
# 6 ps on ten egress FIFO registers fed from the configuration registers.
repair_timing -hold -hold_margin 3 -skip_buffer_removal -verbose
report_slack "after hold repair"

# LEGALIZE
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
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_wires_congestion.rpt

# Nets whose pins changed or whose cells moved lose their wires.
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
    lappend changed $net
  }
}
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $changed] nets to route: [lmap net $changed { $net getName }]"
file mkdir $::env(ECO_RESULTS)
write_db $::env(ECO_RESULTS)/5_4_wires_grt.odb

# DETAILED ROUTING
# The router can stop with DRT-1231 on a pin of a cell whose kept wires end
# where it now finds no access point: the nets of every cell that the log
# names so lose their wires too, and the route runs again, three times at
# most.
set tries 0
while {[catch {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_wires_drc.rpt -droute_end_iter 30 -drc_report_iter_step 5 -verbose 1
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
if {![design_is_routed]} {
  error "eco: unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(ECO_RESULTS)/5_4_wires.odb
write_sdc -no_timestamp $::env(ECO_RESULTS)/5_4_wires.sdc
