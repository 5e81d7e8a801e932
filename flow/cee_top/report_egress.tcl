# EGRESS REPORT
# The egress FIFO and the transmit port at one stage: setup at WC, hold at BC,
# slew at WC, and once the tree is built, clock slew at TC and the transmit
# port registers' clock against the mean arrival at every corner. From global
# routing on, the parasitics are the global router's.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_ODB) $::env(STAGE_SDC)
set stage [string index $::env(STAGE_ODB) 0]
if {$stage >= 5} {
  estimate_parasitics -global_routing
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
} else {
  unset_propagated_clock [all_clocks]
}

set report [open $::env(EGRESS_REPORT) w]
set scenes [sta::scenes]

# WHOLE TOP
foreach name $scenes {
  set scene [sta::find_scene $name]
  puts $report [format "top %-3s setup wns %7.1f tns %9.1f   hold wns %7.1f tns %9.1f" $name \
    [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
    [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}

# EGRESS PATHS
# Endpoints in the egress FIFO and at the transmit outputs, and of them those
# reached from tx_ready.
set egress_ends [concat [get_pins -of_objects [get_cells u_crossbar.u_egress.*] -filter "direction == input"] \
  [get_ports {tx_valid tx_data[*]}]]
puts $report ""
foreach {side scene} {max WC min BC max TC min TC} {
  set paths [find_timing_paths -path_delay $side -scenes $scene -to $egress_ends -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
  set worst none
  if {[llength $paths]} {
    set worst [format %.1f [get_property [lindex $paths 0] slack]]
  }
  set ready [find_timing_paths -path_delay $side -scenes $scene -from [get_ports tx_ready] -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  puts $report [format "egress %-3s %s: %5d endpoints below zero, worst %s, %d of them from tx_ready" \
    $scene [expr {$side eq "max" ? "setup" : "hold "}] [llength $paths] $worst [llength $ready]]
}

# The two paths of the finding: tx_ready to the port register, and the port
# register to its pins.
set registers [get_cells {u_crossbar.u_egress.tx_valid* u_crossbar.u_egress.u_port/q*}]
foreach {label from to} [list "tx_ready to the port register" [get_ports tx_ready] [get_pins -of_objects $registers -filter "name == D"] \
  "the port register to its pins" [get_pins -of_objects $registers -filter "name == CLK"] [get_ports {tx_valid tx_data[*]}]] {
  set path [lindex [find_timing_paths -path_delay max -scenes WC -from $from -to $to] 0]
  puts $report [format "%s at WC: slack %.1f ps, data arrival %.1f ps" $label [get_property $path slack] \
    [get_property [lindex [get_property $path points] end] arrival]]
}

# Hold endpoints below zero anywhere, by start and end with the bits left out.
proc bus {pin} {
  set name [get_full_name $pin]
  regsub -all {\[[0-9]+\]} $name {[]} name
  regsub {\$_[A-Z0-9_]+/} $name {/} name
  return $name
}
foreach scene {BC WC} {
  set pairs {}
  foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0] {
    dict incr pairs "[bus [get_property $path startpoint]] -> [bus [get_property $path endpoint]]"
  }
  set counts {}
  dict for {pair count} $pairs {
    lappend counts [list $count $pair]
  }
  puts $report "hold endpoints below zero at $scene"
  foreach pair [lsort -integer -index 0 -decreasing $counts] {
    puts $report [format "  %5d  %s" {*}$pair]
  }
}

# SLEW
# Against the Liberty's 320 ps, and against 256 ps, since the global router's
# parasitics have read slews well below the sign-off's extraction.
proc slew_violators {file} {
  report_check_types -max_slew -violators -scenes WC -max_count 100000 > $file
  set channel [open $file]
  set count [regexp -all -line {VIOLATED} [read $channel]]
  close $channel
  return $count
}
puts $report ""
puts $report "pins over their slew limit at WC: [slew_violators $::env(EGRESS_REPORT).slew]"
set_max_transition 256 [current_design]
puts $report "pins over 256 ps at WC: [slew_violators $::env(EGRESS_REPORT).slew256]"

# CLOCK PINS
# Register clock pins against the sign-off's 60 ps at TT, and the transmit port
# registers' clock against the mean of all registers, as the sign-off's port
# skew check measures it.
proc clock_slew {pin} {
  sta::redirect_string_begin
  report_slews -scenes TC $pin
  set text [sta::redirect_string_end]
  set slew 0
  foreach {match value} [regexp -all -inline {:([0-9.]+)} $text] {
    set slew [expr {max($slew, $value)}]
  }
  return $slew
}

if {$stage >= 4} {
  set over {}
  set worst 0
  set worst_pin ""
  foreach pin [all_registers -clock_pins] {
    set slew [clock_slew $pin]
    if {$slew > 60} {
      lappend over [list $slew [get_full_name $pin]]
    }
    if {[string match u_crossbar.u_egress.tx_* [get_full_name $pin]] && $slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts $report [format "register clock pins over 60 ps at TC: %d; transmit port registers at most %.1f ps (%s)" \
    [llength $over] $worst $worst_pin]
  foreach pin [lrange [lsort -real -index 0 -decreasing $over] 0 4] {
    puts $report [format "  %.1f ps  %s" {*}$pin]
  }

  source /opt/signoff/sdc.tcl
  lassign [::clock_arrival::measure clk] name pins means
  puts $report ""
  dict for {corner mean} $means {
    set worst 0
    set worst_pin ""
    dict for {pin corners} $pins {
      set label [sta::get_full_name $pin]
      if {![string match u_crossbar.u_egress.tx_* $label] || ![dict exists $corners $corner]} continue
      set off [expr {1e12 * ([dict get $corners $corner] - $mean)}]
      if {abs($off) > abs($worst)} {
        set worst $off
        set worst_pin $label
      }
    }
    puts $report [format "transmit port registers at %s: mean %.1f ps, farthest %+.1f ps (%s)" \
      $corner [expr {1e12 * $mean}] $worst $worst_pin]
  }
}
close $report

# WORST PATHS
report_checks -path_delay max -scenes WC -from [get_ports tx_ready] -fields {input_pin slew capacitance fanout} \
  -digits 1 >> $::env(EGRESS_REPORT)
report_checks -path_delay max -scenes WC -to [get_ports {tx_valid tx_data[*]}] -fields {input_pin slew capacitance fanout} \
  -digits 1 >> $::env(EGRESS_REPORT)
report_checks -path_delay min -scenes BC -to $egress_ends -fields {input_pin slew capacitance fanout} \
  -format full_clock_expanded -digits 1 >> $::env(EGRESS_REPORT)
puts [exec head -40 $::env(EGRESS_REPORT)]
