# Scan flip-flop replacement

source flow/common.tcl
read_slow_views
read_db $flow_dir/1_synth.odb
set db [ord::get_db]
set block [ord::get_db_block]

# Find scan_en
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en drives nothing, so scan enables cannot be connected"
}

# Replace each flip-flop by its scan twin
# The replacement keeps the instance name, so the register names of the netlist survive. SI is tied to the
# flop's own QN until the chains are stitched, so that no input floats and function is unchanged while SE is low.
set replaced 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} $name -> size flavor]} {
    continue
  }
  set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavor]
  if {$twin eq "NULL"} {
    error "no scan twin for $name"
  }
  set inst_name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block ${inst_name}_qn]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $inst_name]
  foreach pin {CLK D QN} {
    [$scan_inst findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  incr replaced
}
puts "scan: replaced $replaced flip-flops"

# Check that no plain flip-flop is left
set plain 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    puts "scan: plain flip-flop left: [$inst getName] ([[$inst getMaster] getName])"
    incr plain
  }
}
if {$plain > 0 || $replaced == 0} {
  error "scan: $plain plain flip-flops left after replacing $replaced"
}

save_stage 2_1_scan
