# Parasitics of the routed block

set view_dir $::env(VIEW_DIR)
set flow_dir $::env(FLOW_DIR)
set_thread_count 4
read_db $flow_dir/6_final.odb

# Extract once for every corner
# The platform has one set of extraction rules, so the same parasitics serve SS, TT and FF.
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $view_dir/hje_ss.spef
puts "views: wrote $view_dir/hje_ss.spef"
