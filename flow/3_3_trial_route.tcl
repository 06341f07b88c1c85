# Trial global route

source flow/common.tcl
load_stage 3_2_detail_place

# Routing layers
# The adjustments are those of the global route stage, which explains them.
set_routing_layers -signal M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
foreach layer {M2 M4 M6} {
  set_global_routing_layer_adjustment $layer 0.12
}

# Route
# Overflow is allowed here, because the congestion map is what this stage is for. Five extra passes show where
# the overflow stays. Thirty took two minutes a pass at this size without clearing it.
global_route -congestion_iterations 5 -allow_congestion -verbose \
  -congestion_report_file $flow_dir/3_3_congestion.rpt

# Report
estimate_parasitics -global_routing
report_tns
report_wns

save_stage 3_3_trial_route
