# HOLD ROUND
# A threshold round for port skew and hold at one corner, run once for each
# of SS, FF and TT, each in a session with only that corner loaded. The ECO
# round's session with three corners read the partitions' outputs into the
# outbound return registers at -22.1 ps of hold at SS and a session with SS
# alone at -20.2 ps; on this round's result the session of SS and the
# sign-off both read +2.5 ps. Every wire stays as routed.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START).odb $::env(ECO_START).sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set corner $::env(ECO_CORNER)
estimate_parasitics -placement
read_spef $::env(ECO_SPEF_DIR)/$::env(ECO_EXTRACTION).spef

proc worst_slack {delay} {
  expr {1e12 * [sta::worst_slack_scene [sta::find_scene $::corner] $delay]}
}
proc report_slack {label} {
  puts [format "hold: %s, %s setup wns %.1f, hold wns %.1f, %d hold endpoints under zero" $label $::corner \
    [worst_slack max] [worst_slack min] [llength [hold_ends 0]]]
}
proc hold_slack {pin} {
  get_property [lindex [find_timing_paths -path_delay min -to [get_pins $pin]] 0] slack
}
# Registers whose data pins miss hold, with the pin
proc hold_ends {margin} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $margin] {
    set pin [get_property [lindex [get_property $path points] end] pin]
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} continue
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm CLK] eq "NULL"} continue
    lappend ends [list $inst [get_full_name $pin]]
  }
  return $ends
}
# The clock buffers and gates from a register's leaf up to the clock port
proc clock_path {inst} {
  set drivers {}
  set net [[$inst findITerm CLK] getNet]
  while {[set output [$net getFirstOutput]] ne "NULL"} {
    set driver [$output getInst]
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      break
    }
    lappend drivers $driver
  }
  return $drivers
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

report_slack "start"
set spread_limit [expr {$::env(ECO_PORT_SKEW) - $::env(ECO_CLOCK_MARGIN)}]
set swapped 0

# PORT REGISTERS
# The ECO round's port step reads the port registers' clocks with three
# corners loaded, and left one egress FIFO register 43.5 ps after their mean
# at SS in the sign-off, against 42 ps. A port register later than the limit
# after the mean gets the cells of its clock path as SLVT, one at a time
# while it stays late, each kept if the spread narrows and the corner's worst
# setup and hold get no worse below zero.
proc arrival {inst} {
  get_property [get_pins [$inst getName]/CLK] arrival_max_rise
}
proc port_mean {} {
  expr {[tcl::mathop::+ {*}[lmap inst $::port_instances { arrival $inst }]] / [llength $::port_instances]}
}
set mean [port_mean]
set late {}
foreach inst $port_instances {
  if {[arrival $inst] - $mean > $spread_limit} {
    lappend late $inst
  }
}
puts [format "hold: %d port registers, spread %.1f ps, %d later than %.1f ps after the mean" \
  [llength $port_instances] [port_spread] [llength $late] $spread_limit]
foreach inst $late {
  foreach driver [clock_path $inst] {
    if {[arrival $inst] - [port_mean] <= $spread_limit} break
    if {![regexp {^(.*_ASAP7_75t_)L$} [[$driver getMaster] getName] -> base]} continue
    set setup [worst_slack max]
    set hold [worst_slack min]
    set spread [port_spread]
    set original [$driver getMaster]
    $driver swapMaster [$db findMaster ${base}SL]
    set kept [expr {[port_spread] < $spread && [worst_slack max] >= min(0.0, $setup)
      && [worst_slack min] >= min(0.0, $hold)}]
    if {$kept} {
      incr swapped
    } else {
      $driver swapMaster $original
    }
    puts [format "hold: port register %s, clock cell %s %s, spread %.1f ps" [$inst getName] [$driver getName] \
      [expr {$kept ? "to SLVT" : "kept"}] [port_spread]]
  }
}
report_slack "after the port registers"

# HOLD
# A register that misses hold gets the buffers and gates of its clock path
# as SLVT, from its leaf up to the clock port, one at a time while it
# misses, each kept if it improves that hold and leaves the corner's worst
# setup and hold no worse below zero, and the port registers within the
# port skew or their spread no wider. A change of the spread under 0.1 ps
# counts as none: a branch buffer of the return registers moved it by
# 0.008 ps and was refused.
foreach end [hold_ends $::env(ECO_HOLD_MARGIN)] {
  lassign $end inst pin
  foreach driver [clock_path $inst] {
    set slack [hold_slack $pin]
    if {$slack >= $::env(ECO_HOLD_MARGIN)} break
    if {![regexp {^(.*_ASAP7_75t_)L$} [[$driver getMaster] getName] -> base]} continue
    set setup [worst_slack max]
    set hold [worst_slack min]
    set spread [port_spread]
    set original [$driver getMaster]
    $driver swapMaster [$db findMaster ${base}SL]
    set kept [expr {[hold_slack $pin] > $slack && [worst_slack max] >= min(0.0, $setup)
      && [worst_slack min] >= min(0.0, $hold) && [port_spread] <= max($spread_limit, $spread + 0.1)}]
    if {$kept} {
      incr swapped
    } else {
      $driver swapMaster $original
    }
    puts [format "hold: %s at %.1f ps, clock buffer %s %s, now %.1f ps" $pin $slack [$driver getName] \
      [expr {$kept ? "to SLVT" : "kept"}] [hold_slack $pin]]
  }
}
puts "hold: $swapped clock cells to SLVT at $corner"
puts [format "hold: port registers within %.1f ps of their mean" [port_spread]]
report_slack "end"
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end

file mkdir $::env(ECO_RESULTS)
write_db $::env(ECO_RESULTS)/$::env(ECO_OUTPUT).odb
write_sdc -no_timestamp $::env(ECO_RESULTS)/$::env(ECO_OUTPUT).sdc
