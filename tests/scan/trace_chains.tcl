set chain_limit 500
set work $::env(SCAN_WORK)
set errors {}

read_db $::env(SCAN_DB)
set block [ord::get_db_block]
write_verilog $work/netlist.v

# REPORTED LENGTHS
set reported {}
set top_chains 0
set report_file $::env(SCAN_REPORT)
if {![file exists $report_file]} {
  lappend errors "no chain report $report_file"
} else {
  set channel [open $report_file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*$} $line] || [regexp {^chain\s+input\s+output\s+flops$} $line]} {
      continue
    }
    # A row that names a partition counts the top's own flops on that partition's chain.
    if {[regexp {^(\d+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+(\d+)(?:\s+(u_part_[a-z]+))?$} $line -> chain input output flops partition]} {
      if {$input != $chain || $output != $chain} {
        lappend errors "report row $chain joins scan_in\[$input\] to scan_out\[$output\]"
      }
      dict set reported $chain $flops
      if {$partition eq ""} {
        incr top_chains
      }
    } elseif {![regexp {^total \d+ flops in \d+ chains, limit \d+$} $line]} {
      lappend errors "unread report line: $line"
    }
  }
  close $channel
}

# PARTITION CHAINS
# At the top, a chain that enters a partition's scan_in pin continues through that partition's chain. The bits
# above the top's own chains go to the partitions in this order, each taking as many bits as it has chains.
set partition_order {u_part_nw u_part_ne u_part_sw u_part_se}
set part_chains {}
if {[info exists ::env(SCAN_PART_CHAINS)]} {
  set channel [open $::env(SCAN_PART_CHAINS)]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^chain (\d+) (\d+) (\d+) ([01])$} $line -> chain length traced polarity]} {
      dict set part_chains $chain [list $length $traced $polarity]
    }
  }
  close $channel
}

# Finds where a scan net leads: the scan flops, partition scan pins and scan_out ports that it reaches through
# buffers and inverters, with the number of inverters on the way.
proc scan_stops {net} {
  set stops {}
  set frontier [list [list $net 0]]
  set seen [list [$net getName]]
  for {set depth 0} {$depth < 16 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach item $frontier {
      lassign $item net inversions
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]]} {
          lappend stops [list port $bterm $inversions]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* $master] && $pin eq "SI"} {
          lappend stops [list flop $inst $inversions]
        } elseif {[[$inst getMaster] getType] eq "BLOCK" && [string match {scan_in*} $pin]} {
          lappend stops [list block $iterm $inversions]
        } elseif {[regexp {^(BUF|HB|INV)} $master -> kind] && $pin eq "A"} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL" && [lsearch -exact $seen [$output getName]] < 0} {
            lappend seen [$output getName]
            lappend next [list $output [expr {$inversions + ($kind eq "INV")}]]
          }
        }
      }
    }
    set frontier $next
  }
  return $stops
}

# TRACE
set chained {}
set entered {}
set longest 0
set expected [open $work/expected.txt w]
foreach bterm [lsort -dictionary [lmap term [$block getBTerms] {$term getName}]] {
  if {![regexp {^scan_in\[(\d+)\]$} $bterm -> chain]} {
    continue
  }
  set net [[$block findBTerm $bterm] getNet]
  set length 0
  set own 0
  set part_reported 0
  set inversions 0
  set complete 0
  while {$net ne "NULL"} {
    set stops [scan_stops $net]
    if {[llength $stops] != 1} {
      set names [lmap stop $stops {[lindex $stop 1] getName}]
      lappend errors "chain $chain after $length flops: net [$net getName] reaches [llength $stops] scan stops ([lrange $names 0 3])"
      break
    }
    lassign [lindex $stops 0] kind object stage_inversions
    incr inversions $stage_inversions
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} {
        lappend errors "chain $chain ends at [$object getName]"
        break
      }
      set complete 1
      break
    } elseif {$kind eq "flop"} {
      if {[dict exists $chained [$object getName]]} {
        lappend errors "chain $chain reaches [$object getName] a second time"
        break
      }
      dict set chained [$object getName] $chain
      incr length
      incr own
      incr inversions
      set net [[$object findITerm QN] getNet]
    } else {
      set pin [[$object getMTerm] getName]
      regexp {\[(\d+)\]} $pin -> part_chain
      if {![dict exists $part_chains $part_chain]} {
        lappend errors "chain $chain enters [[$object getInst] getName]/$pin, and no partition chain $part_chain is known"
        break
      }
      if {[dict exists $entered "[[$object getInst] getName]/$pin"]} {
        lappend errors "chain $chain enters [[$object getInst] getName]/$pin a second time"
        break
      }
      dict set entered "[[$object getInst] getName]/$pin" $chain
      set offset [expr {$chain - $top_chains}]
      set width [dict size $part_chains]
      set expected_pin "[lindex $partition_order [expr {$offset / $width}]]/scan_in\[[expr {$offset % $width}]\]"
      if {$offset < 0 || "[[$object getInst] getName]/$pin" ne $expected_pin} {
        lappend errors "chain $chain enters [[$object getInst] getName]/$pin, the scan plan gives $expected_pin"
      }
      lassign [dict get $part_chains $part_chain] part_report part_length part_polarity
      incr length $part_length
      incr part_reported $part_report
      incr inversions $part_polarity
      set net [[[$object getInst] findITerm "scan_out\[$part_chain\]"] getNet]
    }
  }
  if {$net eq "NULL"} {
    lappend errors "chain $chain stops at an unconnected scan output after $length flops"
  }
  if {!$complete} {
    puts $expected "chain $chain [expr {[dict exists $reported $chain] ? [dict get $reported $chain] : "-"}] - -"
    continue
  }
  set longest [expr {max($longest, $length)}]

  # A chain that only passes through a partition has no row in the top's report.
  if {[dict exists $reported $chain]} {
    set report_length [expr {[dict get $reported $chain] + $part_reported}]
  } elseif {$own == 0 && $part_reported > 0} {
    set report_length $part_reported
  } else {
    lappend errors "chain $chain is not in the report"
    puts $expected "chain $chain - $length [expr {$inversions % 2}]"
    continue
  }
  if {$report_length != $length} {
    lappend errors "chain $chain holds $length flops, the report gives $report_length"
  }
  if {$length > $chain_limit} {
    lappend errors "chain $chain holds $length flops, above $chain_limit"
  }
  puts $expected "chain $chain $report_length $length [expr {$inversions % 2}]"
}
close $expected

# FLOPS IN NO CHAIN
set scan_flops 0
set loose {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $chained [$inst getName]]} {
      lappend loose [$inst getName]
    }
  }
}
if {[llength $loose] > 0} {
  lappend errors "[llength $loose] scan flops in no chain, first [lindex $loose 0]"
}

# PARTITION CHAINS IN NO TOP CHAIN
set partition_pins 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[string match {scan_in*} $pin]} {
      incr partition_pins
      if {![dict exists $entered "[$inst getName]/$pin"]} {
        lappend errors "[$inst getName]/$pin is on no chain of the top"
      }
    }
  }
}
set summary "trace: $scan_flops scan flops, [dict size $chained] on chains, longest chain $longest"
if {$partition_pins > 0} {
  append summary ", [dict size $entered] of $partition_pins partition chains entered"
}
puts $summary

set channel [open $work/errors.txt w]
foreach error $errors {
  puts $channel $error
  puts "trace error: $error"
}
close $channel
