# ROUTED DATABASE
# The second of the top's two ECO rounds on the routed database, on the wire
# round's result (eco_wires.tcl) or on the base route. It only swaps cells
# between their LVT and SLVT twins. The kit draws both twins alike but for the threshold layers, so
# every wire stays as routed and only the GDS is written again. A round that
# rerouted the whole top took as long as the top's own detailed routing
# (about three hours). The round is timed on the base route's sign-off
# parasitics at its three corners, the wire round's new nets on their global
# routes, and on the partition's final views. The result goes to the ECO
# variant's results as 6_1_fill.odb, from which the flow's own final report
# and GDS steps run.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START).odb $::env(ECO_START).sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set corners {WC BC TC}
estimate_parasitics -global_routing
foreach {corner extraction} {WC SS BC FF TC TT} {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/$extraction.spef
}

proc worst_slack {corner delay} {
  expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $delay]}
}

proc report_slack {label} {
  puts "eco: $label ([clock format [clock seconds] -format %T -gmt 1])"
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    puts [format "eco: %s setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" $corner \
      [worst_slack $corner max] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [worst_slack $corner min] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
  puts "eco: slew violations [sta::max_slew_violation_count]"
}

report_slack "routed, sign-off parasitics"

# VT TWINS
set swaps {}

proc twin {inst vt} {
  if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} [[$inst getMaster] getName] -> base current] || $current eq $vt} {
    return NULL
  }
  return [$::db findMaster $base$vt]
}

proc swap {inst vt} {
  set master [twin $inst $vt]
  if {$master eq "NULL"} {
    return 0
  }
  $inst swapMaster $master
  dict set ::swaps [$inst getName] $vt
  return 1
}

proc undo {inst} {
  set name [$inst getName]
  swap $inst [expr {[dict get $::swaps $name] eq "SL" ? "L" : "SL"}]
  set ::swaps [dict remove $::swaps $name]
}

# The cells on a timing path's data path. A clock gate at its end stays as it
# is, since it clocks a whole FIFO entry.
proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell ne "" && ![string match ICG* [get_property $cell ref_name]]} {
      lappend cells [sta::sta_to_db_inst $cell]
    }
  }
  return [lsort -unique $cells]
}

# The buffer or gate that drives a register's clock pin.
proc clock_driver {inst} {
  return [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
}

# A swap stays if the condition holds after it and the worst setup and hold
# slack at each corner stays within the margins or no worse than before.
proc try_swap {inst vt condition} {
  set before {}
  foreach corner $::corners {
    lappend before [worst_slack $corner max] [worst_slack $corner min]
  }
  if {![swap $inst $vt]} {
    return 0
  }
  set keep [uplevel 1 [list expr $condition]]
  foreach corner $::corners {old_setup old_hold} $before {
    set setup [worst_slack $corner max]
    set hold [worst_slack $corner min]
    if {($setup < $::env(ECO_SETUP_MARGIN) && $setup < $old_setup) || ($hold < 0 && $hold < $old_hold)} {
      set keep 0
    }
  }
  if {!$keep} {
    undo $inst
  }
  return $keep
}

# The cells on every path under a margin. A swap invalidates the paths, so
# they are all read first.
proc paths_cells {delay margin} {
  set cells {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $margin] {
    lappend cells {*}[path_cells $path]
  }
  return [lsort -unique $cells]
}

# SETUP
# Every LVT cell on a path that misses the margin becomes SLVT, the launching
# register and the capturing cell included, until no path has one left.
for {set round 1} {$round <= 10} {incr round} {
  set count 0
  foreach inst [paths_cells max $::env(ECO_SETUP_MARGIN)] {
    incr count [swap $inst SL]
  }
  puts "eco: setup round $round, $count cells to SLVT"
  if {$count == 0} break
}
report_slack "after setup swaps"

# A swap that leaves a hold path under its margin goes back to LVT.
set undone 0
foreach inst [paths_cells min $::env(ECO_HOLD_MARGIN)] {
  if {[dict exists $swaps [$inst getName]]} {
    undo $inst
    incr undone
  }
}
puts "eco: $undone swaps undone for hold"
report_slack "after hold check"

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
proc port_spread {} {
  set arrivals {}
  foreach inst $::port_instances {
    lappend arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [tcl::mathfunc::max {*}[lmap arrival $arrivals { expr {abs($arrival - $mean)} }]]
}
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
proc slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

set pins [slew_pins]
if {[llength $pins] == 0 && [sta::max_slew_violation_count] > 0} {
  error "eco: [sta::max_slew_violation_count] slew violations, none read from the report"
}
set count 0
foreach pin $pins {
  set net [get_nets -of_objects [get_pins [string map {[ \\[ ] \\]} $pin]]]
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    incr count [swap [sta::sta_to_db_inst [get_cells -of_objects $driver]] SL]
  }
}
puts "eco: [llength $pins] pins over the slew limit, $count drivers to SLVT"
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
proc hold_slack {pin} {
  get_property [lindex [find_timing_paths -path_delay min -to [get_pins $pin]] 0] slack
}
foreach end $ends {
  lassign $end inst pin slack
  set pin [$inst getName]/$pin
  set driver [clock_driver $inst]
  set kept [try_swap $driver SL {[hold_slack $pin] >= 0}]
  puts [format "eco: hold at %s, %.1f ps, its clock driver %s %s, now %.1f ps" $pin $slack \
    [$driver getName] [expr {$kept ? "to SLVT" : "kept"}] [hold_slack $pin]]
}

set vt_count [dict size [dict filter $swaps value SL]]
puts "eco: $vt_count cells swapped to SLVT"
report_slack "after the round"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -digits 1

file mkdir $::env(ECO_RESULTS)
write_db $::env(ECO_RESULTS)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_RESULTS)/6_1_fill.sdc
