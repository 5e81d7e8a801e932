set block [ord::get_db_block]
set db [ord::get_db]

# The clock arrival at a pin at one corner, in ps, from the latest rising path.
proc rise_arrival {pin_name corner} {
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) } [$path tag] -> name] && $name eq $corner} {
      set time [$path arrival]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
  }
  $paths finish
  return [expr {$latest * 1e12}]
}

proc place_near {inst x y} {
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}

# PORT BUDGETS
# The budgets count from the mean clock arrival at the registers, which
# exists only now that the tree is built.
set ::clock_tree_built 1
read_sdc $::env(TOP_FUNC_SDC)
# The SDC holds scan_en low for the functional mode. The flow leaves it free,
# as from synthesis on, so that hold and slew repair also meet the shift paths
# and the scan enable's nets, which the last sign-off found short by 26.5 ps
# and over the slew limit.
unset_case_analysis [get_ports scan_en]

# The lead that setup.tcl gave the partition clock pins before the tree holds
# them at an ideal latency, which put their outputs 470 ps ahead of the
# crossbar stations' clock. The tree now gives them their latency.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cee_part"} {
    lappend partitions [$inst getName]
  }
}
foreach name $partitions {
  unset_clock_latency [get_pins $name/clk]
}

# SRAM CLOCK PINS
# Each SRAM joins the ungated leaf of the register tree whose driver is
# nearest to its clock pin, so that it is clocked with the registers around it.
proc ungated {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}

set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] || ![ungated $net]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend leaves [list $net {*}[[$driver getInst] getLocation]]
      break
    }
  }
}
set partition_pins {}
foreach pin $::macro_clock_pins {
  if {[[[$pin getInst] getMaster] getName] eq "cee_part"} {
    lappend partition_pins $pin
    continue
  }
  set box [$pin getBBox]
  set best ""
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  $pin connect [lindex $best 0]
  puts [format "cee_top clock: %s on %s" [[$pin getInst] getName] [[lindex $best 0] getName]]
}

# PARTITION CLOCK PINS
# A buffer at the hub feeds one buffer beside each partition's clock pin,
# straight from the clock port. The pins of the first abstract load 400 fF
# each (its clock net before the partition's tree), and one hub buffer over
# four long wires put them at 1,530 ps. Each partition's registers see the
# clock their own insertion delay after the pin, so the top's tree, or the
# partitions' branch, is then held back at its root until the top registers'
# mean arrival meets theirs at the slow corner.
set root_net $::macro_clock_net
set buffer_master [$db findMaster BUFx12_ASAP7_75t_L]
set hub [odb::dbInst_create $block $buffer_master cee_top_partition_clock]
set partition_net [odb::dbNet_create $block cee_top_partition_clock]
$partition_net setSigType CLOCK
[$hub findITerm A] connect $root_net
[$hub findITerm Y] connect $partition_net
set die [$block getDieArea]
# It stands south of the hub corridor (floorplan.tcl), which the north arm's buses cross.
place_near $hub [expr {[ord::dbu_to_microns [$die xMax]] / 2.0}] [expr {[ord::dbu_to_microns [$die yMax]] / 2.0 - 14.0}]

# Each pin's buffer stands in the spine's rows right beside the pin.
set spine_bottom 0
set spine_top [ord::dbu_to_microns [$die yMax]]
foreach pin $partition_pins {
  set box [[$pin getInst] getBBox]
  if {[$box yMin] == [$die yMin]} {
    set spine_bottom [expr {max($spine_bottom, [ord::dbu_to_microns [$box yMax]])}]
  } else {
    set spine_top [expr {min($spine_top, [ord::dbu_to_microns [$box yMin]])}]
  }
}
foreach pin $partition_pins {
  set name [[$pin getInst] getName]
  set driver [odb::dbInst_create $block $buffer_master cee_top_partition_clock_$name]
  set net [odb::dbNet_create $block cee_top_partition_clock_$name]
  $net setSigType CLOCK
  [$driver findITerm A] connect $partition_net
  [$driver findITerm Y] connect $net
  $pin connect $net
  set box [$pin getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  place_near $driver [expr {$x - 1.0}] [expr {min(max($y, $spine_bottom + 0.3), $spine_top - 0.6)}]
}

# The partition's view publishes its insertion delay as min_clock_tree_path,
# the same figure that setup.tcl leads its pins by before the tree. Its
# max_clock_tree_path is no target: in a view written before the partition's
# tree it is the latest register behind an unbuffered net (608 ps in the first
# abstract), while the view's arcs count from an ideal clock at the pin.
set view [open $::env(TOP_PART_VIEWS)/cee_part_WC.lib]
set text [read $view]
close $view
if {![regexp {timing_type\s*:\s*min_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> ::partition_latency]} {
  error "the partition's slow view has no min_clock_tree_path"
}
puts "cee_top clock: partition insertion delay $::partition_latency ps from its slow view"

# A view written before the partition's own tree (no insertion delay) times
# its ports from registers behind its unbuffered clock net: clock to
# seg_out_data is 770 ps at WC, and seg_in_data holds 679 ps after the pin,
# where its tree will give a few hundred ps at most. Repair leaves the paths
# across the partition edges to the view after that tree rather than chase
# them with delay buffers and upsizing. Sign-off reads the SDC alone.
if {$::partition_latency == 0} {
  foreach name $partitions {
    set inputs [get_pins [list $name/seg_in* $name/rst_n $name/scan_en $name/scan_in*]]
    set_false_path -to $inputs
    set_false_path -through [get_pins [list $name/seg_out* $name/scan_out*]]
  }
  puts "cee_top clock: paths across the partition edges left unrepaired on a view before their tree"
}
set ::partition_pin "[[[lindex $partition_pins 0] getInst] getName]/clk"

proc arrivals {} {
  estimate_parasitics -placement
  report_worst_slack -max
  set partition [expr {[rise_arrival $::partition_pin WC] + $::partition_latency}]
  set top [mean_clock_arrival clk WC]
  puts [format "cee_top clock: partition registers at %.1f ps, top registers at %.1f ps" $partition $top]
  return [list $partition $top]
}

# Puts a delay buffer between a net and the loads given, next to the first load.
proc delay_stage {net loads name} {
  set block [ord::get_db_block]
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
  set delay_net [odb::dbNet_create $block $name]
  $delay_net setSigType CLOCK
  [$delay findITerm A] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $delay_net
  }
  [$delay findITerm Y] connect $delay_net
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  place_near $delay [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
  return $delay_net
}

# Whichever side is earlier gets delay buffers at its root: the top's tree
# between the clock net and its own first buffers, the partitions ahead of the
# hub buffer.
set tree_loads {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $hub} {
    lappend tree_loads $iterm
  }
}
set tree_net $root_net
set partition_root $root_net
set stages 0
lassign [arrivals] partition_arrival top_arrival
while {abs($top_arrival - $partition_arrival) > 10.0 && $stages < 20} {
  if {$top_arrival < $partition_arrival} {
    set tree_net [delay_stage $tree_net $tree_loads cee_top_tree_delay_$stages]
  } else {
    set partition_root [delay_stage $partition_root [list [$hub findITerm A]] cee_top_partition_delay_$stages]
  }
  incr stages
  lassign [arrivals] partition_arrival top_arrival
}
puts "cee_top clock: $stages delay buffers added"

# CLOCK PINS FAR FROM THEIR LEAF
# The tree of f355f1e hung an inbound register 106 um from its leaf buffer and
# two edge registers 60 um from theirs, whose clock pins read 82 to 115 ps of
# slew at TT on the routed top against the specification's 60 ps. Leaves
# gather registers within 30 um, so a register more than 40 um from its leaf
# buffer moves to the nearest leaf net of its tree.
source $::env(TOP_FLOW)/clock_leaves.tcl
set far {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm CLK]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
  lassign [$inst getLocation] x y
  if {[driver_distance $net $x $y] > [ord::microns_to_dbu 40.0]} {
    lappend far $iterm
  }
}
set moved [move_to_nearest_leaves $far "cee_top clock"]
puts "cee_top clock: $moved of [llength $far] registers over 40 um from their leaf buffer moved"

# TREE REPORTS
# Skew, latency and the hold endpoints of the tree as built, before any
# repair, and the database at that point for reading by hand.
detailed_placement
estimate_parasitics -placement
set tree_report $::env(REPORTS_DIR)/cts_tree.rpt
report_clock_skew -digits 1 > $tree_report
report_clock_latency -digits 1 >> $tree_report
report_worst_slack -max -digits 1 >> $tree_report
report_worst_slack -min -digits 1 >> $tree_report
report_checks -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max 0 -format end \
  -digits 1 >> $tree_report
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -digits 1 >> $tree_report
write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

# TIMING REPAIR
detailed_placement
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
