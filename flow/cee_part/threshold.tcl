# THRESHOLD ROUND
# An ECO on the routed partition that only swaps cells between their LVT and
# SLVT twins, so every wire stays as routed and no router marker can appear.
# The ECO rounds that add cells route the whole block again, and their routes
# moved the nets that they had repaired by up to 40 ps. This round is timed
# on the sign-off's own extraction of its starting database at SS, TT and FF.
# The result goes to its variant's results as 6_1_fill.odb, from which the
# flow's final report and GDS steps run.
source $::env(FLOW_LIB)/threshold.tcl
source $::env(FLOW_LIB)/port_clock.tcl
report_slack "routed, sign-off parasitics"

# SETUP
# Every LVT cell on a path that misses the margin becomes SLVT, the launching
# register and the capturing cell included, until no path has one left. A
# swap that leaves a hold path under its margin then goes back to LVT.
setup_swaps

# SLEW AND LOAD
# The driver of each pin over its slew or capacitance limit becomes SLVT.
foreach check {-max_slew -max_capacitance} {
  set pins [violating_pins $check]
  puts "eco: [llength $pins] pins over the $check limit, [swap_drivers $pins] drivers to SLVT"
}
if {[llength [violating_pins -max_slew]] == 0 && [sta::max_slew_violation_count] > 0} {
  error "eco: [sta::max_slew_violation_count] slew violations, none read from the report"
}
report_slack "after slew swaps"

# HOLD
# A cell on a path that misses hold goes from SLVT to LVT, and then a register
# that still misses gets its clock driver as SLVT, each kept if it meets more
# of the path and keeps the port registers within the port skew.
set port_instances [port_registers]
set spread_limit [expr {$::env(ECO_PORT_SKEW) - $::env(ECO_CLOCK_MARGIN)}]
puts [format "eco: %d port registers, spread %.1f ps about their mean" [llength $port_instances] [port_spread]]
# A swap invalidates the paths, so their ends and cells are read first.
set ends {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
  lappend ends [list [get_full_name [get_property [lindex [get_property $path points] end] pin]] [path_cells $path]]
}
foreach item $ends {
  lassign $item end cells
  foreach inst $cells {
    set slack [hold_slack $end]
    if {$slack >= 0} break
    if {[try_swap $inst L {[hold_slack $end] > $slack}]} {
      puts [format "eco: hold at %s, %.1f ps, %s to LVT, now %.1f ps" $end $slack [$inst getName] [hold_slack $end]]
    }
  }
  set slack [hold_slack $end]
  set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $end]]]
  if {$slack < 0 && [$inst findITerm CLK] ne "NULL"} {
    set driver [clock_driver $inst]
    set spread [port_spread]
    set kept [try_swap $driver SL {[hold_slack $end] > $slack && [port_spread] <= max($spread_limit, $spread)}]
    puts [format "eco: hold at %s, %.1f ps, its clock driver %s %s, now %.1f ps" $end $slack \
      [$driver getName] [expr {$kept ? "to SLVT" : "kept"}] [hold_slack $end]]
  }
}
puts [format "eco: port registers within %.1f ps of their mean" [port_spread]]

# RESULT
write_round
