# Detailed routing after the routed repair
# A session of its own after the global route (flow/5_3_eco_groute.tcl), as the full detailed route's
# session was. Routing only the changed nets among the others' wires took more memory than a full route: with
# 9,047 changed nets, and the global route in the same session, the router passed 43 GB at 20% of its first
# pass on 8 threads (run J), 1.6 times the full route's 26.6 GB at that point, and was stopped before the
# machine's 47 GB ran out. So every signal wire is removed and the whole design is routed again along the
# guides, as the full detailed route was (39.1 GB peak on 8 threads, run J).

source flow/common.tcl
load_stage 5_3_eco_groute both 1
set block [ord::get_db_block]
set_routing_layers -signal M2-M7

# Route every signal net
set removed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
puts "eco: removed the wires of $removed nets"
set unguided 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] > 1 && [llength [$net getGuides]] == 0} {
    incr unguided
  }
}
if {$unguided > 0} {
  error "eco: $unguided nets have no guides"
}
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

save_stage 5_3_eco_droute
