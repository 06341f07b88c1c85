# Timing repair after the clock tree

source flow/common.tcl
load_stage 4_2_cts both 1
set_routing_layers -signal M2-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
estimate_parasitics -placement

# Repair slew
# The scan links and the scan_out nets are made after placement's slew repair. Links that jump between gate
# groups or domains ran up to 1 ns of transition (run B's sign-off, 4,121 pins over 75 ps at SS).
repair_design -slew_margin 10 -cap_margin 10

# Repair setup, then hold
# Setup is repaired at the slow corner and hold at the fast one, over the 10 ps hold uncertainty. With scan_en
# free, about 15,000 scan links miss hold at FF, so hold repair can reach its buffer limit (RSZ-0060). The
# buffers it has placed by then stay, and what is left is reported below.
hold_clock_cells 1
repair_timing -setup -setup_margin 0 -repair_tns 50 -max_passes 200
hold_clock_cells 0
# Let hold repair use the hold buffers
# Hold repair takes the one buffer with the most delay per area. Among the cells that the flow otherwise uses
# that is BUFx2, 16 to 19 ps at FF, so an input that needs 25 ps takes two or three. HB4xp67 gives 34 to 38 ps
# at FF in 70% of the area of two BUFx2. Run K14's detailed route left most of its violations in the squares
# at the ring input pins and at the south key pins, which held 1,534 and 1,847 hold buffers. The ban on these
# weak cells is lifted only here, just before the hold repair that ends the session's resizing.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
if {[catch {repair_timing -hold -hold_margin 0 -max_buffer_percent 20} message]} {
  puts "cts: hold repair stopped: $message"
}
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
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
report_flavors cts

# Connect the new cells' supplies
global_connect

save_stage 4_3_cts_repair
