# PORT REGISTER CLOCKS
# Port budgets count from the mean clock arrival at the port registers, and
# each port register must lie within the specification's port skew of that
# mean. The tree builder balances all sinks alike, so a few port registers
# end on leaves far from the mean. Each such register moves to the nearby
# clock net of its own gating domain whose arrival at its pin, wire included,
# comes closest to the mean. Needs the SDC and parasitics loaded.

# Scan flops that an input reaches or that reach an output. The scan inputs
# are traced through the scan data pins, which mode func disables.
proc port_registers {} {
  set scan_inputs [get_ports {scan_en scan_in[*]}]
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[lsearch -exact $scan_inputs $port] < 0} {
      lappend inputs $port
    }
  }
  set cells [get_fanout -from $inputs -flat -only_cells]
  lappend cells {*}[get_fanout -from [get_ports {scan_in[*]}] -flat -only_cells -trace_arcs all]
  lappend cells {*}[get_fanin -to [all_outputs] -flat -only_cells]
  set registers {}
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL" && [string match SDF* [[$inst getMaster] getName]]} {
      lappend registers $inst
    }
  }
  return [lsort -unique $registers]
}

# The clock gate, or the clock port, at the root of a clock net.
proc port_clock_root {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return port
}

proc port_clock_balance {limit reach tries slew_limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set registers [port_registers]
  set total 0.0
  foreach inst $registers {
    set total [expr {$total + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
  }
  set mean [expr {$total / [llength $registers]}]
  puts [format "port clock: %d port registers, mean arrival %.1f" [llength $registers] $mean]

  # Clock nets driven by a buffer, with their root and driver's arrival.
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    lassign [[$driver getInst] getLocation] x y
    set arrival [get_property [get_pins [[$driver getInst] getName]/Y] arrival_max_rise]
    lappend nets [list $net [port_clock_root $net] $x $y $arrival]
  }

  set moved 0
  set kept 0
  foreach inst $registers {
    set name [$inst getName]
    set clock_pin [get_pins $name/CLK]
    set arrival [get_property $clock_pin arrival_max_rise]
    if {abs($arrival - $mean) <= $limit} continue
    set iterm [$inst findITerm CLK]
    set original [$iterm getNet]
    set root [port_clock_root $original]
    lassign [$inst getLocation] ix iy
    set candidates {}
    foreach entry $nets {
      lassign $entry net net_root x y net_arrival
      if {$net eq $original || $net_root ne $root} continue
      if {abs($x - $ix) + abs($y - $iy) > $reach * $dbu} continue
      lappend candidates [list $net [expr {abs($net_arrival - $mean)}]]
    }
    set candidates [lrange [lsort -real -index 1 $candidates] 0 [expr {$tries - 1}]]
    set best [list $original [expr {abs($arrival - $mean)}] $arrival]
    foreach entry $candidates {
      set net [lindex $entry 0]
      $iterm disconnect
      $iterm connect $net
      estimate_parasitics -placement
      set pin_arrival [get_property $clock_pin arrival_max_rise]
      set pin_slew [get_property $clock_pin slew_max_rise]
      if {$pin_slew < $slew_limit && abs($pin_arrival - $mean) < [lindex $best 1]} {
        set best [list $net [expr {abs($pin_arrival - $mean)}] $pin_arrival]
      }
    }
    $iterm disconnect
    $iterm connect [lindex $best 0]
    if {[lindex $best 0] ne $original} {
      incr moved
    } else {
      incr kept
    }
    puts [format "port clock: %s from %.1f to %.1f on %s" $name $arrival [lindex $best 2] [[lindex $best 0] getName]]
  }
  estimate_parasitics -placement
  puts "port clock: $moved port registers moved, $kept kept where they were"
}
