# Detailed placement

source flow/common.tcl
load_stage 3_1_global_place
set_routing_layers -signal M2-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set block [ord::get_db_block]

# Split the wide clock gates
# The lane gates hold up to 346 registers across the whole lane band, and the tree under one gate then spread
# its registers' arrivals by up to 154 ps (run 07). Every gate with more than 80 registers is cut into copies
# of at most 64 registers each, at the centre of their group, here rather than at the tree, so that the
# copies' enable nets are buffered and repaired with the rest of the design.
# A smaller gate is cut only where its registers lie in groups more than 20 um apart: each heap bank's command
# gate clocks 5 registers beside its macro and 9 about 95 um away (run K6's placement), and on global routes
# those leaves arrived up to 85 ps after the register median (run K10), which alone broke the skew limit.
source flow/gate_split.tcl
set split_gates 0
set copies 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set size [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] > 81 ? 64 : 81}]
  set added [split_gate $inst $size]
  if {$added > 0} {
    incr copies $added
    incr split_gates
  }
}
puts "place: split $split_gates clock gates into $copies more copies"

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Repair slew
# Slew goes first, because its buffers on long nets cost delay that setup repair must then see. Run B repaired
# setup to +0.9 ps and then lost 92 ps to 828 slew buffers placed after it.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# Repair setup
# Repair targets the worst paths only. Hold is left to the clock tree stage, where clocks are propagated.
repair_timing -setup -setup_margin 0 -repair_tns 0 -max_passes 200
detailed_placement
check_placement -verbose

# Report timing per clock
estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1
foreach clock {core_clk ctl_clk ring_clk} {
  puts "worst path to $clock"
  report_checks -path_delay max -to [all_registers -clock $clock -data_pins] -format full_clock_expanded -fields {fanout cap slew} -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_flavors place

# Connect the new cells' supplies
global_connect

save_stage 3_2_detail_place
