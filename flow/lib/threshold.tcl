# THRESHOLD ROUNDS
# The start of a round on a routed database that only swaps cells between
# their LVT and SLVT twins. The kit draws both twins alike but for the
# threshold layers, so a swap keeps every wire. The database ECO_START is
# timed on the sign-off's extraction at SS, FF and TT, and on global routes
# for nets that the extraction does not have.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START).odb $::env(ECO_START).sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set corners {WC BC TC}
set swaps {}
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
# is, since it clocks a whole register group.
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

# The pins that a check type reports over their limit.
proc violating_pins {check} {
  sta::redirect_string_begin
  report_check_types $check -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# The drivers of the nets of some pins, each made SLVT.
proc swap_drivers {pins} {
  set count 0
  foreach pin $pins {
    set net [get_nets -of_objects [get_pins [string map {[ \\[ ] \\]} $pin]]]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      incr count [swap [sta::sta_to_db_inst [get_cells -of_objects $driver]] SL]
    }
  }
  return $count
}

# The widest distance of a port register's clock arrival from the port
# registers' mean, for the caller's list port_instances.
proc port_spread {} {
  set arrivals {}
  foreach inst $::port_instances {
    lappend arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [tcl::mathfunc::max {*}[lmap arrival $arrivals { expr {abs($arrival - $mean)} }]]
}

proc hold_slack {pin} {
  get_property [lindex [find_timing_paths -path_delay min -to [get_pins $pin]] 0] slack
}

proc setup_swaps {} {
  for {set round 1} {$round <= 10} {incr round} {
    set count 0
    foreach inst [paths_cells max $::env(ECO_SETUP_MARGIN)] {
      incr count [swap $inst SL]
    }
    puts "eco: setup round $round, $count cells to SLVT"
    if {$count == 0} break
  }
  report_slack "after setup swaps"
  set undone 0
  foreach inst [paths_cells min $::env(ECO_HOLD_MARGIN)] {
    if {[dict exists $::swaps [$inst getName]]} {
      undo $inst
      incr undone
    }
  }
  puts "eco: $undone swaps undone for hold"
  report_slack "after hold check"
}

# The round's figures and worst paths, then its database.
proc write_round {} {
  set vt_count [dict size [dict filter $::swaps value SL]]
  puts "eco: $vt_count cells swapped to SLVT, [expr {[dict size $::swaps] - $vt_count}] to LVT"
  report_slack "after the round"
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
  report_checks -path_delay max -digits 1
  file mkdir $::env(ECO_RESULTS)
  write_db $::env(ECO_RESULTS)/6_1_fill.odb
  write_sdc -no_timestamp $::env(ECO_RESULTS)/6_1_fill.sdc
}
