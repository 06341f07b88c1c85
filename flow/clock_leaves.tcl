# Split clock leaves that reach far-apart registers
# Run J's detailed route had 17 leaf nets whose registers spread over more than 80 um (up to 147 um), where a
# clock gate's registers lie far apart. Routed on the signal layers, their far registers saw up to 130.5 ps of
# transition at SS against 45 ps, and stepping the driver up did not help. Each such leaf is cut in two: the
# registers are split into two groups by location (two-means from the two registers furthest apart), the group
# nearer the driver stays, and the other gets a buffer of the driver's own cell at its centre, fed from the
# driver's input net, so that it hangs at the same level of the same gate's branch.

# A cell with no net on its output is one of the tree builder's dummy loads
proc dummy_load {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [expr {[$iterm getNet] eq "NULL"}]
    }
  }
  return 0
}

# The register clock pins and the driver of a leaf net, or an empty list for any other net
proc leaf_sinks {net} {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      lappend sinks $iterm
    } elseif {![dummy_load $inst]} {
      return {}
    }
  }
  if {$driver eq "" || [llength $sinks] < 2} {
    return {}
  }
  return [list $driver $sinks]
}

proc sink_span {sinks} {
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Split the sinks into two groups by location
proc two_groups {sinks} {
  set points {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm $x $y]
  }
  # Seeds: the two points furthest apart
  set best -1
  foreach a $points {
    foreach b $points {
      set distance [expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
      if {$distance > $best} {
        set best $distance
        set seeds [list [lrange $a 1 2] [lrange $b 1 2]]
      }
    }
  }
  for {set round 0} {$round < 8} {incr round} {
    set groups [list {} {}]
    foreach point $points {
      lassign $point iterm x y
      set nearest 0
      set nearest_distance -1
      for {set index 0} {$index < 2} {incr index} {
        lassign [lindex $seeds $index] sx sy
        set distance [expr {abs($x - $sx) + abs($y - $sy)}]
        if {$nearest_distance < 0 || $distance < $nearest_distance} {
          set nearest $index
          set nearest_distance $distance
        }
      }
      lset groups $nearest [concat [lindex $groups $nearest] [list $point]]
    }
    set seeds {}
    foreach group $groups {
      set sx 0.0
      set sy 0.0
      foreach point $group {
        set sx [expr {$sx + [lindex $point 1]}]
        set sy [expr {$sy + [lindex $point 2]}]
      }
      lappend seeds [list [expr {$sx / max(1, [llength $group])}] [expr {$sy / max(1, [llength $group])}]]
    }
  }
  return [list $groups $seeds]
}

# Cut every leaf whose registers spread over more than span_um
proc split_far_leaves {span_um} {
  global block
  set units [$block getDbUnitsPerMicron]
  set limit [expr {$span_um * $units}]
  set core [$block getCoreArea]
  set split 0
  set pending {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend pending $net
    }
  }
  set guard 0
  while {[llength $pending] > 0 && [incr guard] < 100000} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set leaf [leaf_sinks $net]
    if {[llength $leaf] == 0} {
      continue
    }
    lassign $leaf driver sinks
    if {[sink_span $sinks] <= $limit} {
      continue
    }
    set driver_inst [$driver getInst]
    set input [$driver_inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      continue
    }
    lassign [two_groups $sinks] groups seeds
    lassign [$driver getAvgXY] found dx dy
    # The group whose centre lies nearer the driver stays on it
    set far 1
    lassign [lindex $seeds 0] x0 y0
    lassign [lindex $seeds 1] x1 y1
    if {abs($x0 - $dx) + abs($y0 - $dy) > abs($x1 - $dx) + abs($y1 - $dy)} {
      set far 0
    }
    set master [$driver_inst getMaster]
    # Names go on from an earlier call's
    set index 0
    while {[$block findInst clock_leaf_split_$index] ne "NULL"} {
      incr index
    }
    set name clock_leaf_split_$index
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [$input getNet]
    [$buffer findITerm Y] connect $output
    foreach point [lindex $groups $far] {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $output
    }
    lassign [lindex $seeds $far] cx cy
    set x [expr {min(max(int($cx) - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(int($cy), [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr split
    # Both halves may still be too wide
    lappend pending $net $output
  }
  puts "cts: $split leaf nets split at a register spread over $span_um um"
  return $split
}

# Move leaf drivers to their registers
# The tree builder puts a subtree's buffers at the branch points of its H-tree, and for a gate whose registers
# lie in two far groups those points can sit far from either group: after the tree, run K4's leaf drivers of
# the heap bank command gates were 45 to 63 um from their registers, which saw up to 78 ps of transition at SS
# on global routes. A buffer that drives only registers and lies further than the limit from their centre is
# moved to that centre, ahead of the balance step, which then takes up the change of arrival. One whose input
# net is driven by a clock gate stays, because a gate's own output is too weak for the longer input wire.
proc centre_leaf_drivers {limit_um} {
  global block
  set limit [expr {$limit_um * [$block getDbUnitsPerMicron]}]
  set moved 0
  set kept 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set leaf [leaf_sinks $net]
    if {$leaf eq ""} {
      continue
    }
    lassign $leaf driver sinks
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set gate_fed 0
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gate_fed 1
      }
    }
    set xs {}
    set ys {}
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set cx [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set cy [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    lassign [$driver getAvgXY] found dx dy
    if {abs($cx - $dx) + abs($cy - $dy) <= $limit} {
      continue
    }
    if {$gate_fed} {
      incr kept
      continue
    }
    $inst setLocation $cx $cy
    $inst setPlacementStatus PLACED
    incr moved
  }
  puts "cts: $moved leaf drivers moved to the centre of their registers, $kept fed by a clock gate left in place"
  return $moved
}
