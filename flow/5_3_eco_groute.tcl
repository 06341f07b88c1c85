# Global routing of the nets that the routed repair changed
# The routing of the repair's changes has three sessions: this global route, the detailed route
# (flow/5_3_eco_droute.tcl) and the extraction (flow/5_3_eco_route.tcl). With the global route in the same
# session, the detailed router passed 43 GB at 20% of its first pass on 8 threads and was stopped (run J),
# where the full detailed route had peaked at 39.1 GB.

source flow/common.tcl
load_stage 5_3_eco_repaired both 1
set block [ord::get_db_block]
set_routing_layers -signal M2-M7

# Route globally
# Every net gets a new global route with the global route stage's settings, and the detailed router then
# routes only the nets without wires along theirs.
set_global_routing_layer_adjustment M2-M7 0.25
foreach {layer adjustment} {M2 0.12 M4 0.12 M6 0.05 M7 0.05} {
  set_global_routing_layer_adjustment $layer $adjustment
}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
file delete $flow_dir/5_3_congestion.rpt
global_route -congestion_iterations 10 -allow_congestion -verbose \
  -congestion_report_file $flow_dir/5_3_congestion.rpt
if {[file exists $flow_dir/5_3_congestion.rpt]} {
  set channel [open $flow_dir/5_3_congestion.rpt]
  puts "eco: [regexp -all {violation type:} [read $channel]] overflowing cells in the global route"
  close $channel
}

# Check that every unrouted net has its global route
set unguided 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1
      && [llength [$net getGuides]] == 0} {
    incr unguided
  }
}
if {$unguided > 0} {
  error "eco: $unguided changed nets have no guides in the repaired database"
}

save_stage 5_3_eco_groute
