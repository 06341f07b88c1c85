# Timing repair on the routed design

source flow/common.tcl
load_stage 5_2_detail_route both 1
set block [ord::get_db_block]
set_routing_layers -signal M2-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Extract the routed parasitics
# One extraction with the platform's rules serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/5_3_eco_before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/5_3_eco_before.spef
}
puts "eco: before repair"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# Record each net's pins and their places
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@$x,$y,[[$iterm getInst] getOrient]"
  }
  return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_pins $net]
  }
}

# Repair hold, then setup
# Hold is repaired at the fast corner on the extracted parasitics. Setup repair then keeps the hold slack
# that it finds.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_timing -hold -hold_margin 0 -max_buffer_percent 20
repair_timing -setup -repair_tns 0 -max_passes 20

# Legalize the new and resized cells
# Every other cell is locked, so that legalization moves no routed cell.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Remove the wires of every net whose pins changed or moved
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
puts "eco: $changed nets changed"
global_route -end_incremental

# Route the changed nets
set_thread_count 8
detailed_route \
  -output_drc $flow_dir/5_3_eco_drc.rpt \
  -or_seed 42 \
  -droute_end_iter 20 \
  -verbose 1

# Repair antennas on the rerouted nets
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $flow_dir/5_3_eco_drc.rpt -or_seed 42 -verbose 1
}
check_antennas -report_file $flow_dir/5_3_antennas.log
global_connect

# Report on the new wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/5_3_eco_after.spef
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/5_3_eco_after.spef
}
puts "eco: after repair"
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1
report_flavors eco

# Save, then judge
save_stage 5_3_eco
set channel [open $flow_dir/5_3_eco_drc.rpt]
set violations [regexp -all {violation type:} [read $channel]]
close $channel
puts "eco: $violations routing violations left in $flow_dir/5_3_eco_drc.rpt"
