# The routed repair's wire check on a bad input: a routed database whose wires extraction has rewritten
# Usage: FLOW_DIR=DIR openroad -no_init -exit tests/vt_swap_bad/wires.tcl (reads DIR/5_2_detail_route.odb)
# Prints "vt_swap_bad: wires failed: ..." when the check stops on the rewritten wires, as it must; it needs a
# routed database, so it is not part of make ci.
source flow/common.tcl
source flow/vt_swap.tcl
load_stage 5_2_detail_route both 1
set codes [vt_wire_codes]
vt_check_wire_codes $codes
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
if {[catch {vt_check_wire_codes $codes} message]} {
  puts "vt_swap_bad: wires failed: $message"
} else {
  puts "vt_swap_bad: wires passed, which it must not"
  exit 1
}
