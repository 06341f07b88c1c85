# SLVT swap

source scripts/targets/common.tcl

set block [read_design]
set db [ord::get_db]

# Load the SLVT cells where the database has none
if {[$db findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}

# Swap counted cells to their SLVT twins until 40% are SLVT
set cells {}
foreach inst [$block getInsts] {
  if {[is_counted_cell [$inst getMaster]]} {
    lappend cells $inst
  }
}
set wanted [expr {int(0.4 * [llength $cells]) + 1}]
set slvt 0
foreach inst $cells {
  if {$slvt >= $wanted} {
    break
  }
  set name [[$inst getMaster] getName]
  if {[string match *_SL $name]} {
    incr slvt
    continue
  }
  set twin [$db findMaster [regsub {_(L|R)$} $name _SL]]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr slvt
  }
}
puts "slvt_swap: $slvt of [llength $cells] cells are SLVT"
write_db [required_setting TARGET_BAD]
