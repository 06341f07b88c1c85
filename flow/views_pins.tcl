# Pin map by edge and layer

set odb $::env(VIEWS_ODB)
set out_file $::env(VIEWS_PIN_MAP)
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts "views: pin map of $odb"

# Collect faults and report them together
set faults {}
proc fault {message} {
  global faults
  lappend faults $message
  if {[llength $faults] <= 20} {
    puts "views: FAIL $message"
  }
}

# Convert to um
proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc centre {low high} {
  return [microns [expr {($low + $high) / 2.0}]]
}

# Read the pin shapes
# A signal pin must touch exactly one edge of the die. The supply pins are straps inside the die, so only their
# layer is checked.
set signal_layers {M4 M5 M6 M7}
set signal_pins {}
set signal_names {}
set supply_names {}
set supply_shapes {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
  if {$supply} {
    lappend supply_names $name
  } else {
    lappend signal_names $name
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    fault "$name has no pin shape"
  }
  foreach bpin $bpins {
    if {[$bpin getPlacementStatus] in {NONE UNPLACED}} {
      fault "$name is not placed"
    }
    set boxes [$bpin getBoxes]
    if {![llength $boxes]} {
      fault "$name has a pin with no shape"
    }
    foreach box $boxes {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        if {$layer ne "M9"} {
          fault "supply pin $name has a shape on $layer"
        }
        set direction [expr {[$box getDY] > [$box getDX] ? "vertical" : "horizontal"}]
        dict lappend supply_shapes $name [list $layer $direction]
        continue
      }
      if {$layer ni $signal_layers} {
        fault "$name is on $layer"
      }
      set edges {}
      if {[$box yMin] == [$die yMin]} { lappend edges South }
      if {[$box yMax] == [$die yMax]} { lappend edges North }
      if {[$box xMin] == [$die xMin]} { lappend edges West }
      if {[$box xMax] == [$die xMax]} { lappend edges East }
      if {[llength $edges] != 1} {
        set where [expr {[llength $edges] ? "on the [string tolower [join $edges { and }]] edges" : "on no edge"}]
        fault [format "%s at (%.3f, %.3f) um lies %s of the die" $name [centre [$box xMin] [$box xMax]] \
          [centre [$box yMin] [$box yMax]] $where]
        continue
      }
      set edge [lindex $edges 0]
      if {$edge in {South North}} {
        set position [centre [$box xMin] [$box xMax]]
      } else {
        set position [centre [$box yMin] [$box yMax]]
      }
      lappend signal_pins [list $name $edge $layer $position]
    }
  }
}

# Check that every supply net has a pin
# The stages before the power grid have no supply nets.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && ![llength [$net getBTerms]]} {
    fault "supply net [$net getName] has no pin"
  }
}

# Read the netlist's ports
# The netlist written with the database is preferred, and the synthesized one serves the stages before it.
# Only the top module's declarations are read, up to its first instance.
if {[info exists ::env(VIEWS_NETLIST)]} {
  set netlist $::env(VIEWS_NETLIST)
} elseif {[file exists [file rootname $odb].v]} {
  set netlist [file rootname $odb].v
} else {
  set netlist [file join [file dirname $odb] 1_synth.v]
}
if {![file readable $netlist]} {
  error "views: cannot read the netlist $netlist"
}
set file [open $netlist]
set module {}
set netlist_ports {}
while {[gets $file line] >= 0} {
  if {$module eq {} && [regexp {^\s*module\s+(\S+?)\s*\(} $line -> module]} {
    continue
  }
  if {[regexp {^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);} $line -> kind msb lsb names]} {
    foreach port [split $names ,] {
      set port [string trim $port]
      if {$msb eq {}} {
        lappend netlist_ports $port
        continue
      }
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        lappend netlist_ports "$port\[$bit\]"
      }
    }
  } elseif {[regexp {^\s*endmodule\b} $line] || [regexp {^\s*[A-Za-z_\\]\S*\s+\S+\s*\(} $line]} {
    break
  }
}
close $file
if {$module ne [$block getName]} {
  error "views: the netlist $netlist has module '$module' first, not [$block getName]"
}

# Compare the ports with the netlist's
# A netlist with supply ports is compared on its signal ports alone.
set netlist_ports [lsearch -all -inline -exact -not $netlist_ports VDD]
set netlist_ports [lsearch -all -inline -exact -not $netlist_ports VSS]
set port_faults [llength $faults]
if {[llength $signal_names] != [llength $netlist_ports]} {
  fault "the database has [llength $signal_names] signal ports and $netlist has [llength $netlist_ports]"
}
set missing {}
foreach port $netlist_ports {
  dict set missing $port 1
}
foreach name $signal_names {
  if {[dict exists $missing $name]} {
    dict unset missing $name
  } else {
    fault "$name is not a port of $netlist"
  }
}
foreach port [dict keys $missing] {
  fault "$port of $netlist is not a port of the database"
}
if {[llength $faults] == $port_faults} {
  puts "views: [llength $signal_names] signal ports, as in $netlist"
}

if {[llength $faults]} {
  error "views: [llength $faults] [expr {[llength $faults] == 1 ? "fault" : "faults"}] in the pins of $odb"
}

# Group bus bits by name and edge
set groups {}
foreach pin $signal_pins {
  lassign $pin name edge layer position
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    dict lappend groups [list $base $edge] [list $bit $layer $position]
  } else {
    dict lappend groups [list $name $edge] [list {} $layer $position]
  }
}

# Write the bit ranges as runs of indices
proc bit_range {bits} {
  set bits [lsort -integer -decreasing -unique $bits]
  set runs {}
  set high [lindex $bits 0]
  set low $high
  foreach bit [lrange $bits 1 end] {
    if {$bit == $low - 1} {
      set low $bit
      continue
    }
    lappend runs [expr {$high == $low ? $high : "$high:$low"}]
    set high $bit
    set low $bit
  }
  lappend runs [expr {$high == $low ? $high : "$high:$low"}]
  return "\[[join $runs ,]\]"
}

# Order the groups along each edge
# South and north pins are listed from west to east, west and east pins from north to south.
set rows {}
set layer_totals {}
dict for {key members} $groups {
  lassign $key base edge
  set bits {}
  set layers {}
  set positions {}
  foreach member $members {
    lassign $member bit layer position
    if {$bit ne {}} {
      lappend bits $bit
    }
    dict incr layers $layer
    dict incr layer_totals $layer
    lappend positions $position
  }
  if {$edge in {South North}} {
    set positions [lsort -real -increasing $positions]
  } else {
    set positions [lsort -real -decreasing $positions]
  }
  set label [expr {[llength $bits] ? "$base[bit_range $bits]" : $base}]
  set counts {}
  foreach layer [lsort [dict keys $layers]] {
    lappend counts "$layer [dict get $layers $layer]"
  }
  set order [expr {$edge in {South North} ? [lindex $positions 0] : -[lindex $positions 0]}]
  lappend rows [list [lsearch {South North West East} $edge] $order $label $edge [join $counts {, }] \
    [lindex $positions 0] [lindex $positions end]]
}
set rows [lsort -real -index 1 $rows]
set rows [lsort -integer -index 0 $rows]

# Write the map
set totals {}
foreach layer [lsort [dict keys $layer_totals]] {
  lappend totals "[dict get $layer_totals $layer] on $layer"
}
set totals_text [join $totals {, }]
if {[llength $totals] > 1} {
  set totals_text "[join [lrange $totals 0 end-1] {, }] and [lindex $totals end]"
}
set pin_count [regsub -all {\d(?=(\d{3})+$)} [llength $signal_pins] {&,}]
set out [open $out_file w]
puts $out ".. Generated by flow/views_pins.tcl from the routed database ([file tail $odb]) of the flow folder."
puts $out "   Do not edit."
puts $out ""
puts $out [format "The die is %.3f um wide and %.3f um high." [microns [$die dx]] [microns [$die dy]]]
puts $out "It has $pin_count signal pins: $totals_text."
puts $out "Positions are pin centres in um from the die's lower left corner, along x on the south and north edges"
puts $out "and along y on the west and east edges. Each edge is listed in pin order, from west to east or from north"
puts $out "to south."
puts $out ""
puts $out ".. list-table:: Signal pins"
puts $out "   :header-rows: 1"
puts $out "   :widths: 30 10 24 18 18"
puts $out ""
puts $out "   * - Port"
puts $out "     - Edge"
puts $out "     - Layer and pins"
puts $out "     - From (um)"
puts $out "     - To (um)"
foreach row $rows {
  lassign $row rank order label edge counts from to
  puts $out "   * - ``$label``"
  puts $out "     - $edge"
  puts $out "     - $counts"
  puts $out [format "     - %.3f" $from]
  puts $out [format "     - %.3f" $to]
}
puts $out ""

# Write the supply pins
if {![llength $supply_names]} {
  puts $out "The database has no supply pins yet."
} else {
  puts $out ".. list-table:: Supply pins"
  puts $out "   :header-rows: 1"
  puts $out "   :widths: 20 20 20 40"
  puts $out ""
  puts $out "   * - Pin"
  puts $out "     - Layer"
  puts $out "     - Shapes"
  puts $out "     - Direction"
  foreach name [lsort $supply_names] {
    set shapes [expr {[dict exists $supply_shapes $name] ? [dict get $supply_shapes $name] : {}}]
    set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
    set directions {}
    foreach shape $shapes {
      dict incr directions [lindex $shape 1]
    }
    set direction [expr {[dict size $directions] == 1 ? [lindex [dict keys $directions] 0] \
      : [join [lmap {key count} $directions {string cat "$key $count"}] {, }]}]
    puts $out "   * - ``$name``"
    puts $out "     - [join $layers {, }]"
    puts $out "     - [llength $shapes]"
    puts $out "     - $direction"
  }
}
close $out
puts "views: $pin_count signal pins ($totals_text) in [llength $rows] groups,\
  [llength $supply_names] supply pins"
puts "views: wrote $out_file"
