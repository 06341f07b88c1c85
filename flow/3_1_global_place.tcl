# Global placement

source flow/common.tcl
load_stage 2_4_pdn

# Routing layers and cells
# Signals stay on M2 to M7, because M8 and M9 carry power. The grade has set the clock range already.
set_routing_layers -signal M2-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Put the ring stages at the corridor's ends
source flow/ring_place.tcl
set block [ord::get_db_block]
set ring_registers [concat \
  [place_ring_stage $block {u_ring.stage1*} {ring_in[%d]} west] \
  [place_ring_stage $block {u_ring.ring_out*} {ring_out[%d]} east] \
  [place_ring_sync $block {u_ring_sync.stage*}]]

# Place timing-driven
# Cells fill about a quarter of the free core, so a density target of 0.55 spreads them over the bands
# without pulling the lanes into the heap channels. The scan enable net is held while the placer repairs
# timing, because a tree that it buffers for the spread-out placement is kept (run E, 5,477 buffers for
# 14,744 pins), and repaired once the cells have settled (about 1,100 in a trial on run E's placement).
set scan_enable_nets [get_nets scan_en]
set_dont_touch $scan_enable_nets
global_placement -timing_driven -routability_driven -density 0.55 -pad_left 1 -pad_right 1
unset_dont_touch $scan_enable_nets
foreach inst $ring_registers {
  $inst setPlacementStatus PLACED
}

# Buffer the ports and repair slew and load
# Every switching port gets its own buffer next to the pin. Repairs hold the grade's 75 ps limit.
estimate_parasitics -placement
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
repair_design -slew_margin 10 -cap_margin 10
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H

# Report
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

# Connect the new cells' supplies
global_connect

save_stage 3_1_global_place
