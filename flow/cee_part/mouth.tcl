# SECOND CHANNEL'S MOUTH
# The second channel's words rise into the band between banks 2 and 3 and
# turn west to the band's logic and east to the scanner above the timer
# wheel. The detailed router of the partition of d1cd492 kept half of its
# violations in the 20 um of band above banks 2 and 3, where the output
# register, the scanner's word registers and the holding queue meet those
# words, so global placement fills only half of the rows there. A partial
# placement blockage does not serve: global placement maps it into the
# channel fences' own grids (GPL-0019 read channel_0 at 120%). Every other
# row of the box is therefore covered by fixed spacer cells, which place.tcl
# removes after global placement.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_y [[$block getCoreArea] yMin]
set halo 2.0

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend banks [list [$inst getName] [$inst getBBox]]
  }
}
set banks [lsort -dictionary -index 0 $banks]
set bank_2 [lindex $banks 2 1]
set bank_3 [lindex $banks 3 1]

set spacer NULL
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[string match DECAPx10_ASAP7_75t_* [$master getName]]} {
      set spacer $master
    }
  }
}
if {$spacer eq "NULL"} {
  error "mouth: no DECAPx10 master loaded"
}
set row_height [$spacer getHeight]
set bottom [expr {[$bank_2 yMax] + round($halo * $dbu)}]
set top [expr {$bottom + round(20.0 * $dbu)}]
set row [expr {int(ceil(double($bottom - $core_y) / $row_height))}]
set count 0
for {set y [expr {$core_y + $row * $row_height}]} {$y + $row_height <= $top} {incr y [expr {2 * $row_height}]} {
  for {set x [$bank_2 xMin]} {$x + [$spacer getWidth] <= [$bank_3 xMax]} {incr x [$spacer getWidth]} {
    set inst [odb::dbInst_create $block $spacer mouth_spacer_$count]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr count
  }
}
puts "mouth: $count spacer cells in every other row from [expr {double([$bank_2 xMin]) / $dbu}] [expr {double($bottom) / $dbu}] to [expr {double([$bank_3 xMax]) / $dbu}] [expr {double($top) / $dbu}]"
