# Read back the abstract and the timing models

set view_dir $::env(VIEW_DIR)
set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/6_final.odb
set block [ord::get_db_block]
set failures 0
proc fail {message} {
  global failures
  puts "views: FAIL $message"
  incr failures
}

# Read the abstract
read_lef -library $view_dir/hje.lef
set master [[ord::get_db] findMaster hje]
if {$master eq "NULL"} {
  error "views: hje.lef holds no macro hje"
}
set die [$block getDieArea]
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  fail "the abstract is [$master getWidth] by [$master getHeight], the block [$die dx] by [$die dy]"
}

# Compare every pin with the block's
proc shapes {pins} {
  set found {}
  foreach pin $pins {
    if {[catch {$pin getGeometry} boxes]} {
      set boxes [$pin getBoxes]
    }
    foreach box $boxes {
      lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $found]
}
set compared 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    fail "$name is missing from the abstract"
    continue
  }
  if {[$mterm getSigType] ne [$bterm getSigType] || [$mterm getIoType] ne [$bterm getIoType]} {
    fail "$name is [$mterm getSigType] [$mterm getIoType] in the abstract, [$bterm getSigType] [$bterm getIoType] in the block"
  }
  set pins [$mterm getMPins]
  set layers [lsort -unique [lmap shape [shapes $pins] {lindex $shape 0}]]
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {$layers ne "M9"} {
      fail "$name has shapes on $layers, not on M9 alone"
    }
  } elseif {[shapes $pins] ne [shapes [$bterm getBPins]]} {
    fail "$name differs from the placed pin: [shapes $pins] against [shapes [$bterm getBPins]]"
  }
  incr compared
}
if {[llength [$master getMTerms]] != [llength [$block getBTerms]]} {
  fail "the abstract has [llength [$master getMTerms]] pins, the block [llength [$block getBTerms]]"
}

# Check the obstructions
# Nothing but the supply pins may be left open, and no obstruction may cover a supply pin.
set supply_boxes {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supply_boxes {*}[shapes [$mterm getMPins]]
  }
}
set blocked {}
foreach obstruction [$master getObstructions] {
  set layer [[$obstruction getTechLayer] getName]
  dict incr blocked $layer
  foreach box $supply_boxes {
    lassign $box pin_layer x0 y0 x1 y1
    if {$pin_layer eq $layer && [$obstruction xMin] < $x1 && [$obstruction xMax] > $x0
        && [$obstruction yMin] < $y1 && [$obstruction yMax] > $y0} {
      fail "an obstruction on $layer covers a supply pin at [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] um"
    }
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  if {![dict exists $blocked $layer]} {
    fail "the abstract has no obstruction on $layer"
  }
}
puts "views: abstract read back, $compared pins compared, obstructions on [dict keys $blocked]"

# Read the timing models
set signal_ports [llength [lmap bterm [$block getBTerms] {expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : $bterm}}]]
foreach model [lsort [glob $view_dir/hje_*.lib]] {
  read_liberty $model
  set library [file rootname [file tail $model]]
  set cell [get_lib_cells -quiet $library/hje]
  if {![llength $cell]} {
    fail "$model holds no cell hje"
    continue
  }
  set ports [llength [get_lib_pins $library/hje/*]]
  if {$ports < $signal_ports} {
    fail "$model has $ports ports, the block $signal_ports signal ports"
  }
  puts "views: $model read back, $ports ports"
}

if {$failures} {
  error "views: $failures read-back checks failed"
}
