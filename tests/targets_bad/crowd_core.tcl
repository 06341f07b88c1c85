# Crowded core

source scripts/targets/common.tcl

set block [read_design]
set units [$block getDbUnitsPerMicron]

# Find the largest master in use
set largest NULL
set largest_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight])}]
  if {$area > $largest_area} {
    set largest $master
    set largest_area $area
  }
}

# Stack copies at the core origin until the core is 70% full
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy])}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_SPACER"} {
    set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
  }
}
set copies 0
while {$used < 0.7 * $core_area} {
  set inst [odb::dbInst_create $block $largest crowd_copy_$copies]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
  set used [expr {$used + $largest_area}]
  incr copies
}
puts "crowd_core: added $copies copies of [$largest getName]"
write_db [required_setting TARGET_BAD]
