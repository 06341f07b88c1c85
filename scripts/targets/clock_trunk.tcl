# Clock trunk layers

source [file dirname [info script]]/common.tcl

read_corner_views SS
set block [read_design]
check_macro_views $block
read_constraints SS

# Set the rule
# A trunk net is a clock net with any load that is not a register or macro clock pin, so it feeds a buffer, an
# inverter or a clock gate. Its wires must stay on M6 and M7. Below M6 only pin access is allowed, which is a
# shape or via lying wholly within 1 um of one of the net's own pins.
set lowest_trunk_layer M6
set access_margin_um 1.0
set units [$block getDbUnitsPerMicron]
set margin [expr {round($access_margin_um * $units)}]
set tech [[ord::get_db] getTech]
set trunk_level [[$tech findLayer $lowest_trunk_layer] getRoutingLevel]

# Find the pin boxes of a net, grown by the access margin
proc pin_boxes {net margin} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  return $boxes
}

proc inside_any {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box left bottom right top
    if {$x0 >= $left && $y0 >= $bottom && $x1 <= $right && $y1 <= $top} {
      return 1
    }
  }
  return 0
}

# Tell a driving cell from a dummy load
# Clock tree synthesis hangs buffers with open outputs on leaf nets to balance their load. Those end the tree.
proc drives_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# Collect the register and macro clock pins
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL"} {
    set sink([$iterm getId]) 1
  }
}

# Sort the clock nets into trunk and leaf nets
set trunk_nets {}
set leaf_count 0
foreach net [sta::find_all_clk_nets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set trunk 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![info exists sink([$iterm getId])] && [drives_net [$iterm getInst]]} {
      set trunk 1
      break
    }
  }
  if {$trunk} {
    lappend trunk_nets $net
  } else {
    incr leaf_count
  }
}
if {[llength $trunk_nets] == 0} {
  error "no clock trunk net found"
}
puts "clock nets: [llength $trunk_nets] trunk, $leaf_count leaf"

# Walk the wires of every trunk net
set unrouted {}
set offenders {}
set upper_length 0
set lower_length 0
set access_shapes 0
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach net $trunk_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend unrouted [$net getName]
    continue
  }
  set boxes [pin_boxes $net $margin]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $shape]} {
      set geometry [$shape cget -shape]
      if {[$geometry isVia]} {
        set via [$geometry getTechVia]
        if {$via eq "NULL"} {
          set via [$geometry getVia]
        }
        set layer [$via getBottomLayer]
        set length 0
      } else {
        set layer [$geometry getTechLayer]
        set length [expr {max([$geometry getDX], [$geometry getDY])}]
      }
      if {[$layer getRoutingLevel] >= $trunk_level} {
        set upper_length [expr {$upper_length + $length}]
        continue
      }
      set lower_length [expr {$lower_length + $length}]
      if {[inside_any $boxes [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]} {
        incr access_shapes
        continue
      }
      dict lappend offenders [$net getName] [format "%s %s %.2f x %.2f um at (%.2f, %.2f)" [$layer getName] \
        [expr {[$geometry isVia] ? "via" : "wire"}] [expr {[$geometry getDX] / double($units)}] \
        [expr {[$geometry getDY] / double($units)}] [expr {[$geometry xMin] / double($units)}] \
        [expr {[$geometry yMin] / double($units)}]]
    }
  }
}

# List the offending nets
dict for {name places} $offenders {
  puts "  $name: [llength $places] shapes below $lowest_trunk_layer away from pins, first [lindex $places 0]"
}

report_value "trunk wire on $lowest_trunk_layer and above" [format "%.1f um" [expr {$upper_length / double($units)}]]
report_value "trunk wire below $lowest_trunk_layer, pin access included" \
  [format "%.1f um" [expr {$lower_length / double($units)}]]
report_value "pin access shapes within $access_margin_um um of a pin" $access_shapes
report_figure "trunk nets without routing" [llength $unrouted] 0 [expr {[llength $unrouted] == 0}]
report_figure "trunk nets with wire below $lowest_trunk_layer" [dict size $offenders] 0 \
  [expr {[dict size $offenders] == 0}]
finish_check clock_trunk
