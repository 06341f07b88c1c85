# Global route

source flow/common.tcl
load_stage 4_3_cts_repair both 1
set_routing_layers -signal M2-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Route
# The stock adjustment of 0.25 leaves room for the detailed router. On the horizontal layers M2, M4 and M6 it
# is 0.12, because with 0.25 the staging read data overflowed them where it leaves the staging channels
# (883 in the trial route), and with 0.12 the trial route left 35. Overflow is allowed so that the congestion
# map is written, and the stage fails below if any is left. Each extra pass takes about 90 s at this size.
set_global_routing_layer_adjustment M2-M7 0.25
foreach layer {M2 M4 M6} {
  set_global_routing_layer_adjustment $layer 0.12
}
pin_access
global_route -congestion_iterations 10 -allow_congestion -verbose \
  -congestion_report_file $flow_dir/5_1_congestion.rpt

# Repair slew and load on routed parasitics
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/5_1_congestion_repair_design.rpt

# Repair setup, then hold
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -repair_tns 50 -max_passes 200
repair_timing -hold -hold_margin 5 -max_buffer_percent 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/5_1_congestion_repair_timing.rpt

# Repair antennas
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
check_antennas -report_file $flow_dir/5_1_antennas.log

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

# Fail on overflow
# The congestion report lists every overflowing cell, so an empty report means none is left.
set overflow 0
foreach report [glob $flow_dir/5_1_congestion*.rpt] {
  set channel [open $report]
  set lines [llength [split [string trim [read $channel]] "\n"]]
  close $channel
  if {[file size $report] > 0} {
    puts "grt: $report has $lines lines"
    incr overflow $lines
  }
}
if {$overflow > 0} {
  error "grt: overflow is left, so detailed routing would not converge"
}
