# Timing repair on the routed design, by threshold voltage swaps
# The repair swaps cells between the platform's three flavors, whose abstracts differ only in their implant
# layers (flow/vt_swap.tcl checks every triplet first), so every wire stays as routed and the database needs no
# new route. A repair that adds or resizes cells needs its changed nets routed, and on run J that route did not
# fit: routing the 9,047 changed nets among the others' wires passed 43 GB at 20% of the first pass on 8
# threads, 1.6 times the full route at that point, and a trial with the wired nets' guides cleared was no
# smaller (17.8 GB at 10%); rerouting the whole design fitted (2:55, 39.1 GB) but moved every clock wire and
# left setup at -175.3 ps (runs/21_run_j.rst). So the hold and slew repairs that need buffers are left to the
# stages before detailed routing, and what is left at this stage is listed from its report.

source flow/common.tcl
source flow/vt_swap.tcl
load_stage 5_2_route_eco both 1
set block [ord::get_db_block]
set_routing_layers -signal M2-M7

# Read the routed parasitics
# They come from flow/5_3_extract.tcl, a session of its own, since extraction rewrites the wires it reads.
# The wires are counted here and again before the database is saved.
set wire_codes [vt_wire_codes]
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/5_3_eco_before.spef
}
puts "eco: before repair"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_flavors eco_before

check_flavor_abstracts

# Record every instance's master and place
set before [vt_record_instances]

# Give the tree's cells back their flavor
# The tree and its balance are built of LVT cells. Setup repair after global routing swapped the whole clock
# path from the port to one lane gate's driver to SLVT (run J: 15 cells, from core_clk_port_buffer to
# gate_clock_driver_248), which clocked that branch's gates about 60 ps before the others and made the gate's
# own enable check 84 ps short. The tree's cells go back to LVT here; the swaps below touch no cell that
# drives a clock net.
set reverted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(clkbuf_|delaybuf_|clock_delay_|gate_clock_driver_|macro_clock_buffer_)|_port_buffer$} $name]} {
    continue
  }
  set split [vt_split [[$inst getMaster] getName]]
  if {$split ne "" && [lindex $split 1] ne "L"} {
    replace_cell $name [lindex $split 0]L
    incr reverted
  }
}
puts "eco: $reverted clock tree cells back to LVT"
sta::delays_invalid
report_worst_slack -max
report_worst_slack -min

# Swap for setup, then for hold, then for setup again
# Setup swaps go one flavor faster on the failing setup paths and are undone where the cell's hold slack
# ends negative and worse. Hold swaps go one flavor slower on the failing hold paths, only on cells with more
# than 8 ps of setup slack, and are undone where that slack ends under 2 ps. SLVT stays under 25% of the
# standard cells, against the specification's 28%. In a trial on run J's route (build/vt_trial) this took
# setup from -58.7 ps to -15.8 ps and the failing hold endpoints from 926 to 221 (worst -18.8 ps).
vt_report
vt_swap_repair max 10 2000 0 0 0.25

# Swap the clock gates whose enable still misses
# After run L's setup swaps 31 of the 32 failing endpoints were clock gate enables, with no data cell left to
# speed up, and the gates are RVT cells as the RTL instantiates them. Two rounds take a gate to SLVT at most.
for {set round 0} {$round < 2} {incr round} {
  if {[vt_swap_gates 2000 0.25] == 0} {
    break
  }
}
vt_report

vt_swap_repair min 8 5000 8.0 2.0 0.25
vt_swap_repair max 6 2000 0 0 0.25

# Swap the drivers of nets over the transition limit
# The routes leave pins over 75 ps that the repairs before routing did not see (run K11's sign-off: 2,834 at
# SS, most of them 75 to 90 ps). In a trial on run K11's routed database with the sign-off's SS parasitics,
# moving the 1,241 signal drivers of those nets that were not yet SLVT to SLVT left 1,624 pins over, with setup
# unchanged. Each pass goes one flavor faster, and hold is mended after.
for {set pass 0} {$pass < 2} {incr pass} {
  if {[vt_swap_slew_pass 0.25] == 0} {
    break
  }
}
vt_swap_repair min 2 5000 8.0 2.0 0.25

# Check that only flavors changed and that every wire is as routed
set swapped [vt_check_only_flavors $before]
vt_check_wire_codes $wire_codes
puts "eco: $swapped cells changed flavor, none added, removed or moved"

puts "eco: after repair"
sta::delays_invalid
vt_report
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1
report_checks -path_delay min -corner slow -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -violators > $flow_dir/5_3_eco_slew.rpt
report_flavors eco

save_stage 5_3_eco
