# Extraction and report of the routed repair's result
# The global and detailed routes of the repair's changes run in sessions of their own
# (flow/5_3_eco_groute.tcl, flow/5_3_eco_droute.tcl).

source flow/common.tcl
load_stage 5_3_eco_droute both 1
set block [ord::get_db_block]
set_routing_layers -signal M2-M7
define_process_corner -ext_model_index 0 X

# Report on the new wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/5_3_eco_after.spef
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/5_3_eco_after.spef
}
puts "eco: after repair"
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1
report_flavors eco

# Save, then judge
save_stage 5_3_eco
set channel [open $flow_dir/5_3_eco_drc.rpt]
set violations [regexp -all {violation type:} [read $channel]]
close $channel
puts "eco: $violations routing violations left in $flow_dir/5_3_eco_drc.rpt"
