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

proc port_clock_balance {limit reach gain slew_limit} {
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

  # A register keeps the wire delay that it has behind its present driver,
  # so that a candidate is judged by its driver's arrival alone, and moves
  # only for the given gain.
  set moved {}
  foreach inst $registers {
    set name [$inst getName]
    set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
    if {abs($arrival - $mean) <= $limit} continue
    set iterm [$inst findITerm CLK]
    set original [$iterm getNet]
    set root [port_clock_root $original]
    set driver [[$original getFirstOutput] getInst]
    set wire [expr {$arrival - [get_property [get_pins [$driver getName]/Y] arrival_max_rise]}]
    lassign [$inst getLocation] ix iy
    set best $original
    set best_error [expr {abs($arrival - $mean)}]
    foreach entry $nets {
      lassign $entry net net_root x y net_arrival
      if {$net eq $original || $net_root ne $root} continue
      if {abs($x - $ix) + abs($y - $iy) > $reach * $dbu} continue
      set error [expr {abs($net_arrival + $wire - $mean)}]
      if {$error < $best_error - $gain} {
        set best $net
        set best_error $error
      }
    }
    if {$best ne $original} {
      $iterm disconnect
      $iterm connect $best
      lappend moved [list $inst $original]
      puts [format "port clock: %s from %.1f to about %.1f on %s" $name $arrival \
        [expr {$arrival > $mean ? $mean + $best_error : $mean - $best_error}] [$best getName]]
    }
  }

  # A register whose clock pin now sees too slow a slew goes back.
  estimate_parasitics -placement
  set returned 0
  foreach entry $moved {
    lassign $entry inst original
    if {[get_property [get_pins [$inst getName]/CLK] slew_max_rise] > $slew_limit} {
      set iterm [$inst findITerm CLK]
      $iterm disconnect
      $iterm connect $original
      incr returned
    }
  }
  if {$returned} {
    estimate_parasitics -placement
  }

  # Result on the new connections.
  set over 0
  set worst 0.0
  foreach inst $registers {
    set deviation [expr {abs([get_property [get_pins [$inst getName]/CLK] arrival_max_rise] - $mean)}]
    set worst [expr {max($worst, $deviation)}]
    if {$deviation > $limit} {
      incr over
    }
  }
  puts [format "port clock: %d port registers moved, %d of them back for slew, %d still over %.1f, worst %.1f from the mean" \
    [llength $moved] $returned $over $limit $worst]
}
