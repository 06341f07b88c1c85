# Router violations by place

set report $::env(DRC_REPORT)
set database $::env(DRC_ODB)
set tile_um [expr {[info exists ::env(DRC_TILE_UM)] ? $::env(DRC_TILE_UM) : 20.0}]
set near_um 2.0
foreach file [list $report $database] {
  if {![file exists $file]} {
    error "drc_places: $file does not exist"
  }
}
read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Collect the macro outlines
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [[$inst getMaster] getName] \
      [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
      [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
  }
}
puts "drc_places: [llength $macros] macros in $database"

# Read the violations
# Each violation is three lines: its type, its sources and its box with the layer.
set channel [open $report]
set lines [split [read $channel] "\n"]
close $channel
set violations {}
set index 0
while {$index < [llength $lines]} {
  set line [lindex $lines $index]
  if {[string trim $line] eq ""} {
    incr index
    continue
  }
  if {![regexp {^violation type: (.+)$} $line -> type]} {
    error "drc_places: line [expr {$index + 1}] of $report is not a violation's first line: $line"
  }
  set sources [string trim [lindex $lines [expr {$index + 1}]]]
  set box_line [string trim [lindex $lines [expr {$index + 2}]]]
  if {![string match srcs:* $sources] || ![regexp \
      {^bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)$} \
      $box_line -> x0 y0 x1 y1 layer]} {
    error "drc_places: violation at line [expr {$index + 1}] of $report has no sources or box"
  }
  lappend violations [list [string trim $type] $sources $x0 $y0 $x1 $y1 $layer]
  incr index 3
}
puts "drc_places: [llength $violations] violations in $report"

# Class each violation
# A violation within 2 um of a macro counts at that macro's pins. Otherwise one with a supply net among its
# sources on M1 to M3 counts at the follow-pins, and the rest count as signal wiring.
array set by_class {}
array set by_type {}
array set by_tile {}
foreach violation $violations {
  lassign $violation type sources x0 y0 x1 y1 layer
  set class signal
  foreach macro $macros {
    lassign $macro master mx0 my0 mx1 my1
    if {$x1 >= $mx0 - $near_um && $x0 <= $mx1 + $near_um && $y1 >= $my0 - $near_um && $y0 <= $my1 + $near_um} {
      set class "macro $master"
      break
    }
  }
  if {$class eq "signal" && [regexp {net:(VDD|VSS)\M} $sources] && $layer in {M1 M2 M3 V1 V2}} {
    set class follow-pins
  }
  incr by_class($class)
  incr by_type($type,$layer)
  set tile [format "%d,%d" [expr {int($x0 / $tile_um)}] [expr {int($y0 / $tile_um)}]]
  incr by_tile($tile)
}

# Report
puts "drc_places: by place"
foreach class [lsort [array names by_class]] {
  puts [format "  %-28s %7d" $class $by_class($class)]
}
puts "drc_places: by type and layer, the 15 largest"
set rows {}
foreach key [array names by_type] {
  lappend rows [list $key $by_type($key)]
}
foreach row [lrange [lsort -integer -decreasing -index 1 $rows] 0 14] {
  lassign [split [lindex $row 0] ,] type layer
  puts [format "  %-26s %-4s %7d" $type $layer [lindex $row 1]]
}
puts [format "drc_places: by %.0f um tile, the 15 largest" $tile_um]
set rows {}
foreach key [array names by_tile] {
  lappend rows [list $key $by_tile($key)]
}
foreach row [lrange [lsort -integer -decreasing -index 1 $rows] 0 14] {
  lassign [split [lindex $row 0] ,] column row_index
  puts [format "  x %5.0f to %5.0f um, y %5.0f to %5.0f um %7d" [expr {$column * $tile_um}] \
    [expr {($column + 1) * $tile_um}] [expr {$row_index * $tile_um}] [expr {($row_index + 1) * $tile_um}] \
    [lindex $row 1]]
}
