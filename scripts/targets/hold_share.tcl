# Hold buffer share

source [file dirname [info script]]/common.tcl

set block [read_design]
set limit_pct 10.0

# Match the hold buffers by name
# The resizer's hold repair names each buffer or delay cell it inserts hold followed by a number.
set pattern [optional_setting TARGET_HOLD_PATTERN {^hold[0-9]+$}]
set units [$block getDbUnitsPerMicron]

# Sum the standard cell and hold buffer areas
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_counted_cell $master]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
  set cell_area [expr {$cell_area + $area}]
  set name [lindex [split [$inst getName] /] end]
  if {[regexp $pattern $name]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr hold_masters [$master getName]
  }
}
if {$cell_area == 0.0} {
  error "the design has no standard cells"
}

# Report the masters used for hold
if {$hold_count > 0} {
  dict for {name count} $hold_masters {
    puts "  $name: $count"
  }
}

set share [expr {100.0 * $hold_area / $cell_area}]
report_value "standard cell area, without fill, decap and taps" [format "%.1f um2" $cell_area]
report_value "hold buffers named as $pattern" $hold_count
report_value "hold buffer area" [format "%.1f um2" $hold_area]
report_figure "hold buffer share of standard cell area" [format "%.2f %%" $share] "under $limit_pct %" \
  [expr {$share < $limit_pct}]
finish_check hold_share
