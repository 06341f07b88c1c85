# Timing repair on the routed design
# The repair runs in this session and the routing of the changed nets in a session of its own
# (flow/5_3_eco_route.tcl). In one session, with the extracted parasitics and the timing graph still held,
# the router passed 46 GB at 20% of its first pass and the kernel ended it (run H, 49.0 GB resident); the
# full detailed route alone peaked at 37.4 GB on 8 threads.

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

# Save for the routing session
# The changed nets keep their new global routes as guides in the database.
save_stage 5_3_eco_repaired
