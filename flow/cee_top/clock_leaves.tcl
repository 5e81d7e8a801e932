# CLOCK LEAVES
# Moves registers to the leaf net of their own tree whose buffer is nearest:
# among the buffers on a register's own net if that is a branch net, else
# among the leaves that share its leaf's branch or that branch's parent, and
# failing a nearer one there, among all leaves of its tree.
proc buffer_outputs {net} {
  set outputs {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend outputs $output
    }
  }
  return $outputs
}
proc clock_parent {net} {
  set output [$net getFirstOutput]
  if {$output eq "NULL" || ![string match BUF* [[[$output getInst] getMaster] getName]]} {
    return NULL
  }
  [[$output getInst] findITerm A] getNet
}
# A net that a port drives counts as infinitely far from its driver.
proc driver_distance {net x y} {
  set output [$net getFirstOutput]
  if {$output eq "NULL"} {
    return Inf
  }
  lassign [[$output getInst] getLocation] bx by
  expr {abs($bx - $x) + abs($by - $y)}
}

proc nearest {candidates net x y} {
  set best $net
  foreach leaf [lsort -unique $candidates] {
    if {[driver_distance $leaf $x $y] < [driver_distance $best $x $y]} {
      set best $leaf
    }
  }
  return $best
}
proc registers_on {net} {
  foreach iterm [$net getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
# Every leaf net of the tree below the highest buffer above a net that
# clocks registers; a partition's clock net is no leaf here, since the top's
# tree clocks the partitions early for their own insertion delay.
proc tree_leaves {net} {
  while {[set parent [clock_parent $net]] ne "NULL"} {
    set net $parent
  }
  set leaves {}
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach branch $front {
      set outputs [buffer_outputs $branch]
      if {[llength $outputs] == 0 && [registers_on $branch]} {
        lappend leaves $branch
      }
      lappend next {*}$outputs
    }
    set front $next
  }
  return $leaves
}

# Returns the number of registers moved; prefix heads each line of the log.
proc move_to_nearest_leaves {far prefix} {
  set moved 0
  foreach iterm $far {
    set net [$iterm getNet]
    lassign [[$iterm getInst] getLocation] x y
    set candidates [buffer_outputs $net]
    if {[llength $candidates] == 0 && [set parent [clock_parent $net]] ne "NULL"} {
      set candidates [buffer_outputs $parent]
      if {[set grandparent [clock_parent $parent]] ne "NULL"} {
        foreach branch [buffer_outputs $grandparent] {
          lappend candidates {*}[buffer_outputs $branch]
        }
      }
      if {[nearest $candidates $net $x $y] eq $net} {
        set candidates [tree_leaves $net]
      }
    }
    set best [nearest $candidates $net $x $y]
    if {$best eq $net} {
      puts "$prefix: [[$iterm getInst] getName] on [$net getName] has no nearer leaf"
      continue
    }
    $iterm disconnect
    $iterm connect $best
    incr moved
    puts [format "%s: %s from %s to %s, its buffer %.1f um away instead of %.1f" $prefix [[$iterm getInst] getName] \
      [$net getName] [$best getName] [ord::dbu_to_microns [driver_distance $best $x $y]] \
      [ord::dbu_to_microns [driver_distance $net $x $y]]]
  }
  return $moved
}
