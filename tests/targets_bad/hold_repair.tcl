# Hold repair with a large margin

source scripts/targets/common.tcl

read_corner_views FF
set block [read_design]
check_macro_views $block
read_constraints FF
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair hold 200 ps past need
# The resizer then fills every short path with its own hold buffers, named as in the flow.
repair_timing -hold -hold_margin 200 -max_buffer_percent 100
write_db [required_setting TARGET_BAD]
