# Extraction of the routed design for the routed repair
# A session of its own that saves no database: extract_parasitics rewrites the wires it reads and drops the
# router's patch shapes. On run J, the repair session extracted and then saved its database, and the saved
# wires held 983,200 wire codes against the detailed route's 5,293,032; its DEF had none of the 166,871 patch
# rectangles, so the GDS streamed from it broke V1.M2.EN.2 37,000 times and sign-off's LVS found 12 wires and
# pins of the database missing from it (runs/22_run_j_release.rst). The repair session reads this SPEF.

source flow/common.tcl
load_stage 5_2_route_eco both 1
set_routing_layers -signal M2-M7
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/5_3_eco_before.spef
