# Detailed route

source flow/common.tcl
load_stage 5_1_global_route both 1
set_routing_layers -signal M2-M7
if {![grt::have_routes]} {
  error "drt: the database has no global routes"
}

# Route
# The seed and thread count are fixed, so that a run repeats exactly. At about 100,000 cells the first pass
# took 43 minutes and 35 GB on 8 threads (run 09), so the passes are bounded, and the violations that are
# left then are written to the report and listed. A report is written after every pass, so that the first
# pass's violations can be placed on the layout (pin access at the macros, channels, follow-pins). The bound
# is 40: run K6's route still fell through its last passes (38, 38, 38, 17, 11, 5), each of 1 to 3.5
# minutes, and stopped at 20 with 5 violations beside the ring input pins. A second detailed route of the
# violating nets alone on the routed database is no way out: it redid the first pass over the whole die
# (16.6 GB at 10%).
set_thread_count 8
detailed_route \
  -output_drc $flow_dir/5_2_route_drc.rpt \
  -or_seed 42 \
  -droute_end_iter 40 \
  -drc_report_iter_step 1 \
  -verbose 1

# Repair antennas
# Each round adds diodes and routes the touched nets again.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $flow_dir/5_2_route_drc.rpt -or_seed 42 -verbose 1
}
check_antennas -report_file $flow_dir/5_2_antennas.log

# Save, then judge
# The database is written before the checks, so that a route that ends with opens is still there to read.
save_stage 5_2_detail_route
set channel [open $flow_dir/5_2_route_drc.rpt]
set violations [regexp -all {violation type:} [read $channel]]
close $channel
puts "drt: $violations violations left in $flow_dir/5_2_route_drc.rpt"
if {![design_is_routed]} {
  error "drt: some nets are not routed"
}
