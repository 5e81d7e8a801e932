# ROUTED DATABASE
# The second of the top's two ECO rounds on the routed database, on the wire
# round's result (eco_wires.tcl) or on the base route. It only swaps cells
# between their LVT and SLVT twins (flow/lib/threshold.tcl), so every wire
# stays as routed and only the GDS is written again. A round that rerouted
# the whole top took as long as the top's own detailed routing (about three
# hours). The round is timed on the base route's sign-off parasitics at its
# three corners, the wire round's new nets on their global routes, and on the
# partition's final views. The result goes to the ECO variant's results as
# 6_1_fill.odb, from which the flow's own final report and GDS steps run.
source $::env(FLOW_LIB)/threshold.tcl
report_slack "routed, sign-off parasitics"

# SETUP
# Every LVT cell on a path that misses the margin becomes SLVT, the launching
# register and the capturing cell included, until no path has one left. A
# swap that leaves a hold path under its margin then goes back to LVT.
setup_swaps

# CLOCK GATES
# A clock gate whose enable still misses the margin becomes SLVT, which
# shortens its setup time and clocks its FIFO entry earlier, if that meets
# more of the path and keeps the port registers within the port skew.
proc setup_slack {pin} {
  get_property [lindex [find_timing_paths -path_delay max -to [get_pins $pin]] 0] slack
}
set gates {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $::env(ECO_SETUP_MARGIN)] {
  set cell [get_cells -quiet -of_objects [get_property [lindex [get_property $path points] end] pin]]
  if {$cell ne "" && [string match ICG* [get_property $cell ref_name]]} {
    lappend gates [sta::sta_to_db_inst $cell]
  }
}
source $::env(FLOW_LIB)/port_clock.tcl
set port_instances [port_registers]
set spread_limit [expr {$::env(ECO_PORT_SKEW) - $::env(ECO_CLOCK_MARGIN)}]
foreach gate $gates {
  set pin [$gate getName]/ENA
  set slack [setup_slack $pin]
  set spread [port_spread]
  set kept [try_swap $gate SL {[setup_slack $pin] > $slack && [port_spread] <= max($spread_limit, $spread)}]
  puts [format "eco: clock gate %s at %.1f ps %s, now %.1f ps" [$gate getName] $slack \
    [expr {$kept ? "to SLVT" : "kept"}] [setup_slack $pin]]
}
report_slack "after clock gate swaps"

# SLEW
# The driver of each pin over its limit becomes SLVT.
set pins [violating_pins -max_slew]
if {[llength $pins] == 0 && [sta::max_slew_violation_count] > 0} {
  error "eco: [sta::max_slew_violation_count] slew violations, none read from the report"
}
puts "eco: [llength $pins] pins over the slew limit, [swap_drivers $pins] drivers to SLVT"
report_slack "after slew swaps"

# PORT REGISTERS' CLOCK
# A port register whose clock arrives later than the margin allows after the
# port registers' mean at SS gets the buffers of its clock path as SLVT, from
# its leaf up to its clock gate, one at a time while it stays late, each kept
# if it narrows the port registers' spread about their mean. This timer puts
# the mean about 10 ps earlier than the sign-off does, and the register that
# it read 39.2 ps after the mean the sign-off read 42.2 ps after it, so the
# margin is 8 ps.
proc port_arrivals {} {
  set arrivals {}
  foreach inst $::port_instances {
    dict set arrivals [$inst getName] [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  }
  return $arrivals
}
proc distance {name} {
  set arrivals [port_arrivals]
  expr {[dict get $arrivals $name] - [tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}
}
proc clock_path {inst} {
  set drivers {}
  set net [[$inst findITerm CLK] getNet]
  while {[set output [$net getFirstOutput]] ne "NULL"} {
    set driver [$output getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} break
    lappend drivers $driver
    set net [[$driver findITerm A] getNet]
  }
  return $drivers
}

set late_limit [expr {$::env(ECO_PORT_SKEW) - $::env(ECO_CLOCK_MARGIN)}]
puts [format "eco: %d port registers, spread %.1f ps about their mean" [llength $port_instances] [port_spread]]
set arrivals [port_arrivals]
set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
set late_registers {}
foreach inst $port_instances {
  if {[dict get $arrivals [$inst getName]] - $mean > $late_limit} {
    lappend late_registers $inst
  }
}
foreach inst $late_registers {
  set name [$inst getName]
  foreach driver [clock_path $inst] {
    set late [distance $name]
    if {$late <= $late_limit} break
    set spread [port_spread]
    set kept [try_swap $driver SL {[port_spread] < $spread}]
    puts [format "eco: port register %s at %.1f ps after the mean, clock buffer %s %s, now %.1f ps" $name $late \
      [$driver getName] [expr {$kept ? "to SLVT" : "kept"}] [distance $name]]
  }
}
puts [format "eco: port registers within %.1f ps of their mean" [port_spread]]

# HOLD
# A register that misses hold gets its clock driver as SLVT, which clocks it
# earlier, if that meets the path.
set ends {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
  set end [get_property [lindex [get_property $path points] end] pin]
  set cell [get_cells -quiet -of_objects $end]
  if {$cell eq ""} continue
  set inst [sta::sta_to_db_inst $cell]
  if {[$inst findITerm CLK] eq "NULL"} continue
  lappend ends [list $inst [file tail [get_full_name $end]] [get_property $path slack]]
}
foreach end $ends {
  lassign $end inst pin slack
  set pin [$inst getName]/$pin
  set driver [clock_driver $inst]
  set kept [try_swap $driver SL {[hold_slack $pin] >= 0}]
  puts [format "eco: hold at %s, %.1f ps, its clock driver %s %s, now %.1f ps" $pin $slack \
    [$driver getName] [expr {$kept ? "to SLVT" : "kept"}] [hold_slack $pin]]
}

# RESULT
write_round
