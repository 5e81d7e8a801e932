# SPINE UTILIZATION
# Standard-cell area, taps included, over the area of the rows, which exist
# only in the spine.
read_db $::env(UTILIZATION_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cells 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cells [expr {$cells + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}

set rows 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set rows [expr {$rows + [$box dx] * double([$box dy]) / $dbu / $dbu}]
}
if {$rows == 0.0} {
  error "utilization: no rows in $::env(UTILIZATION_ODB)"
}
puts [format "utilization: cells %.0f um2, rows %.0f um2, %.1f%%" $cells $rows [expr {100.0 * $cells / $rows}]]
