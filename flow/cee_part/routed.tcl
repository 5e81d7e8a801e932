# MARKER REPAIR
# Detailed routing stops after DETAILED_ROUTE_END_ITERATION passes. On the
# merged grid its last markers (12 after 21 passes, three hours on twelve
# threads) stayed at one place, the north-east corner of bitmap bank 2 where
# the bank pair's words leave their channel, and each further pass took
# seven to nine minutes without removing one. Taking the marker nets' wires
# out and routing again made the router start its passes over the whole
# block (1,036 markers after the first), so this stage keeps every wire and
# rips up only the nets near the markers.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set block [ord::get_db_block]
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt

# Markers in the router's report, counted as text lines.
proc report_markers {path} {
  set markers 0
  set report [open $path]
  foreach line [split [read $report] \n] {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $report
  return $markers
}

# The router's own passes ran with its stock clip sizes and followed the
# guides. Here it runs in single steps: a first incremental step over the
# whole block keeps every routed net and only finds the markers, then steps
# of a wider clip rip up every net near a marker and may leave its guides.
# Size, offset, maze iterations, DRC, marker and fixed-shape costs, decay,
# rip-up mode (2 near markers, 3 incremental) and guide following.
set repair_steps {
  {15  0 16 32  64 256 0.95 2 0}
  {15 -5 16 32  64 256 0.95 2 0}
  {21 -7 16 64 128 512 0.95 2 0}
  {21 -3 16 64 128 512 0.95 2 0}
}
set markers [report_markers $drc_report]
puts "routed: $markers markers after the passes"
if {$markers > 0} {
  # The router can stop with DRT-1231 on a pin of a cell whose kept wires
  # end where it now finds no access point; that cell's nets lose their
  # wires, and the steps start again. The error's text names the message
  # alone, so the pin is read from this stage's log.
  set tries 0
  while {[catch {
    detailed_route -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/maze.log \
      -verbose 1 -single_step_dr
    drt::step_dr 7 0 3 8 0 8 0.95 3 1
    puts "routed: [drt::detailed_route_num_drvs] markers found by the incremental step"
    foreach step $repair_steps {
      drt::step_dr {*}$step
      puts "routed: [drt::detailed_route_num_drvs] markers after a step of clip [lindex $step 0]"
      if {[drt::detailed_route_num_drvs] == 0} break
    }
    set ::repair_markers [drt::detailed_route_num_drvs]
    drt::step_end
  } message]} {
    set text $message
    if {[file exists $::env(ROUTE_LOG)]} {
      set log [open $::env(ROUTE_LOG)]
      foreach line [split [read $log] \n] {
        if {[string match *DRT-1231* $line]} {
          set text $line
        }
      }
      close $log
    }
    set cells {}
    foreach {match name} [regexp -all -inline {([^ '"(),]+)/[A-Za-z0-9_]+} $text] {
      foreach candidate [list $name [string map {\\ {}} $name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} {
          lappend cells $inst
          break
        }
      }
    }
    if {![string match *1231* $message] || [llength $cells] == 0 || [incr tries] > 3} {
      error "routed: $message"
    }
    foreach inst $cells {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
    puts "routed: DRT-1231, nets of [llength $cells] cells cleared"
  }
  set markers $::repair_markers
}
puts "routed: $markers markers after the repair steps"
if {![design_is_routed]} {
  error "routed: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
