# Detailed placement

source flow/common.tcl
load_stage 3_1_global_place
set_routing_layers -signal M2-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Repair setup
# Repair targets the worst paths only. Hold is left to the clock tree stage, where clocks are propagated.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 0 -max_passes 200

# Repair slew again
# Removing buffers for timing can leave long nets over the grade's transition limit.
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
check_placement -verbose

# Report timing per clock
estimate_parasitics -placement
report_design_area
report_tns
report_wns
foreach clock {core_clk ctl_clk ring_clk} {
  puts "worst path to $clock"
  report_checks -path_delay max -to [all_registers -clock $clock -data_pins] -format full_clock_expanded -fields {fanout cap slew} -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_flavors place

# Connect the new cells' supplies
global_connect

save_stage 3_2_detail_place
