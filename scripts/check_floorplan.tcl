# Floorplan check

if {![info exists ::env(CHECK_ODB)]} {
  error "CHECK_ODB is not set, so there is no placed design to check"
}
if {![file exists $::env(CHECK_ODB)]} {
  error "$::env(CHECK_ODB) does not exist"
}
puts "floorplan check: $::env(CHECK_ODB)"
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  puts "floorplan check: FAIL $message"
  incr failures
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Check utilization
# Cells, taps and macros must fill 45 to 60% of the core. The outline is sized for 50% from the scan netlist,
# and placement buffers add a few points.
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match CORE* [$master getType]]} {
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set utilization [expr {100.0 * $used / $core_area}]
puts [format "floorplan check: utilization %.1f%% of %.0f x %.0f um" $utilization [microns [$core dx]] [microns [$core dy]]]
if {$utilization < 45.0 || $utilization > 60.0} {
  fail [format "utilization %.1f%% is outside 45 to 60%%" $utilization]
}
set aspect [expr {double([$core dx]) / [$core dy]}]
if {abs($aspect - 2.0) > 0.02} {
  fail [format "the core is %.3f times as wide as high, not 2" $aspect]
}

# Check macros and their keep-outs
# Orientation R0 or MY only. No row may reach into the 2 um halo of a macro, so the legalizer can put no cell
# there, and where the cells are already legal none may lie in it either.
set halo [expr {round(2.0 * $dbu) - 1}]
set macro_boxes {}
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  if {[$inst getOrient] ni {R0 MY}} {
    fail "macro [$inst getName] has orientation [$inst getOrient]"
  }
  set box [$inst getBBox]
  lappend macro_boxes [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
if {$macros != 21} {
  fail "found $macros macros, not 21"
}
proc in_halo {box} {
  global macro_boxes
  foreach keep_out $macro_boxes {
    lassign $keep_out name x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      return $name
    }
  }
  return ""
}
set crowded_rows 0
foreach row [$block getRows] {
  set name [in_halo [$row getBBox]]
  if {$name ne ""} {
    if {$crowded_rows < 10} {
      puts "floorplan check: row [$row getName] reaches into the halo of $name"
    }
    incr crowded_rows
  }
}
if {$crowded_rows} {
  fail "$crowded_rows rows reach into macro halos"
}
set legal [expr {[info exists ::env(CHECK_LEGAL)] && $::env(CHECK_LEGAL)}]
set crowded_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {!$legal || [$master isBlock] || ![string match CORE* [$master getType]]} {
    continue
  }
  set name [in_halo [$inst getBBox]]
  if {$name ne ""} {
    if {$crowded_cells < 10} {
      puts "floorplan check: [$inst getName] lies in the halo of $name"
    }
    incr crowded_cells
  }
}
if {$crowded_cells} {
  fail "$crowded_cells cells lie in macro halos"
}

# Check pin edges
# Each port must touch the die edge that the plan gives it.
set planned_edges {
  s_key_* south  m_match_* south  core_clk south  core_rst_n south
  s_axil_* north  scan_* north  test_mode north  ctl_clk north  ctl_rst_n north  ring_clk north
  ring_in* west  ring_rst_n west
  ring_out* east
}
set die [$block getDieArea]
set ring_spans {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set edge ""
  foreach {pattern planned} $planned_edges {
    if {[string match $pattern $name]} {
      set edge $planned
      break
    }
  }
  if {$edge eq ""} {
    fail "port $name has no planned edge"
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    fail "port $name has [llength $pins] pins"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  switch -- $edge {
    south { set touches [expr {[$box yMin] == [$die yMin]}] }
    north { set touches [expr {[$box yMax] == [$die yMax]}] }
    west  { set touches [expr {[$box xMin] == [$die xMin]}] }
    east  { set touches [expr {[$box xMax] == [$die xMax]}] }
  }
  if {!$touches} {
    fail "port $name is not on the $edge edge"
  }
  if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} {
    fail "port $name is on $layer, above M7"
  }
  if {$edge in {west east}} {
    if {$layer ni {M4 M6}} {
      fail "ring port $name is on $layer, not M4 or M6"
    }
    lappend ring_spans [$box yMin]
  }
}

# Check the ring pin spans
# The ring pins must lie within 45 um of the die's top, and no M6 power strap may reach the side edges there.
set ring_bottom [tcl::mathfunc::min {*}$ring_spans]
puts [format "floorplan check: ring pins span %.1f um from the top" [microns [expr {[$die yMax] - $ring_bottom}]]]
if {[$die yMax] - $ring_bottom > 45.0 * $dbu} {
  fail "ring pins reach further than 45 um from the top"
}
set keep_out [expr {round(4.0 * $dbu)}]
set straps_in_span 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M6" || [$wire yMax] < $ring_bottom} {
        continue
      }
      if {[$wire xMin] < [$core xMin] + $keep_out || [$wire xMax] > [$core xMax] - $keep_out} {
        incr straps_in_span
      }
    }
  }
}
if {$straps_in_span} {
  fail "$straps_in_span M6 straps cross the ring pin spans"
}

# Check signal routing layers
# The flow's settings and any routing in the database must stay on M1 to M7, the specification's top layer.
set limits [open signoff/hje.limits.toml]
set top_layer ""
foreach line [split [read $limits] \n] {
  regexp {^top_layer\s*=\s*"(M\d)"} $line -> top_layer
}
close $limits
if {$top_layer ne "M7"} {
  fail "the limits give top layer '$top_layer', where this check expects M7"
}
foreach script [glob flow/*.tcl constraints/*.tcl] {
  set file [open $script]
  set number 0
  foreach line [split [read $file] \n] {
    incr number
    if {[regexp {set_routing_layers.*-(signal|clock)\s+M(\d)-M(\d)} $line -> kind low high] && $high > 7} {
      fail "$script:$number routes $kind nets up to M$high"
    }
  }
  close $file
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] > 7} {
      incr high_wires
    }
  }
}
if {$high_wires} {
  fail "$high_wires route guides of signal nets lie above M7"
}

# Verdict
if {$failures} {
  puts "floorplan check: FAILED with $failures problems"
  exit 1
}
puts "floorplan check: PASSED"
