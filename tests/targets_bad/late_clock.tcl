# Late clock on one register

source scripts/targets/common.tcl

read_corner_views SS
set block [read_design]
check_macro_views $block
read_constraints SS

# Pick the first core_clk register
set target NULL
foreach pin [all_registers -clock_pins -rise_clock core_clk -edge_triggered] {
  set iterm [sta::sta_to_db_pin $pin]
  if {![[[$iterm getInst] getMaster] isBlock]} {
    set target $iterm
    break
  }
}
if {$target eq "NULL"} {
  error "no core_clk register to delay"
}

# Put twelve buffers in front of its clock pin
# Each BUFx2 adds about 15 ps at SS, so the register lands well over 80 ps behind the others.
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set location [[$target getInst] getLocation]
set net [$target getNet]
$target disconnect
for {set index 0} {$index < 12} {incr index} {
  set inst [odb::dbInst_create $block $buffer late_clock_buffer_$index]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set net [odb::dbNet_create $block late_clock_net_$index]
  [$inst findITerm Y] connect $net
}
$target connect $net
puts "late_clock: delayed [[$target getInst] getName] by 12 buffers"
write_db [required_setting TARGET_BAD]
