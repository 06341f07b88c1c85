# Clock gate split after global placement

# Cut a list of sinks along its wider side until each part holds at most size
# A part is cut at the widest gap along that side where the gap exceeds 20 um and leaves at least four sinks on
# each side, even when it is small enough, and otherwise in halves. Cut only in halves, a gate copy could keep
# two clusters 120 um apart, and its far cluster arrived up to 80 ps after the gate's mean (run G).
proc bisect_sinks {sinks size} {
  set count [llength $sinks]
  if {$count < 2} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 0]
    lappend ys [lindex $sink 1]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $sinks]

  # Find the widest gap
  set gap 0
  set cut 0
  for {set index 4} {$index <= $count - 4} {incr index} {
    set step [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
    if {$step > $gap} {
      set gap $step
      set cut $index
    }
  }
  if {$gap <= 20000} {
    if {$count <= $size} {
      return [list $sinks]
    }
    set cut [expr {$count / 2}]
  }
  return [concat [bisect_sinks [lrange $sorted 0 [expr {$cut - 1}]] $size] \
    [bisect_sinks [lrange $sorted $cut end] $size]]
}

# Find the centre of a group of sinks
proc sink_centre {sinks} {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    incr sum_x [lindex $sink 0]
    incr sum_y [lindex $sink 1]
  }
  return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

# Split a clock gate whose registers spread wide
# The gate keeps the first group and moves to its centre. Each other group gets a copy of the gate at its own
# centre, with the same clock, enable and test enable. Returns the number of copies.
proc split_gate {gate size} {
  global block
  set sinks {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $x $y [$iterm getInst] [[$iterm getMTerm] getName]]
  }
  set groups [bisect_sinks $sinks $size]
  if {[llength $groups] < 2} {
    return 0
  }
  $gate setLocation {*}[sink_centre [lindex $groups 0]]
  for {set index 1} {$index < [llength $groups]} {incr index} {
    set members [lindex $groups $index]
    set name [$gate getName]_split_$index
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block ${name}_gclk]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach member $members {
      lassign $member x y inst pin_name
      [$inst findITerm $pin_name] disconnect
      [$inst findITerm $pin_name] connect $net
    }
    $copy setLocation {*}[sink_centre $members]
    $copy setPlacementStatus PLACED
  }
  return [expr {[llength $groups] - 1}]
}
