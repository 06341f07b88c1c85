# Detailed route

source flow/common.tcl
load_stage 5_1_global_route both 1
set_routing_layers -signal M2-M7
if {![grt::have_routes]} {
  error "drt: the database has no global routes"
}

# Route
# The seed and thread count are fixed, so that a run repeats exactly.
set_thread_count 8
detailed_route \
  -output_drc $flow_dir/5_2_route_drc.rpt \
  -output_maze $flow_dir/5_2_maze.log \
  -or_seed 42 \
  -drc_report_iter_step 5 \
  -verbose 1

# Repair antennas
# Each round adds diodes and routes the touched nets again.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $flow_dir/5_2_route_drc.rpt -or_seed 42 -verbose 1
}
check_antennas -report_file $flow_dir/5_2_antennas.log
if {![design_is_routed]} {
  error "drt: some nets are not routed"
}

save_stage 5_2_detail_route
