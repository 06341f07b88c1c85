# Follow-pin feed

# A follow-pin rail takes its current from the M2 to M5 via stacks along it. Where a strap stops short of a
# rail, the rail is fed only from the stacks on either side, and the cells between them see the rail's drop.
# The report lists each rail's longest run between stacks (a run that ends at the rail's end counts double,
# since it is fed from one side) and fails above RAIL_FEED_LIMIT um.

set database $::env(RAIL_ODB)
set limit [expr {[info exists ::env(RAIL_FEED_LIMIT)] ? $::env(RAIL_FEED_LIMIT) : 12.0}]
if {![file exists $database]} {
  error "rail_feed: $database does not exist"
}
read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set failed 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "rail_feed: no net $net_name"
  }

  # Collect the M2 rails and the stacks that start on M2
  array unset rails
  array unset stacks
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
      if {[$wire isVia]} {
        set via [$wire getBlockVia]
        if {$via eq "NULL"} {
          set via [$wire getTechVia]
        }
        if {[[$via getBottomLayer] getName] eq "M2"} {
          lappend stacks($y) [expr {([$wire xMin] + [$wire xMax]) / 2}]
        }
      } elseif {[[$wire getTechLayer] getName] eq "M2" && [$wire getDX] > [$wire getDY]} {
        lappend rails($y) [list [$wire xMin] [$wire xMax]]
      }
    }
  }
  if {[array size rails] == 0} {
    error "rail_feed: $net_name has no M2 follow-pins"
  }

  # Measure the runs between stacks
  set runs {}
  foreach y [array names rails] {
    set xs [expr {[info exists stacks($y)] ? [lsort -integer $stacks($y)] : {}}]
    foreach rail $rails($y) {
      lassign $rail x0 x1
      set points [list $x0]
      foreach x $xs {
        if {$x >= $x0 && $x <= $x1} {
          lappend points $x
        }
      }
      lappend points $x1
      set last [expr {[llength $points] - 2}]
      for {set index 0} {$index <= $last} {incr index} {
        set start [lindex $points $index]
        set end [lindex $points [expr {$index + 1}]]
        set run [expr {$end - $start}]
        if {$index == 0 || $index == $last} {
          set run [expr {2 * $run}]
        }
        lappend runs [list $run $y $start $end]
      }
    }
  }
  set runs [lsort -integer -decreasing -index 0 $runs]
  set over 0
  foreach item $runs {
    if {[lindex $item 0] > $limit * $units} {
      incr over
    }
  }
  puts [format "rail_feed: %s, %d rails, %d runs over %.1f um" $net_name [array size rails] $over $limit]
  foreach item [lrange $runs 0 7] {
    lassign $item run y start end
    puts [format "  y %.3f um, %.2f to %.2f um, %.1f um" [expr {double($y) / $units}] \
      [expr {double($start) / $units}] [expr {double($end) / $units}] [expr {double($run) / $units}]]
  }
  if {$over > 0} {
    set failed 1
  }
}

if {$failed} {
  puts "rail_feed: FAIL"
  exit 1
}
puts "rail_feed: PASS"
