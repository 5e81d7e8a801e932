# FLOORPLAN AND SCAN CHECK
# Holds the placed partition and its flow settings to the specification's
# floorplan and scan targets.
read_db $::env(RESULTS_DIR)/$::env(STAGE_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures {}
set open_misses {}
set top_layer M5
set utilization_target 54.0
set utilization_tolerance 3.0
set chain_limit 500

proc check {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    lappend ::failures $message
  }
}

# A miss with a row of its own in the pending file (key floorplan:ITEM) is
# reported as open and does not fail the check, and a row with no miss under
# it fails, as the sign-off treats its own pending rows.
set listed {}
if {[info exists ::env(CHECK_PENDING)]} {
  foreach line [split [read [open $::env(CHECK_PENDING)]] "\n"] {
    if {[regexp {^floorplan:(\S+)} $line -> item]} {
      lappend listed $item
    }
  }
}

proc check_item {item condition message} {
  set met [uplevel 1 [list expr $condition]]
  if {$item in $::listed} {
    if {$met} {
      lappend ::failures "$item: listed in the pending file but met ($message)"
    } else {
      lappend ::open_misses $message
    }
  } elseif {!$met} {
    lappend ::failures $message
  }
}

proc routing_level {layer} {
  return [[$::tech findLayer $layer] getRoutingLevel]
}

# SETTINGS
set settings {}
set text [string map [list "\\\n" " "] [read [open $::env(CHECK_SETTINGS)]]]
foreach line [split $text "\n"] {
  if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
foreach name {MAX_ROUTING_LAYER IO_PLACER_H IO_PLACER_V MIN_CLK_ROUTING_LAYER} {
  check {[dict exists $settings $name]} "settings: $name is not set"
  if {[dict exists $settings $name]} {
    set layer [dict get $settings $name]
    check {[routing_level $layer] <= [routing_level $top_layer]} "settings: $name is $layer, above $top_layer"
  }
}
set halo [expr {round([lindex [dict get $settings MACRO_PLACE_HALO] 0] * $dbu)}]

# LAYERS
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      check {[routing_level $layer] <= [routing_level $top_layer]} "layers: port [$bterm getName] on $layer"
      if {[$bterm getSigType] in {POWER GROUND}} {
        check {$layer eq $top_layer} "layers: supply pin [$bterm getName] on $layer, not $top_layer"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        set layer [[$wire getTechLayer] getName]
        check {[routing_level $layer] <= [routing_level $top_layer]} "layers: [$net getName] strap on $layer"
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layers {}
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL"} {
        dict set layers [$layer getName] 1
      }
    }
    foreach layer [dict keys $layers] {
      check {[routing_level $layer] <= [routing_level $top_layer]} "layers: [$net getName] routed on $layer"
    }
  }
}

# MACROS
set core [$block getCoreArea]
set bitmaps {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  lappend macros $inst
  if {[$master getName] eq "fakeram_256x128"} {
    lappend bitmaps [list [[$inst getBBox] xMin] $inst]
  }
}
set bitmaps [lsort -integer -index 0 $bitmaps]
check {[llength $bitmaps] == 4} "macros: [llength $bitmaps] bitmap SRAMs, not four"
foreach {west east} $bitmaps {
  set west [lindex $west 1]
  set east [lindex $east 1]
  check {[$west getOrient] eq "MY"} "macros: [$west getName], west of its pair, is [$west getOrient], not MY"
  check {[$east getOrient] eq "R0"} "macros: [$east getName], east of its pair, is [$east getOrient], not R0"
  check {[[$west getBBox] xMax] < [[$east getBBox] xMin]} "macros: [$west getName] and [$east getName] do not face a channel"
}
foreach entry $bitmaps {
  set box [[lindex $entry 1] getBBox]
  check {[$box yMin] == [$core yMin]} "macros: [[lindex $entry 1] getName] is off the south edge"
}
check {[[[lindex $bitmaps 0 1] getBBox] xMin] == [$core xMin]} "macros: the bitmap SRAMs do not start at the west edge"

# HALOS
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      incr intruders
      if {$intruders <= 10} {
        lappend failures "halos: [$inst getName] inside the halo of $name"
      }
    }
  }
}
check {$intruders <= 10} "halos: [expr {$intruders - 10}] more cells inside SRAM halos"

# UTILIZATION
set free [expr {double([$core dx]) * [$core dy]}]
foreach keepout $keepouts {
  lassign $keepout name x0 y0 x1 y1
  set free [expr {$free - double(min($x1, [$core xMax]) - max($x0, [$core xMin])) * (min($y1, [$core yMax]) - max($y0, [$core yMin]))}]
}
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $area / $free}]
puts [format "utilization %.1f%% of %.0f um2 free core" $utilization [expr {$free / $dbu / $dbu}]]
check_item utilization {abs($utilization - $utilization_target) <= $utilization_tolerance} \
  [format "utilization: %.1f%%, target %.0f%% within %.0f points" $utilization $utilization_target $utilization_tolerance]

# PIN SIDES
set die [$block getDieArea]
proc pin_box {name} {
  set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lassign [pin_box $name] x0 y0 x1 y1
  set north [expr {$y1 == [$die yMax]}]
  set east [expr {$x1 == [$die xMax]}]
  if {[string match seg_in* $name]} {
    check {$north && $x0 > [$die xMax] / 2} "pins: $name is not on the north edge toward the inner corner"
  } elseif {[string match seg_out* $name]} {
    check {$east && $y0 > [$die yMax] / 2} "pins: $name is not on the east edge toward the inner corner"
  } else {
    check {$north || $east} "pins: $name is not on a spine edge"
  }
}

# SCAN CHAINS
# Each chain is traced from its scan_in port through buffers to the scan input
# of the next flop, until it reaches its scan_out port.
proc chain_next {net} {
  set frontier [list $net]
  set found {}
  while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend frontier [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained 0
set chains 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
  incr chains
  set length 0
  set net [$bterm getNet]
  while 1 {
    set next [chain_next $net]
    if {[llength $next] != 1} {
      lappend failures "chains: scan_in\[$index\] forks or ends after $length flops"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      check {$object eq "scan_out\[$index\]"} "chains: scan_in\[$index\] ends at $object"
      break
    }
    incr length
    set net [[$object findITerm QN] getNet]
  }
  incr chained $length
  puts "chain $index length $length"
  check {$length <= $chain_limit} "chains: scan_in\[$index\] has $length flops, above $chain_limit"
}
check {$chained == $scan_flops} "chains: $chained of $scan_flops scan flops on a chain"

set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SE] getNet]
  while {$net ne $scan_enable} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      lappend failures "chains: clock gate [$inst getName] test enable is not on scan_en"
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# VERDICT
foreach miss $open_misses {
  puts "OPEN $miss (listed in the pending file)"
}
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  error "check_floorplan: [llength $failures] failures on $::env(STAGE_ODB) with [file tail $::env(CHECK_SETTINGS)]"
}
puts "PASS check_floorplan on $::env(STAGE_ODB) with [file tail $::env(CHECK_SETTINGS)]"
