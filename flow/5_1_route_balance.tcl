# Global route and clock balance

source flow/common.tcl
load_stage 4_3_cts_repair both 1
set_routing_layers -signal M2-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Repair transitions
# On run K3's global routes 1,738 pins broke the 75 ps limit (454 ps worst), and run J's routed database had
# 3,855 pins over at SS at sign-off. Two causes were read there. The worst, _71972_/B, is on net _36746_, which
# an INVx1 drives from test_mode over 124 um: test_mode is held at 0 by case analysis, and repair_design skips a
# constant net, while sign-off still judges its transition. And setup repair removed buffers that slew repair
# had put on long nets (168 after the tree, 120 here): net72925 lost its BUFx12f and a BUFx24 drove 161 um.
# Slew is therefore repaired with test_mode's case analysis lifted, with margin for the routes' detours, and
# setup repair below may no longer remove buffers. The repair runs on placement parasitics before the global
# route: on global route parasitics every buffer that it inserts routes its nets again (one call had not ended
# its first pass after 28 minutes), and after a repair on placement parasitics with the routes in place, the
# setup repair crashed in the router's update of its changed nets (signal 11 in addDirtyNet).
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports test_mode]
detailed_placement

# Route
# The stock adjustment of 0.25 leaves room for the detailed router. On the horizontal layers M2 and M4 it is 0.12,
# because with 0.25 the staging read data overflowed them where it leaves the staging channels (883 in the
# trial route), and with 0.12 the trial route left 35. On M6 and M7 it is 0.05: the clock nets above the leaf
# buffers may use only those two layers, and with 0.12 and 0.25 their layer assignment left 631 and 646
# overflowing cells there (run 09); with 0.05 it left none (run 10). Overflow is allowed so that the congestion
# map is written, and the stage reports any that is left. Each extra pass takes about 90 s at this size.
set_global_routing_layer_adjustment M2-M7 0.25
foreach {layer adjustment} {M2 0.12 M4 0.12 M6 0.05 M7 0.05} {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access

# Drop the tree's non-default rules
# With the double-spaced root nets the router kept overflow for three rounds of ten passes, each round ending
# with some of the rules dropped. Dropping them all at the start routes in one round.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "grt: dropped the non-default rule of $ndr_nets nets"
file delete $flow_dir/5_1_congestion.rpt
global_route -congestion_iterations 10 -allow_congestion -verbose \
  -congestion_report_file $flow_dir/5_1_congestion.rpt

# Stop on overflow
source flow/route_overflow.tcl
stop_on_overflow 5_1_route_balance

# Balance the gated branches again
# The tree stage balances core_clk's branches on placement parasitics, which give every clock net M6's unit
# values, while the leaf nets are routed on the signal layers. On run K11 the gates' register means spread over
# 36 ps on placement parasitics, 56 ps at global route and 64 ps on the routed parasitics, and the worst setup
# path at global route was launched 79 ps after its capture clock. The spread that the routes add after global
# route was within 16 ps for every gate. So each branch is moved here, before any timing repair, by whole delay
# steps towards the register mean on the global routes: delay buffers ahead of an early gate's driver, and
# fewer of its balance chain's buffers ahead of a late one. Two rounds take up the first round's rounding.
source flow/clock_balance.tcl
source flow/clock_rebalance.tcl
source flow/slew_sizing.tcl
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set delay_step 18.0
set macro_lead 20.0
estimate_parasitics -global_routing

# Step up the drivers of slow clock nets first, since the balance must see their new delays
# Run L's routed clock nets had 258 pins over 45 ps at SS, the worst 111.6 ps on ring_clk's leaf feed, and 3
# register clock pins over the limit at TT. The limit here is 45 ps less the routes' usual rise of a quarter.
for {set round 0} {$round < 2} {incr round} {
  global_route -start_incremental
  size_slow_clock_drivers 36 $flow_dir/5_1_clock_sizing.rpt
  detailed_placement
  global_route -end_incremental -congestion_report_file $flow_dir/5_1_congestion.rpt
  stop_on_overflow 5_1_route_balance
  estimate_parasitics -global_routing
}

for {set round 0} {$round < 2} {incr round} {
  global_route -start_incremental
  rebalance_branches route$round
  detailed_placement
  global_route -end_incremental -congestion_report_file $flow_dir/5_1_congestion.rpt
  stop_on_overflow 5_1_route_balance
  estimate_parasitics -global_routing
}

# Step up the drivers of slow nets
# The slew repair before the route works on placement parasitics, and run K6's routed misses (2,860 pins over
# 75 ps at SS) were nearly all among the pins over 50 ps on global route parasitics, with the routed transition
# 1.25 times the global route one at the median. A repair_design on these parasitics wrecked setup through pairs
# of wire buffers (runs/26_run_k11_route.rst), so here each driver of a net over 55 ps only steps up one drive
# strength in its own flavor, in two rounds. On run K11's global route this took the pins over 60 ps from 5,170
# to 2,000 and over 75 ps from 1,050 to 405, for 4,276 resized cells and 86 um2, and setup from -23.5 to -31.4
# ps before the setup repair below.
for {set round 0} {$round < 2} {incr round} {
  global_route -start_incremental
  size_slow_drivers 55 $flow_dir/5_1_slew_sizing.rpt
  detailed_placement
  global_route -end_incremental -congestion_report_file $flow_dir/5_1_congestion.rpt
  stop_on_overflow 5_1_route_balance
  estimate_parasitics -global_routing
}

# Connect the new cells' supplies
global_connect
save_stage 5_1_route_balance
