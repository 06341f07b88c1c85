# Ring stage placement, sourced by global placement

# Place the ring stages at the corridor's ends
# The specification puts the ring's stage-1 registers at the west end of the corridor, beside ring_in, and its
# stage-2 registers (ring_out) at the east end, beside ring_out, so that each port path is short and the span
# between the stages is one ring period with repeaters. Left to itself the placer put both stages together near
# the middle (run D: stage 1 at x = 140 to 238 um, stage 2 at 153 to 250 um). Each register is put in the rows
# beside the port pins, four to a row and 4 um apart from 8 um inside the core's edge, and held for global
# placement only, so that later legalization may move it. Six to a row at 0.7 um apart packed stage 1 with its
# hold buffers into 12 um, and global route overflowed there (run F, 1,279 of 1,319 overflowing cells). From
# 3 um inside the edge, the port buffers, reset gates and hold buffers filled the edge's first gcells, and 38
# of them overflowed (run G).
proc place_ring_stage {block pattern port_pattern edge} {
  set core [$block getCoreArea]
  set tech [[ord::get_db] getTech]
  set units [$block getDbUnitsPerMicron]
  set rows {}
  foreach row [$block getRows] {
    lappend rows [list [[$row getBBox] yMin] [$row getOrient]]
  }
  set rows [lsort -integer -decreasing -index 0 $rows]
  # Registers and their pins' heights, by bit
  set entries {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $pattern $name] || ![string match *DF* [[$inst getMaster] getName]]} {
      continue
    }
    if {![regexp {\\\[(\d+)\\\]} $name -> bit]} {
      error "ring: no bit index in $name"
    }
    set bterm [$block findBTerm [format $port_pattern $bit]]
    if {$bterm eq "NULL"} {
      error "ring: no port [format $port_pattern $bit] for $name"
    }
    lappend entries [list $inst [[$bterm getBBox] yMin]]
  }
  if {[llength $entries] != 544} {
    error "ring: found [llength $entries] registers for $pattern, expected 544"
  }
  set entries [lsort -integer -decreasing -index 1 $entries]
  set per_row 4
  set margin [expr {round(8.0 * $units)}]
  set index 0
  foreach entry $entries {
    set inst [lindex $entry 0]
    set width [[$inst getMaster] getWidth]
    set pitch [expr {$width + round(4.0 * $units)}]
    set pitch [expr {(($pitch + 53) / 54) * 54}]
    lassign [lindex $rows [expr {$index / $per_row}]] y orient
    set column [expr {$index % $per_row}]
    if {$edge eq "west"} {
      set x [expr {[$core xMin] + $margin + $column * $pitch}]
    } else {
      set x [expr {[$core xMax] - $margin - ($column + 1) * $pitch}]
    }
    set x [expr {[$core xMin] + (($x - [$core xMin]) / 54) * 54}]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr index
  }
  puts [format "ring: %d registers of %s at the %s end, in the top %d rows" $index $pattern $edge \
    [expr {($index + $per_row - 1) / $per_row}]]
  return [lmap entry $entries {lindex $entry 0}]
}

# Place the ring's reset synchronizer between the stages
# Its second stage resets both stages, which stand at the corridor's two ends. From the west edge, beside its
# port, it reached the east end's registers 185 ps late within the ring period (run F). Halfway along the
# corridor, level with the middle of the ring pins, each end is half the corridor away.
proc place_ring_sync {block pattern} {
  set core [$block getCoreArea]
  set pins_y {}
  foreach bterm [$block getBTerms] {
    if {[string match {ring_in*} [$bterm getName]]} {
      lappend pins_y [[$bterm getBBox] yMin]
    }
  }
  if {[llength $pins_y] != 544} {
    error "ring: found [llength $pins_y] ring_in pins, expected 544"
  }
  set y_target [expr {([tcl::mathfunc::min {*}$pins_y] + [tcl::mathfunc::max {*}$pins_y]) / 2}]
  set best_row ""
  foreach row [$block getRows] {
    set y [[$row getBBox] yMin]
    if {$best_row eq "" || abs($y - $y_target) < abs([lindex $best_row 0] - $y_target)} {
      set best_row [list $y [$row getOrient]]
    }
  }
  lassign $best_row y orient
  set x [expr {[$core xMin] + (([$core xMax] - [$core xMin]) / 2 / 54) * 54}]
  set placed {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]] || ![string match *DF* [[$inst getMaster] getName]]} {
      continue
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr {$x + (([[$inst getMaster] getWidth] + 53) / 54) * 54 + 54}]
    lappend placed $inst
  }
  if {[llength $placed] != 2} {
    error "ring: found [llength $placed] registers for $pattern, expected 2"
  }
  puts "ring: [llength $placed] registers of $pattern at the corridor's middle"
  return $placed
}
