# Setup slack of the lane result queue's registers on a global-route database

# Usage: FLOW_DIR=FOLDER openroad -no_init -exit scripts/reports/queue_slack.tcl
# Loads FOLDER/5_1_global_route.odb as the flow's stages do (slow views, the flow's SDC, propagated clocks),
# estimates the parasitics from the global routes and prints the worst setup slack into each group of
# registers below, then the worst slack and total negative slack of the design and every endpoint that
# misses. Global-route parasitics are not sign-off parasitics: this compares layouts before the detailed
# route. A group with no register prints "absent" (judge_* exists only in the RTL from a325209 on).
source flow/common.tcl
load_stage 5_1_global_route slow 1
estimate_parasitics -global_routing
foreach pattern {waiting_tail waiting_count claim_count result_space judge_ heap_used probe_candidate} {
  set pins [get_pins -hierarchical "*${pattern}*/D"]
  if {[llength $pins] == 0} {
    puts "queue_slack: $pattern absent"
    continue
  }
  set path [lindex [find_timing_paths -to $pins -group_path_count 1 -path_delay max] 0]
  puts [format "queue_slack: %-16s %8.1f ps  %s" $pattern [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}
report_tns
report_wns
set count 0
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
  incr count
  puts [format "queue_slack: miss %7.1f ps  %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
puts "queue_slack: $count endpoints miss"
