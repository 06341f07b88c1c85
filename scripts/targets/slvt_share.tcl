# SLVT share

source [file dirname [info script]]/common.tcl

set block [read_design]
set limit_pct 28.0

# Count the standard cells by threshold voltage
# Fill, decap and tap cells are not counted, because they carry no logic and their flavour is the flow's choice.
set counted 0
set slvt 0
set spacers 0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_counted_cell $master]} {
    incr counted
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  } elseif {[$master getType] eq "CORE_SPACER"} {
    incr spacers
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
  }
}
if {$counted == 0} {
  error "the design has no standard cells"
}

set share [expr {100.0 * $slvt / $counted}]
report_value "fill and decap cells, not counted" $spacers
report_value "tap cells, not counted" $taps
report_value "standard cells counted" $counted
report_value "cells whose master ends in _SL" $slvt
report_figure "SLVT share of standard cells" [format "%.2f %%" $share] "$limit_pct %" \
  [expr {$share <= $limit_pct}]
finish_check slvt_share
