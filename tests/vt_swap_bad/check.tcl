# The routed repair's own checks, on good and bad inputs
# VT_CASE picks the case: good, shape (an SL abstract whose pin differs), cell (an instance given another cell),
# moved (an instance moved), added (an instance added). Each prints "vt_swap_bad: CASE passed" or the error.
source flow/vt_swap.tcl
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
set case $::env(VT_CASE)
set db [ord::get_db]
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef [expr {$case eq "shape" ? $::env(VT_BAD_LEF) : "$lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef"}]

# A small block with two cells
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip check]
foreach {name master x} {u0 AND2x2_ASAP7_75t_R 0 u1 BUFx2_ASAP7_75t_L 2160} {
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation $x 0
  $inst setPlacementStatus PLACED
}

if {[catch {
  check_flavor_abstracts
  set record [vt_record_instances]
  # A flavor swap is allowed in every case
  [$block findInst u0] swapMaster [$db findMaster AND2x2_ASAP7_75t_SL]
  switch $case {
    cell {
      [$block findInst u1] swapMaster [$db findMaster BUFx4_ASAP7_75t_L]
    }
    moved {
      [$block findInst u1] setLocation 2214 0
    }
    added {
      odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] u2
    }
  }
  puts "vt_swap_bad: [vt_check_only_flavors $record] flavor swaps"
} message]} {
  puts "vt_swap_bad: $case failed: $message"
} else {
  puts "vt_swap_bad: $case passed"
}
