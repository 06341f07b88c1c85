# Timing repair on the global routes
# A session of its own: after the branch balance and the driver sizing with their incremental routes, the
# repair in the same session stopped at once on EST-0104 (inconsistent parasitics state, run K14).

source flow/common.tcl
load_stage 5_1_route_balance both 1
set_routing_layers -signal M2-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
source flow/route_overflow.tcl
if {![grt::have_routes]} {
  error "grt: 5_1_route_balance.odb has no global routes"
}

# Repair on global route parasitics
# Setup read 145 ps worse on global route parasitics than on placement ones (run G, -249.3 against -104.3 ps),
# on weak drivers of nets that the router took a long way on the thin layers. Bounded at 500 iterations, a setup
# repair on run G's routes took 8 minutes and left -97.9 ps. Hold is repaired after it (802 buffers there), and
# the moved cells are legalized and their nets routed again, which left -103.6 ps and 1.2 ns of TNS.
estimate_parasitics -global_routing
hold_clock_cells 1
repair_timing -setup -setup_margin 0 -repair_tns 50 -max_iterations 500 -skip_buffer_removal
hold_clock_cells 0

# Let hold repair use the hold buffers (flow/4_3_cts_repair.tcl says why)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Hold is repaired with 5 ps of margin, and then with 15 ps on the paths that lose hold on the routes. Run K11
# met hold here (+2.47 ps) and missed it by 6.4 ps at FF at sign-off, on 53 ring_in inputs and one lane path;
# run K6 missed it by 12.8 ps on 66 ring_in and 15 other inputs and 9 ctl_clk to core_clk crossings. The routed
# repair mends hold only by flavor swaps. A margin of 15 ps everywhere found 11,545 endpoints to repair here
# (run K12) and had not ended after two hours, so the second pass sees only the paths from the input ports and
# from ctl_clk registers to core_clk: every other path's hold is set false for that pass alone, and the
# exceptions are taken off after it.
repair_timing -hold -hold_margin 5 -max_buffer_percent 5
set hold_only_from [all_registers -clock core_clk]
set hold_only_ring [all_registers -clock ring_clk]
set hold_only_ctl [all_registers -clock ctl_clk]
set_false_path -hold -from $hold_only_from
set_false_path -hold -from $hold_only_ring
set_false_path -hold -from $hold_only_ctl -to [get_clocks ctl_clk]
repair_timing -hold -hold_margin 15 -max_buffer_percent 5
unset_path_exceptions -hold -from $hold_only_from
unset_path_exceptions -hold -from $hold_only_ring
unset_path_exceptions -hold -from $hold_only_ctl -to [get_clocks ctl_clk]

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/5_1_congestion.rpt
stop_on_overflow 5_1_global_route

# Check antennas
# The ASAP7 technology LEF has no antenna rules and the platform no diode cell, so there is nothing to repair.
# A repair_antennas call here left the database without global routes (EST-0005 afterwards).
check_antennas -report_file $flow_dir/5_1_antennas.log
if {![grt::have_routes]} {
  error "grt: the database lost its global routes"
}

# Report
estimate_parasitics -global_routing
report_design_area
report_tns
report_wns
report_worst_slack -min
foreach clock {core_clk ctl_clk ring_clk} {
  puts "worst path to $clock"
  report_checks -path_delay max -to [all_registers -clock $clock -data_pins] -format full_clock_expanded -digits 1
}
report_checks -path_delay min -corner fast -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_flavors route

# Connect the new cells' supplies
global_connect
save_stage 5_1_global_route
