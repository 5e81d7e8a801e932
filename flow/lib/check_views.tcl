# VIEW CHECK, OWN ARRIVALS
# The earliest and latest clock-to-output of every output port from the
# block's own netlist and extraction at one corner, as its Liberty view is
# made: without derates, with the clock's source latency at 0 and a fixed load
# on each output. flow/lib/check_views.py compares them with the view.
set corner $::env(CHECK_CORNER)
foreach library $::env(${corner}_LIB_FILES) {
  read_liberty $library
}
foreach path [list $::env(CHECK_ODB) $::env(CHECK_SPEF) $::env(CHECK_SDC)] {
  if {![file readable $path]} {
    error "check_views: missing input $path"
  }
}
read_db $::env(CHECK_ODB)
read_spef $::env(CHECK_SPEF)

set sdc $::env(OBJECTS_DIR)/check_views_$corner.sdc
set source [open $::env(CHECK_SDC)]
set target [open $sdc w]
# Without the SDC's own loads, which a later set_load does not replace.
foreach line [split [read $source] "\n"] {
  if {![string match set_driving_cell* $line] && ![string match set_load* $line]} {
    puts $target $line
  }
}
close $source
close $target
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
unset_timing_derate
set_load $::env(CHECK_LOAD) [all_outputs]

set report [open $::env(CHECK_OWN) w]
puts $report "port edge earliest latest"
foreach port [get_ports -filter "direction == output"] {
  foreach rf {rise fall} {
    set row [list [get_full_name $port] $rf]
    foreach bound {min max} {
      set paths [find_timing_paths -${rf}_to $port -path_delay $bound -group_path_count 1]
      if {[llength $paths] != 1} {
        error "check_views: no $bound $rf path to [get_full_name $port]"
      }
      set point [lindex [get_property [lindex $paths 0] points] end]
      lappend row [format %.3f [get_property $point arrival]]
    }
    puts $report [join $row " "]
  }
}
close $report
puts "check_views: own arrivals at $corner in $::env(CHECK_OWN)"
