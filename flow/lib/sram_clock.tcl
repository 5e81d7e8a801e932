# SRAM CLOCK PINS
# The tree builder puts SRAMs on a macro tree of their own, clocked well ahead
# of the registers. Their clock pins leave the clock net before the tree is
# built and join the nearest ungated leaf of the register tree afterwards, so
# that an SRAM is clocked with the registers around it.

proc sram_clock_detach {} {
  set ::sram_clock_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend ::sram_clock_pins [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
  }
  puts "sram clock: [llength $::sram_clock_pins] SRAM clock pins detached"
}

# True when a clock net reaches the clock port through buffers and inverters only.
proc sram_clock_ungated {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|CKINV|INV)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}

proc sram_clock_attach {} {
  set block [ord::get_db_block]
  set leaves {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        incr sinks
      }
    }
    if {$sinks > 0 && [sram_clock_ungated $net]} {
      lassign [[$driver getInst] getLocation] x y
      lappend leaves [list $net $x $y]
    }
  }
  if {[llength $leaves] == 0} {
    error "sram clock: no ungated leaf of the register tree"
  }
  foreach entry $::sram_clock_pins {
    set inst [$block findInst [lindex $entry 0]]
    set pin [$inst findITerm clk]
    set box [$pin getBBox]
    set best {}
    foreach leaf $leaves {
      lassign $leaf net x y
      set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $net $distance]
      }
    }
    $pin connect [lindex $best 0]
    puts [format "sram clock: %s on %s, %.1f um from its driver" [$inst getName] \
      [[lindex $best 0] getName] [expr {[lindex $best 1] / double([$block getDbUnitsPerMicron])}]]
  }
}

# SRAM USEFUL SKEW
# An SRAM's read data leaves 240 ps after its clock, and its nearest leaf
# clocks it later than most registers, so the read paths miss while the
# address and write paths keep slack. Each SRAM tries the ungated clock nets
# within reach whose drivers come closest to splitting the difference, and
# keeps the one whose arrival at its own pin, wire included, comes closest.
# A step that judged nets by their drivers alone put one SRAM on a trunk
# 80 um away, whose wire then carried 231 ps and 0.52 ns of slew.
# Needs the SDC and parasitics loaded.
proc sram_clock_skew {reach tries slew_limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    if {[$net getSigType] ne "CLOCK" || ![sram_clock_ungated $net]} continue
    set output [get_pins [[$driver getInst] getName]/Y]
    lassign [[$driver getInst] getLocation] x y
    lappend nets [list $net $x $y [get_property $output arrival_max_rise]]
  }

  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set input_slack 1e9
    foreach pin [get_pins $name/*] {
      if {[get_property $pin direction] ne "input" || [get_name $pin] eq "clk"} continue
      set slack [get_property $pin slack_max]
      if {$slack ne "INF" && $slack < $input_slack} {
        set input_slack $slack
      }
    }
    set output_slack [get_property [lindex [find_timing_paths -from [get_cells $name] -path_delay max] 0] slack]
    set shift [expr {($input_slack - $output_slack) / 2.0}]
    if {$shift < 5.0} {
      puts [format "sram clock: %s stays, input slack %.1f ps, read slack %.1f ps" $name $input_slack $output_slack]
      continue
    }

    set iterm [$inst findITerm clk]
    set box [$iterm getBBox]
    set clock_pin [get_pins $name/clk]
    set original [$iterm getNet]
    set arrival [get_property $clock_pin arrival_max_rise]
    set target [expr {$arrival - $shift}]
    set candidates {}
    foreach entry $nets {
      lassign $entry net x y net_arrival
      if {$net eq $original} continue
      if {abs($x - [$box xMin]) + abs($y - [$box yMin]) > $reach * $dbu} continue
      lappend candidates [list $net [expr {abs($net_arrival - $target)}]]
    }
    set candidates [lrange [lsort -real -index 1 $candidates] 0 [expr {$tries - 1}]]

    set best [list $original [expr {abs($arrival - $target)}] $arrival]
    foreach entry $candidates {
      set net [lindex $entry 0]
      $iterm disconnect
      $iterm connect $net
      estimate_parasitics -placement
      set pin_arrival [get_property $clock_pin arrival_max_rise]
      set pin_slew [get_property $clock_pin slew_max_rise]
      puts [format "sram clock: %s tries %s, %.1f ps, slew %.1f ps" $name [$net getName] $pin_arrival $pin_slew]
      if {$pin_slew < $slew_limit && abs($pin_arrival - $target) < [lindex $best 1]} {
        set best [list $net [expr {abs($pin_arrival - $target)}] $pin_arrival]
      }
    }
    $iterm disconnect
    $iterm connect [lindex $best 0]
    estimate_parasitics -placement
    puts [format "sram clock: %s on %s at %.1f ps for a target of %.1f ps (was %.1f), input slack %.1f ps, read slack %.1f ps" \
      $name [[lindex $best 0] getName] [lindex $best 2] $target $arrival $input_slack $output_slack]
  }
}
