# ROUTED DATABASE
# One ECO round on the routed partition, timed on the sign-off's own
# parasitics. Only new and resized cells are placed, and the outline, pins
# and blockages of the abstract stay as they are. The result goes to the ECO
# variant's results as 4_eco.odb, which eco_route.tcl routes. The round
# starts from the routed database ECO_START, the base route or an earlier
# round's result, with that database's own sign-off extraction.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START).odb $::env(ECO_START).sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Nets that the round changes are timed on their global routes, all others on
# the sign-off's extraction, which replaces the estimates where it has a net.
# An earlier round timed changed nets on placement estimates: it resized the
# buffer of a write data net that runs about 100 um to banks 1 and 3, judged
# the net met, and the routed net missed by 136 ps. On its global route
# the net loads its buffer with 60.5 fF and the path misses by 107.9 ps at WC,
# against 66.5 fF and 110.5 ps on the extraction.
# On the database of a routing session of its own (eco_route.tcl) the first
# repair stopped with EST-0104 unless the fillers went and global_route ran
# once before the estimate; on a routed database that took 3 s and reported
# nothing.
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
remove_fillers
global_route
estimate_parasitics -global_routing
foreach {corner extraction} {WC SS BC FF} {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/$extraction.spef
}

proc report_slack {label} {
  puts "eco: $label ([clock format [clock seconds] -format %T -gmt 1])"
  foreach corner {WC BC} {
    set scene [sta::find_scene $corner]
    puts [format "eco: %s setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
  puts "eco: slew violations [sta::max_slew_violation_count]"
}

# Failing endpoints counted by the units that their paths join
proc unit {pin} {
  set name [get_full_name $pin]
  if {[regexp {^([a-z_]+)[.\[]} $name -> unit]} {
    return $unit
  }
  return [expr {[string first / $name] < 0 ? "port" : "top"}]
}

proc report_units {delay} {
  set pairs {}
  set slacks {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
    set points [get_property $path points]
    set pair "[unit [get_property [lindex $points 0] pin]] -> [unit [get_property [lindex $points end] pin]]"
    dict incr pairs $pair
    dict lappend slacks $pair [get_property $path slack]
  }
  dict for {pair count} $pairs {
    set slack [lindex [lsort -real [dict get $slacks $pair]] 0]
    puts [format "eco: %s %5d %-32s worst %.1f" $delay $count $pair $slack]
  }
}

report_slack "routed, sign-off parasitics"

# Mean place of the cells of some pins, in microns
proc centroid {pins} {
  set x 0
  set y 0
  foreach pin $pins {
    set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
    set x [expr {$x + [lindex $location 0]}]
    set y [expr {$y + [lindex $location 1]}]
  }
  list [ord::dbu_to_microns [expr {$x / [llength $pins]}]] [ord::dbu_to_microns [expr {$y / [llength $pins]}]]
}

proc cell_state {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}

set before_cells {}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [cell_state $inst]
}

# PORT BUFFERS
source $::env(FLOW_LIB)/port_buffers.tcl
port_buffers_insert BUFx4_ASAP7_75t_L

# SLEW, SETUP AND HOLD
# The placement's repair removed port buffers, so no repair here removes a
# buffer. Setup is repaired first by sizing and Vt swap, then by useful
# skew, and only what is left by buffering. Hold is repaired last, since it
# must hold after the setup repair.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
report_slack "after repair_design"
# Sizing repairs with more margin than the round's own, so that the paths
# that the useful skew below takes time from have some to give.
repair_timing -setup -setup_margin $::env(ECO_SIZING_MARGIN) -repair_tns 100 -skip_buffer_removal \
  -skip_buffering -skip_gate_cloning -verbose
report_slack "after setup repair by sizing"
report_units max

# USEFUL SKEW
# Sizing leaves the hash lane's stage 7 into stage 8, whose launch clock runs
# 167 ps behind the capture clock through three of the tree builder's delay
# buffers. Each clock leaf whose registers still miss setup gets BUFx12
# stages ahead of them, about 20 ps each at SS, as many as the miss needs and
# as the paths that those registers launch can give up with 5 ps left, three
# at most. A port register must stay within the specification's port skew of
# the port registers' mean arrival, so a leaf with port registers takes only
# the stages that keep each of them within 30 ps after that mean. Two rounds,
# with sizing between them.
source $::env(FLOW_LIB)/port_clock.tcl
set port_names {}
set total 0.0
foreach inst [port_registers] {
  set name [$inst getName]
  set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
  dict set port_names $name $arrival
  set total [expr {$total + $arrival}]
}
set port_mean [expr {$total / [dict size $port_names]}]
puts [format "eco: %d port registers, mean arrival %.1f ps" [dict size $port_names] $port_mean]
set skew_buffers 0

proc useful_skew {} {
  set leaves {}
  foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
    set end [get_property [lindex [get_property $path points] end] pin]
    set cell [get_cells -of_objects $end]
    if {![string match SDFH* [get_property $cell ref_name]]} continue
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "name == CLK"]]
    dict set leaves [get_full_name $net] $net
  }
  dict for {leaf leaf_net} $leaves {
    set cells [get_cells -of_objects [get_pins -of_objects $leaf_net -filter "direction == input"] \
      -filter "ref_name =~ SDFH*"]
    set pins [get_pins -of_objects $cells -filter "name == CLK"]
    set data [get_pins -of_objects $cells -filter "name == D"]
    set slack [get_property [lindex [find_timing_paths -to $data -path_delay max] 0] slack]
    set launch [get_property [lindex [find_timing_paths -from $cells -path_delay max] 0] slack]
    set stages [expr {min(int(ceil(-$slack / 20.0)), int(floor(($launch - 5.0) / 20.0)), 3)}]
    foreach cell $cells {
      set name [get_full_name $cell]
      if {[dict exists $::port_names $name]} {
        set room [expr {$::port_mean + 30.0 - [dict get $::port_names $name]}]
        set stages [expr {min($stages, int(floor($room / 20.0)))}]
      }
    }
    for {set stage 0} {$stage < $stages} {incr stage} {
      set net [get_nets -of_objects [lindex $pins 0]]
      insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net $net -load_pins $pins -location [centroid $pins] \
        -buffer_name useful_skew_$::skew_buffers -net_name useful_skew_$::skew_buffers
      incr ::skew_buffers
    }
    puts [format "eco: %s, %d registers at %.1f ps, launch %.1f ps, %d buffers" $leaf [llength $pins] \
      $slack $launch [expr {max($stages, 0)}]]
  }
}

useful_skew
repair_timing -setup -setup_margin $::env(ECO_SIZING_MARGIN) -repair_tns 100 -skip_buffer_removal \
  -skip_buffering -skip_gate_cloning -verbose
useful_skew
puts "eco: $skew_buffers clock buffers for useful skew"
report_slack "after useful skew"

# Buffering and cloning then serve the paths that still miss.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal -verbose
report_slack "after setup repair"
report_units max
report_units min

# PORT HOLD
# scan_en reaches the key, local and remote registers early and the lane's
# clock gates late through one buffer tree. Left to the hold repair, its
# trunk was delayed, and 509 lane endpoints then missed setup by up to 77 ps.
# Each net's loads that miss hold from a port therefore get a buffer of their
# own, and the trunks of the port trees are kept from the hold repair, which
# can then lengthen only those new branches.
set port_loads {}
foreach path [find_timing_paths -path_delay min -from [all_inputs -no_clocks] -group_path_count 5000 \
    -endpoint_path_count 1 -slack_max $::env(ECO_HOLD_MARGIN)] {
  set end [get_property [lindex [get_property $path points] end] pin]
  dict lappend port_loads [get_full_name [get_nets -of_objects $end]] $end
}
set hold_splits 0
dict for {name pins} $port_loads {
  set net [get_nets $name]
  if {[llength [get_pins -of_objects $net -filter "direction == input"]] <= [llength $pins]} continue
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net $net -load_pins $pins -location [centroid $pins] \
    -buffer_name port_hold_$hold_splits -net_name port_hold_$hold_splits
  incr hold_splits
}
puts "eco: $hold_splits port nets split for hold"

set trunks {}
set front [lmap port [all_inputs -no_clocks] { get_nets [[[$block findBTerm [get_full_name $port]] getNet] getName] }]
while {[llength $front]} {
  set next {}
  foreach net $front {
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {![string match BUF* [get_property $cell ref_name]]} continue
      lappend trunks $net
      lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    }
  }
  set front $next
}
set trunks [lsort -unique $trunks]
set_dont_touch $trunks
puts "eco: [llength $trunks] port tree nets kept from the hold repair"

repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_buffer_removal -verbose
unset_dont_touch $trunks
report_slack "after hold repair"
report_units max

# LEGALIZE
# Cells that the round left as they were stay where they are, so that only
# new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq [cell_state $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The edited and legalized database goes to the routing step, which runs in a
# session of its own (eco_route.tcl).
file mkdir $::env(ECO_RESULTS)
write_db $::env(ECO_RESULTS)/4_eco.odb
write_sdc -no_timestamp $::env(ECO_RESULTS)/4_eco.sdc
