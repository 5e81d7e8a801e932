set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set center_x [expr {$die_width / 2.0}]
set center_y [expr {$die_height / 2.0}]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc master_size {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# PARTITIONS
# Each copy sits in its corner, turned so that its side A (own north) faces the spine and its side B
# (own east) faces a vertical arm. place_macro moves a mirrored copy by a few nm to put its pins on
# track, so a copy that would then cross the die edge is placed again one track further in.
proc place_in_corner {name x y orient east north} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set inst [$block findInst $name]
  set step 0.048
  for {set try 0} {$try < 4} {incr try} {
    $inst setPlacementStatus UNPLACED
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    set box [$inst getBBox]
    set over_x [expr {[$box xMax] > [$die xMax]}]
    set over_y [expr {[$box yMax] > [$die yMax]}]
    if {!$over_x && !$over_y} {
      return
    }
    if {$over_x} { set x [expr {$x - $step}] }
    if {$over_y} { set y [expr {$y - $step}] }
  }
  error "$name does not fit its corner"
}

set partitions [instances_of cee_part]
if {[llength $partitions] != 4} {
  error "expected four cee_part instances, found [llength $partitions]"
}
lassign [master_size [lindex $partitions 0]] part_width part_height
set part_corner {
  u_part_sw {R0   0 0}
  u_part_se {MY   1 0}
  u_part_nw {MX   0 1}
  u_part_ne {R180 1 1}
}
foreach inst $partitions {
  set name [$inst getName]
  if {![dict exists $part_corner $name]} {
    error "cee_part instance $name has no corner"
  }
  lassign [dict get $part_corner $name] orient east north
  set x [expr {$east ? $die_width - $part_width : 0.0}]
  set y [expr {$north ? $die_height - $part_height : 0.0}]
  place_in_corner $name $x $y $orient $east $north
}

# SPINE AND ARMS
proc edge_of {name side} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [ord::dbu_to_microns [$box $side]]
}
set spine_bottom [expr {max([edge_of u_part_sw yMax], [edge_of u_part_se yMax])}]
set spine_top [expr {min([edge_of u_part_nw yMin], [edge_of u_part_ne yMin])}]
set arm_west [expr {max([edge_of u_part_sw xMax], [edge_of u_part_nw xMax])}]
set arm_east [expr {min([edge_of u_part_se xMin], [edge_of u_part_ne xMin])}]
puts "cee_top spine y $spine_bottom to $spine_top, arms x $arm_west to $arm_east"

# MONITOR KEEP-OUT
# The monitor is 20 x 20 um with its lower-left corner 8 um east and 3 um north of the die center.
# With its 2 um halo, no cell and no M1 to M4 shape may lie in the 24 x 24 um square.
set monitor_x [expr {$center_x + 8.0}]
set monitor_y [expr {$center_y + 3.0}]
set keepout [list [expr {$monitor_x - 2.0}] [expr {$monitor_y - 2.0}] \
                  [expr {$monitor_x + 22.0}] [expr {$monitor_y + 22.0}]]
create_blockage -region $keepout
foreach layer {M1 M2 M3 M4} {
  create_obstruction -region $keepout -layer $layer
}

# ROWS
# Standard cells stand only in the spine. Rows outside it are removed, so the arms hold no cell, and rows
# that cross the keep-out are split around it.
proc keep_row_span {row x_low x_high} {
  set site [$row getSite]
  set site_width [$site getWidth]
  set low [ord::microns_to_dbu $x_low]
  set high [ord::microns_to_dbu $x_high]
  set origin_x [lindex [$row getOrigin] 0]
  set first [expr {($low - $origin_x + $site_width - 1) / $site_width}]
  set last [expr {($high - $origin_x) / $site_width}]
  if {$last - $first < 10} {
    return
  }
  odb::dbRow_create [$row getBlock] "[$row getName]_$first" $site \
    [expr {$origin_x + $first * $site_width}] [lindex [$row getOrigin] 1] \
    [$row getOrient] [$row getDirection] [expr {$last - $first}] [$row getSpacing]
}

lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_x0 [ord::dbu_to_microns [$box xMin]]
  set row_x1 [ord::dbu_to_microns [$box xMax]]
  set row_y0 [ord::dbu_to_microns [$box yMin]]
  set row_y1 [ord::dbu_to_microns [$box yMax]]
  if {$row_y0 < $spine_bottom || $row_y1 > $spine_top} {
    odb::dbRow_destroy $row
  } elseif {$row_y1 > $keepout_y0 && $row_y0 < $keepout_y1} {
    keep_row_span $row $row_x0 $keepout_x0
    keep_row_span $row $keepout_x1 $row_x1
    odb::dbRow_destroy $row
  }
}

# HUB CORRIDOR
# The north partitions' side B buses turn into the north arm just west of the keep-out, and the hub's
# traffic to the east arm passes under it. With a 55 um spine and a placement density of 0.70 the cells
# there packed to 85 to 95%, and detailed routing stalled in that corner. It is held to half density,
# in two boxes beside the decoder's region.
set corridor_east [expr {$keepout_x0 + 8.0}]
foreach corridor [list [list [expr {$arm_west - 8.0}] $center_y $corridor_east $spine_top] \
                       [list $center_x [expr {$keepout_y0 - 10.0}] $corridor_east $center_y]] {
  create_blockage -region $corridor -max_density 50
  puts "cee_top hub corridor at half density: $corridor"
}

# TOP SRAMS
# The profile SRAM stands in the west arm by the receive pins, its pins turned east toward the classifier.
# The two statistics SRAMs face each other across one channel in the east arm that holds their update logic.
# The strip between each edge and its SRAM holds that side's 256 port registers and their port buffers. At
# 8 um the west strip filled so that hold repair left a receive register unplaceable (DPL-0036), and the
# east strip pushed tx_ready's port buffer away from its pin.
set spine_center [expr {($spine_bottom + $spine_top) / 2.0}]
set port_strip 10.0
set counter_channel 14.0

set profile [instances_of fakeram7_64x256]
if {[llength $profile] != 1} {
  error "expected one fakeram7_64x256, found [llength $profile]"
}
lassign [master_size $profile] sram_width sram_height
place_macro -macro_name [$profile getName] -orientation MY \
  -location [list $port_strip [expr {$spine_center - $sram_height / 2.0}]]

set counters [instances_of fakeram_256x64]
if {[llength $counters] != 2} {
  error "expected two fakeram_256x64, found [llength $counters]"
}
lassign [master_size [lindex $counters 0]] sram_width sram_height
set east_x [expr {$die_width - $port_strip - $sram_width}]
set west_x [expr {$east_x - $counter_channel - $sram_width}]
set sram_y [expr {$spine_center - $sram_height / 2.0}]
place_macro -macro_name [[lindex $counters 0] getName] -orientation MY -location [list $west_x $sram_y]
place_macro -macro_name [[lindex $counters 1] getName] -orientation R0 -location [list $east_x $sram_y]

# CONFIGURATION DECODER
# The decoder's registers are held to the hub's south-west quarter: a region
# that ends at the die center and runs west along the spine's lower half as
# far as their area needs at 30% density. Its edges lie on sites and rows,
# which the detailed placer needs.
set decoder_cells {}
set decoder_area 0.0
foreach inst [$block getInsts] {
  if {[string match u_config.* [$inst getName]]} {
    lappend decoder_cells $inst
    set master [$inst getMaster]
    set decoder_area [expr {$decoder_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
if {[llength $decoder_cells] == 0} {
  error "no u_config cells"
}
set decoder_height [expr {$center_y - $spine_bottom - 2.0}]
# Global placement counts 972 um2 of fixed area in this region whatever its
# size, 388 um2 of it from the hub corridor's partial blockages, and stopped
# with GPL-0301 at 109% in a region sized for half density. It also keeps
# other cells out of the region, so the spine's south-west quarter holds cells
# at about 20% to 40%. A region sized for 40% routed more slowly than this one.
set decoder_width [expr {$decoder_area / 0.3 / $decoder_height}]
proc on_grid {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}
set decoder_box [list [on_grid [expr {$center_x - $decoder_width}] 0.054] [on_grid [expr {$spine_bottom + 2.0}] 0.27] \
                      [on_grid $center_x 0.054] [on_grid $center_y 0.27]]
set region [odb::dbRegion_create $block config_decoder]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}[lmap value $decoder_box {ord::microns_to_dbu $value}]
set group [odb::dbGroup_create $region config_decoder]
foreach inst $decoder_cells {
  $group addInst $inst
}
puts [format "cee_top config decoder: %d cells, %.0f um2, region x %.1f to %.1f" \
  [llength $decoder_cells] $decoder_area [lindex $decoder_box 0] [lindex $decoder_box 2]]

# PINS
# Receive, clock and reset on the west edge and transmit on the east edge, spread over the spine on every
# fourth M4 track. Scan pins stand in the north and south arms, on every third M3 track. The grid has no M3 or M4 straps, so no pin meets a strap. Each pin runs
# 240 nm along its layer's direction: pins 240 nm across it left the west pins without an access point for
# the router (DRT-0074) and needed 0.288 um apiece, so that the west and east rows ran 20 um past the spine.
proc place_edge {ports layer edge from to} {
  set size [expr {$edge in {west east} ? {0.240 0.024} : {0.024 0.240}}]
  set count [llength $ports]
  set step [expr {($to - $from) / double($count)}]
  set position [expr {$from + $step / 2.0}]
  foreach port $ports {
    switch $edge {
      west  { set location [list 0 $position] }
      east  { set location [list $::die_width $position] }
      south { set location [list $position 0] }
      north { set location [list $position $::die_height] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

proc bus {name width} {
  set bits {}
  for {set i [expr {$width - 1}]} {$i >= 0} {incr i -1} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc port_width {pattern} {
  return [llength [get_ports $pattern]]
}

set edge_margin 2.0
set west_pins [concat [lrange [bus rx_data 256] 0 127] {rx_valid rx_ready clk rst_n} [lrange [bus rx_data 256] 128 end]]
place_edge $west_pins M4 west [expr {$spine_bottom + $edge_margin}] [expr {$spine_top - $edge_margin}]
set east_pins [concat [lrange [bus tx_data 256] 0 127] {tx_valid tx_ready} [lrange [bus tx_data 256] 128 end]]
place_edge $east_pins M4 east [expr {$spine_bottom + $edge_margin}] [expr {$spine_top - $edge_margin}]

# A partition's chains enter and leave through the arm next to it, because
# its scan outputs stand along its side B edge and the path to the far edge
# of the die missed the functional mode's output budget by up to 79 ps. The
# top's own chains enter in the north arm and leave in the south arm.
proc partition_scan {partition} {
  set first [expr {$::env(TOP_SCAN_CHAINS) + 20 * $partition}]
  set bits {}
  for {set i [expr {$first + 19}]} {$i >= $first} {incr i -1} {
    lappend bits "scan_in\[$i\]" "scan_out\[$i\]"
  }
  return $bits
}

set top_chains $::env(TOP_SCAN_CHAINS)
set north_scan [concat [partition_scan 0] scan_en [lrange [bus scan_in $top_chains] 0 end] [partition_scan 1]]
set south_scan [concat [partition_scan 2] [lrange [bus scan_out $top_chains] 0 end] [partition_scan 3]]
place_edge $north_scan M3 north [expr {$arm_west + 1.0}] [expr {$arm_east - 1.0}]
place_edge $south_scan M3 south [expr {$arm_west + 1.0}] [expr {$arm_east - 1.0}]
