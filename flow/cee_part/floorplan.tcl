# MACROS
# The four bitmap SRAMs stand in the south-west corner as two pairs. The west
# macro of each pair is mirrored so that its pins, all on the macro's left edge
# in M4, face the pair's shared channel, which holds the bank pair's
# read-modify-write logic. The timer-wheel SRAM stands east of them, mirrored
# too, with its pins toward the open core. Macros sit on the row grid, at a
# height whose pins lie on M4 tracks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set site 0.054
set channels $::env(CHANNEL_WIDTHS)
set gap 2.0

proc macro_instances {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc on_sites {x} {
  return [expr {ceil($x / $::site - 1e-6) * $::site}]
}

set bitmaps [macro_instances fakeram_256x128]
set wheels [macro_instances fakeram_256x64]
if {[llength $bitmaps] != 4 || [llength $wheels] != 1} {
  error "floorplan: expected four fakeram_256x128 and one fakeram_256x64, found [llength $bitmaps] and [llength $wheels]"
}
set width [expr {double([[[ord::get_db] findMaster fakeram_256x128] getWidth]) / $dbu}]

set x $core_x
foreach {west east} $bitmaps channel $channels {
  place_macro -macro_name $west -location [list $x $core_y] -orientation MY
  set x [on_sites [expr {$x + $width + $channel}]]
  place_macro -macro_name $east -location [list $x $core_y] -orientation R0
  set x [on_sites [expr {$x + $width + $gap}]]
}
place_macro -macro_name [lindex $wheels 0] -location [list $x $core_y] -orientation MY

# PINS
# Side A (north) and side B (east) face the spine. Each side's bus clusters
# toward the inner north-east corner, where the hub is for all four
# placements of the partition, and clock and reset sit at that corner.
set die [$block getDieArea]
set die_x [expr {double([$die xMax]) / $dbu}]
set die_y [expr {double([$die yMax]) / $dbu}]
set corner 3.0
set pitch 0.192
set track 0.048

proc ports {args} {
  set names {}
  foreach pattern $args {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return [lsort -dictionary $names]
}

# Places ports in a row along the north edge going west, or the east edge going
# south, from a distance along it, and returns the distance after the row.
proc pin_row {edge names start} {
  foreach name $names {
    set along [expr {round(($start - 0.012) / $::track) * $::track + 0.012}]
    if {$edge eq "north"} {
      place_pin -pin_name $name -layer M5 -location [list $along [expr {$::die_y - 0.120}]] -pin_size {0.024 0.240}
    } else {
      place_pin -pin_name $name -layer M4 -location [list [expr {$::die_x - 0.120}] $along] -pin_size {0.240 0.024}
    }
    set start [expr {$start - $::pitch}]
  }
  return [expr {$start - 1.0}]
}

set north [expr {$die_x - $corner}]
set north [pin_row north {clk rst_n} $north]
set north [pin_row north [concat seg_in_valid [ports {seg_in_data[*]}]] $north]
set north [pin_row north [concat scan_en [ports {scan_in[*]}]] $north]

set east [expr {$die_y - $corner}]
set east [pin_row east [concat seg_out_req seg_out_valid [ports {seg_out_data[*]}]] $east]
set east [pin_row east [ports {scan_out[*]}] $east]

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] has no place"
  }
}

# CHANNEL LOGIC
# Nothing crosses an SRAM sideways below M5, so a cell in a pair's channel must
# serve that pair alone, or its wires take the long way round. Cells are sorted
# by tracing a few levels of logic forward from each SRAM group's read data and
# back from its inputs (the two bank pairs and the timer wheel). During global
# placement each channel is a fence that holds its pair's own logic and keeps
# every other cell out.
set halo 2.0
set groups [list [lrange $bitmaps 0 1] [lrange $bitmaps 2 3] $wheels]
set depth 12

proc logic_cell {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]}]
}

set reach {}
set group_bit 1
foreach group $groups {
  set forward {}
  set backward {}
  foreach name $group {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[$iterm isOutputSignal]} {
        lappend forward $net
      } elseif {[[$iterm getMTerm] getName] ne "clk"} {
        lappend backward $net
      }
    }
  }
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach net $forward {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[dict exists $reach $name] && ([dict get $reach $name] & $group_bit)} continue
        dict set reach $name [expr {([dict exists $reach $name] ? [dict get $reach $name] : 0) | $group_bit}]
        if {[logic_cell $inst]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set forward $next
    set next {}
    foreach net $backward {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      if {[[$inst getMaster] isBlock]} continue
      set name [$inst getName]
      if {[dict exists $reach $name] && ([dict get $reach $name] & ($group_bit << 3))} continue
      dict set reach $name [expr {([dict exists $reach $name] ? [dict get $reach $name] : 0) | ($group_bit << 3)}]
      if {[logic_cell $inst]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set backward $next
  }
  set group_bit [expr {$group_bit << 1}]
}

set fenced 0
foreach pair [expr {$::env(CHANNEL_FENCES) ? {0 1} : {}}] {
  lassign [lrange $bitmaps [expr {2 * $pair}] [expr {2 * $pair + 1}]] west east
  set west [[$block findInst $west] getBBox]
  set east [[$block findInst $east] getBBox]
  set region [odb::dbRegion_create $block channel_$pair]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {[$west xMax] + round($halo * $dbu)}] [$west yMin] \
    [expr {[$east xMin] - round($halo * $dbu)}] [$west yMax]
  set group [odb::dbGroup_create $region channel_$pair]
  dict for {name bits} $reach {
    if {(($bits | ($bits >> 3)) & 7) == (1 << $pair)} {
      $group addInst [$block findInst $name]
      incr fenced
    }
  }
}
puts "floorplan: $fenced cells of a single bank pair fenced into its channel for global placement"
