# Outline utilization

source [file dirname [info script]]/common.tcl

set block [read_design]
set lowest_pct [optional_setting TARGET_UTIL_MIN 45.0]
set highest_pct [optional_setting TARGET_UTIL_MAX 60.0]
set units [$block getDbUnitsPerMicron]

# Sum the placed area
# Taps stand in the rows like any cell and are counted. Fill and decap cells only take what is left, so they
# are not.
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match CORE* [$master getType]] && [$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Measure the core
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($units * $units)}]
if {$core_area <= 0.0} {
  error "the design has no core area"
}

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
report_value "core" [format "%.2f x %.2f um" [expr {[$core dx] / double($units)}] [expr {[$core dy] / double($units)}]]
report_value "core area" [format "%.0f um2" $core_area]
report_value "standard cells and taps" [format "%.0f um2" $cell_area]
report_value "macros" [format "%.0f um2" $macro_area]
report_figure "unplaced instances" $unplaced 0 [expr {$unplaced == 0}]
report_figure "utilization of the core" [format "%.1f %%" $utilization] "$lowest_pct to $highest_pct %" \
  [expr {$utilization >= $lowest_pct && $utilization <= $highest_pct}]
finish_check utilization
