# CHANNEL FENCES
# The fences have guided global placement. They go before legalization, so
# that repair buffers may use any row.
set block [ord::get_db_block]
foreach pair {0 1} {
  set group [$block findGroup channel_$pair]
  if {$group ne "NULL"} {
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy [$block findRegion channel_$pair]
  }
}

# MOUTH SPACERS
# They have held half of the rows above the second channel's mouth during
# global placement (mouth.tcl).
set removed 0
foreach inst [$block getInsts] {
  if {[string match mouth_spacer_* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "place: $removed mouth spacer cells removed"

# SCAN CHAINS
source $::env(FLOW_LIB)/scan_stitch.tcl
estimate_parasitics -placement
source $::env(FLOW_LIB)/port_buffers.tcl
port_buffers_insert BUFx4_ASAP7_75t_L
estimate_parasitics -placement
