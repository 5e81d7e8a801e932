# ROUTING RESOURCES
# The SRAMs block M1 to M4 below the band of logic north of them, so every
# east-west wire of the partition runs in that band on M2 and M4, and the
# bank pairs' words leave each channel upward on M3 and M5. The platform's 25%
# reduction left about 1% of overflow in the band. With 15% on M2 and 10% on
# M3 to M5, the partition of the merged grid still read about 13,500 of
# overflow after 100 extra iterations and ended at 8 after 24 minutes, nearly
# all where 165 nets from the east channel cross the bank 3 SRAM to the
# scanner above the timer wheel. At 8% on M2 and M4 and 5% on M3 and M5, the
# same placement routed without overflow after 17 iterations in a minute.
set_global_routing_layer_adjustment M2 0.08
set_global_routing_layer_adjustment M3 0.05
set_global_routing_layer_adjustment M4 0.08
set_global_routing_layer_adjustment M5 0.05

# CHANNEL MOUTH CORNERS
# The routed partition kept its last 12 markers within 1 um of bitmap bank
# 2's north-east corner, where the second channel's words leave upward and
# turn west along the SRAM's top edge beside its upper pins. Global routing
# gave that corner full capacity on M2 and M3 although the SRAM's blockage
# covers part of each edge gcell. Each bitmap SRAM's corners on its channel
# side get half the capacity on M2 and M3 in a box of 6 x 3 um above it, so
# that fewer wires are planned through them. The box starts 1 um above the
# SRAM: over the SRAM, where a layer has no capacity, the adjustment wraps
# round (GRT-0113) and gave M2 4.6 times its resources.
# The channel side is the one whose neighbouring bitmap SRAM stands a
# channel's width away, 8 to 20 um.
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend banks $inst
  }
}
foreach inst $banks {
  set box [$inst getBBox]
  set top [ord::dbu_to_microns [$box yMax]]
  foreach other $banks {
    set other_box [$other getBBox]
    set corners {}
    set east_gap [ord::dbu_to_microns [expr {[$other_box xMin] - [$box xMax]}]]
    set west_gap [ord::dbu_to_microns [expr {[$box xMin] - [$other_box xMax]}]]
    if {$east_gap >= 8.0 && $east_gap <= 20.0} {
      lappend corners [ord::dbu_to_microns [$box xMax]]
    }
    if {$west_gap >= 8.0 && $west_gap <= 20.0} {
      lappend corners [ord::dbu_to_microns [$box xMin]]
    }
    foreach corner $corners {
      set region [list [expr {$corner - 3.0}] [expr {$top + 1.0}] [expr {$corner + 3.0}] [expr {$top + 4.0}]]
      foreach layer {M2 M3} {
        set_global_routing_region_adjustment $region -layer $layer -adjustment 0.5
      }
      puts "route: [$inst getName] channel corner at $corner $top, region $region"
    }
  }
}

# REPAIR AT GLOBAL ROUTING
# Slew is repaired with 35% of margin and load with a fifth. With 20% the
# routed partition of 9e3ab56 kept 39 pins over the slew limit at SS on the
# sign-off's extraction, the worst at 0.345 ns, 35% over the 0.256 ns that
# global routing had allowed. Mode func holds scan_en at 0, so the scan
# enables show no slew there: they get a pass of their own with the case
# taken off.
proc ::repair_design_helper {args} {
  log_cmd repair_design -slew_margin 35 -cap_margin 20 -verbose
  unset_case_analysis [get_ports scan_en]
  log_cmd repair_design -slew_margin 35 -cap_margin 20 -verbose
  set_case_analysis 0 [get_ports scan_en]
}

# Setup first, with 10 ps of margin: the threshold round of 9e3ab56 left one
# endpoint 5.5 ps short at SS on the sign-off's extraction (the reset register
# into the compare stage's clock gate). A margin of 20 ps took 17 minutes over
# 422 endpoints and left the worst, a bitmap read into the scanner's timeout
# count, where it was. Then hold with the tree step's margin: the routed
# partition of an earlier rebuild missed hold by 28.5 ps at FF on 49 paths
# that this stage had not repaired. On the global router's parasitics the
# scanner's gated registers see their clock later than on the tree step's,
# and 452 endpoints missed hold by up to 82 ps. The hold pass is capped at 4%
# of the cells, and the cap ends the pass, not the stage.
proc ::repair_timing_helper {args} {
  log_cmd repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffer_removal -verbose
  if {!$::env(GRT_HOLD_REPAIR)} {
    puts "route: hold pass off (GRT_HOLD_REPAIR)"
    return
  }
  if {[catch {log_cmd repair_timing -hold -hold_margin 6 -max_buffer_percent 4 -skip_buffer_removal -verbose} message]} {
    puts "route: hold repair stopped: $message"
  }
}
