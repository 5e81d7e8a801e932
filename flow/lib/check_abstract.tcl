# ABSTRACT CHECK
# Holds an abstract LEF to the database it was written from: the block's size,
# every port as a pin with the same shapes, and a blockage over the whole
# outline on every routing layer from M1 to the top of the supply grid.
# Prints one PASS or FAIL line per rule and exits non-zero on any FAIL.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures 0

proc verdict {rule ok detail} {
  puts [format "%-4s %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $rule $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc box_text {box} {
  return [format "%s %.3f %.3f %.3f %.3f" [[$box getTechLayer] getName] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

read_lef -library $::env(CHECK_LEF)
set master [[ord::get_db] findMaster [$block getName]]
if {$master eq "NULL"} {
  verdict macro 0 "no macro [$block getName] in $::env(CHECK_LEF)"
  exit 1
}

# SIZE
set die [$block getDieArea]
set size_ok [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}]
verdict size $size_ok [format "%.3f x %.3f um, die %.3f x %.3f um" \
  [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] \
  [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]

# PINS
# Each port's shapes, as placed in the database, against its pin in the LEF.
set missing {}
set moved {}
set shapes 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    lappend missing $name
    continue
  }
  set placed {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend placed [box_text $box]
    }
  }
  set written {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend written [box_text $box]
    }
  }
  incr shapes [llength $placed]
  if {[lsort $placed] ne [lsort $written]} {
    lappend moved $name
  }
}
set extra {}
foreach mterm [$master getMTerms] {
  if {[$block findBTerm [$mterm getName]] eq "NULL"} {
    lappend extra [$mterm getName]
  }
}
verdict pins_present [expr {[llength $missing] == 0 && [llength $extra] == 0}] \
  "[llength [$block getBTerms]] ports, [llength $missing] without a pin ([lrange $missing 0 4]), [llength $extra] pins without a port ([lrange $extra 0 4])"
verdict pin_shapes [expr {[llength $moved] == 0 && $shapes > 0}] \
  "$shapes port shapes, [llength $moved] ports whose pin differs ([lrange $moved 0 4])"

# BLOCKAGES
# Every routing layer from M1 up to the highest layer of the supply grid must
# be blocked over the whole outline.
set grid_top 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        set grid_top [expr {max($grid_top, [[$sbox getTechLayer] getRoutingLevel])}]
      }
    }
  }
}
set outline [format "%.3f %.3f %.3f %.3f" [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set blocked {}
foreach box [$master getObstructions] {
  lappend blocked [box_text $box]
}
set layers {}
set open_layers {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {[$layer getType] ne "ROUTING" || $level < 1 || $level > $grid_top} {
    continue
  }
  lappend layers [$layer getName]
  if {[lsearch -exact $blocked "[$layer getName] $outline"] < 0} {
    lappend open_layers [$layer getName]
  }
}
verdict blockages [expr {[llength $layers] > 0 && [llength $open_layers] == 0}] \
  "[lindex $layers 0] to [lindex $layers end] over $outline, [llength $open_layers] not blocked over the outline ($open_layers)"

if {$failures > 0} {
  puts "abstract check: $failures rules failed"
  exit 1
}
puts "abstract check: $::env(CHECK_LEF) matches $::env(CHECK_ODB)"
