# Global route

source flow/common.tcl
load_stage 4_3_cts_repair both 1
set_routing_layers -signal M2-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Repair transitions
# On run K3's global routes 1,738 pins broke the 75 ps limit (454 ps worst), and run J's routed database had
# 3,855 pins over at SS at sign-off. Two causes were read there. The worst, _71972_/B, is on net _36746_, which
# an INVx1 drives from test_mode over 124 um: test_mode is held at 0 by case analysis, and repair_design skips a
# constant net, while sign-off still judges its transition. And setup repair removed buffers that slew repair
# had put on long nets (168 after the tree, 120 here): net72925 lost its BUFx12f and a BUFx24 drove 161 um.
# Slew is therefore repaired with test_mode's case analysis lifted, with margin for the routes' detours, and
# setup repair below may no longer remove buffers. The repair runs on placement parasitics before the global
# route: on global route parasitics every buffer that it inserts routes its nets again (one call had not ended
# its first pass after 28 minutes), and after a repair on placement parasitics with the routes in place, the
# setup repair crashed in the router's update of its changed nets (signal 11 in addDirtyNet).
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports test_mode]
detailed_placement

# Route
# The stock adjustment of 0.25 leaves room for the detailed router. On the horizontal layers M2 and M4 it is 0.12,
# because with 0.25 the staging read data overflowed them where it leaves the staging channels (883 in the
# trial route), and with 0.12 the trial route left 35. On M6 and M7 it is 0.05: the clock nets above the leaf
# buffers may use only those two layers, and with 0.12 and 0.25 their layer assignment left 631 and 646
# overflowing cells there (run 09); with 0.05 it left none (run 10). Overflow is allowed so that the congestion
# map is written, and the stage reports any that is left. Each extra pass takes about 90 s at this size.
set_global_routing_layer_adjustment M2-M7 0.25
foreach {layer adjustment} {M2 0.12 M4 0.12 M6 0.05 M7 0.05} {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access

# Drop the tree's non-default rules
# With the double-spaced root nets the router kept overflow for three rounds of ten passes, each round ending
# with some of the rules dropped. Dropping them all at the start routes in one round.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "grt: dropped the non-default rule of $ndr_nets nets"
file delete $flow_dir/5_1_congestion.rpt
global_route -congestion_iterations 10 -allow_congestion -verbose \
  -congestion_report_file $flow_dir/5_1_congestion.rpt

# Stop on overflow
# The router writes the congestion report only when some cell overflows. The database is saved first so that
# the congestion can be read, and overflow then stops the flow, since the detailed route would leave
# violations and take hours.
proc stop_on_overflow {} {
  global flow_dir
  if {![file exists $flow_dir/5_1_congestion.rpt]} {
    puts "grt: no congestion report, so no cell overflows"
    return
  }
  set channel [open $flow_dir/5_1_congestion.rpt]
  set overflow [regexp -all {violation type:} [read $channel]]
  close $channel
  save_stage 5_1_global_route
  error "grt: $overflow overflowing cells in the congestion report"
}
stop_on_overflow

# Repair on global route parasitics
# Setup read 145 ps worse on global route parasitics than on placement ones (run G, -249.3 against -104.3 ps),
# on weak drivers of nets that the router took a long way on the thin layers. Bounded at 500 iterations, a setup
# repair on run G's routes took 8 minutes and left -97.9 ps. Hold is repaired after it (802 buffers there), and
# the moved cells are legalized and their nets routed again, which left -103.6 ps and 1.2 ns of TNS.
estimate_parasitics -global_routing
hold_clock_cells 1
repair_timing -setup -setup_margin 0 -repair_tns 50 -max_iterations 500 -skip_buffer_removal
hold_clock_cells 0
# Hold is repaired with 5 ps of margin: run J met hold here (-1.2 ps) and missed it by 19.8 ps at FF on its
# routed parasitics, most of it ctl_clk to core_clk paths behind a 54 ps insertion gap that the tree now closes,
# and the routed repair mends hold only by flavor swaps.
repair_timing -hold -hold_margin 5 -max_buffer_percent 5

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/5_1_congestion.rpt
stop_on_overflow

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
