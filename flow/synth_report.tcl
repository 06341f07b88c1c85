# Synthesis cell count

source flow/common.tcl
read_db $flow_dir/1_synth.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Count cells and macros
set cells 0
set area 0.0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "synth: %d cells without macros, %.1f um2, %d macros" $cells $area $macros]
report_flavors synth
if {$macros != 21} {
  error "synth: expected 21 macros, found $macros"
}
