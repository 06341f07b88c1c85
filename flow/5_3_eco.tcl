# Timing repair on the routed design
# The repair runs in this session and the routing of the changed nets in a session of its own
# (flow/5_3_eco_route.tcl). In one session, with the extracted parasitics and the timing graph still held,
# the router passed 46 GB at 20% of its first pass and the kernel ended it (run H, 49.0 GB resident); the
# full detailed route alone peaked at 37.4 GB on 8 threads.

source flow/common.tcl
load_stage 5_2_detail_route both 1
set block [ord::get_db_block]
set_routing_layers -signal M2-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Extract the routed parasitics
# One extraction with the platform's rules serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/5_3_eco_before.spef

# Estimate the nets that the repair changes from placement
# On a routed database, repair_timing sets the parasitics source to detailed routing, and its rebuffering then
# builds each new net's buffer tree from global routes that the new net does not have: setup repair stopped
# with RSZ-0074 on a net that it had itself made (run J: rebuffer100129/Y, route found to 1 of 4 pins). The
# placement estimate is made first and the extraction read over it, and repair_timing runs with the design
# taken as unrouted, so that the nets it changes are estimated from placement and the others keep their
# extracted parasitics.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/5_3_eco_before.spef
}
# Setup repair also holds every cell that drives a clock net (see below). Hold and slew repair leave them
# free, since they buffer nets into the clock gates' enables, and a held load stopped that (RSZ-3006 on the
# test enable net of eight gates, run J).
proc repair_timing_placed {args} {
  rename ::design_is_routed ::design_is_routed_saved
  proc ::design_is_routed {args} {
    return 0
  }
  set setup [expr {"-setup" in $args}]
  if {$setup} {
    hold_clock_cells 1
  }
  try {
    repair_timing {*}$args
  } finally {
    rename ::design_is_routed {}
    rename ::design_is_routed_saved ::design_is_routed
    if {$setup} {
      hold_clock_cells 0
    }
  }
}
puts "eco: before repair"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# Record each net's pins, their cells and places
# A resized cell keeps its place but not its pin shapes, so its nets are routed again too.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@$x,$y,[$inst getOrient],[[$inst getMaster] getName]"
  }
  return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_pins $net]
  }
}

# Slew repair that keeps timing
# repair_design buffers a net for slew and capacitance with the smallest buffers that meet the limit, without
# regard to timing. On run H's global routes (a trial outside the flow, margins 0) it took setup from -14.0 to
# -102.1 ps, with a chain of five BUFx2 and BUFx3 on the long write-data wire into a bucket macro.
# On the routed database its buffer trees must come from placement: from the global routes it stopped with
# RSZ-0074 on a net whose route reached 1 of its 15 pins (run H). Here the nets whose driver has no
# more than GUARD ps of setup slack are held (dont_touch) while repair_design mends the rest, and setup repair
# then wins back what the new buffers cost. Held nets are tried again in the next round, after setup repair has
# moved their slack. Clock nets are left to the tree's own repair.

# The nets with a slew or capacitance violation, by name
proc slew_violating_nets {report} {
  report_check_types -max_slew -max_capacitance -violators -format end > $report
  set channel [open $report]
  set names {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> pin_name]} {
      set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
      if {$net ne ""} {
        dict set names [get_full_name $net] 1
      }
    }
  }
  close $channel
  return [dict keys $names]
}

# One round: hold the tight nets, repair the rest, win setup back
# Returns the number of violating signal nets before the round.
proc repair_slew_round {guard report} {
  set held {}
  set free 0
  set clock_nets 0
  set names [slew_violating_nets $report]
  foreach name $names {
    set net [get_nets $name]
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $drivers] != 1} {
      # A net driven by a port has no cell to buffer after; it is held like a tight one.
      lappend held $net
      continue
    }
    set driver [lindex $drivers 0]
    if {[sta::is_clock $driver]} {
      incr clock_nets
      continue
    }
    if {[get_property $driver slack_max] > $guard} {
      incr free
    } else {
      lappend held $net
    }
  }
  puts "slew: [llength $names] nets over, $clock_nets on clocks, $free with more than $guard ps of setup slack\
    repaired, [llength $held] held"
  foreach net $held {
    set_dont_touch $net
  }
  repair_design -slew_margin 0 -cap_margin 0
  foreach net $held {
    unset_dont_touch $net
  }
  repair_timing_placed -setup -setup_margin 5 -repair_tns 0 -max_passes 20
  report_worst_slack -max
  return [expr {[llength $names] - $clock_nets}]
}

# Record the cells' masters, so that legalization can tell the changed cells
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Give the tree's cells back their flavor
# The tree and its balance are built of LVT cells. Setup repair after global routing swapped the whole clock
# path from the port to one lane gate's driver to SLVT (run J: 15 cells, from core_clk_port_buffer to
# gate_clock_driver_248), which clocked that branch's gates about 60 ps before the others and made the gate's
# own enable check 84 ps short. The tree's cells go back to LVT here, and every cell that drives a clock net
# is held (dont_touch) during setup repair below, so that it resizes or swaps none of them.
set reverted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(clkbuf_|delaybuf_|clock_delay_|gate_clock_driver_|macro_clock_buffer_)|_port_buffer$} $name]} {
    continue
  }
  if {[regexp {^(.*_ASAP7_75t_)(SL|R)$} [[$inst getMaster] getName] -> stem flavor]} {
    replace_cell $name ${stem}L
    incr reverted
  }
}
puts "eco: $reverted clock tree cells back to LVT"
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/5_3_eco_before.spef
}
report_worst_slack -max
report_worst_slack -min
proc clock_cells {} {
  set cells {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend cells [$iterm getInst]
      }
    }
  }
  return $cells
}
proc hold_clock_cells {hold} {
  foreach inst [clock_cells] {
    $inst setDoNotTouch $hold
  }
}

# The clock drivers are left as the tree stage sized them
# A step that stepped up every clock driver whose loads saw more than 40 ps at SS (373 steps in three rounds
# on run J) mended few leaves, since the slow ones are long leaf wires (132 drivers still over 40 ps), and it
# moved each resized branch's arrival without regard to the tree's balance: after run J's reroute the macros
# led the registers by up to 111.7 ps at SS and a hold path had 108 ps between its clocks at FF. It was
# taken out; the slow leaves are a change to the tree stage.

# Repair hold, then setup
# Hold is repaired at the fast corner on the extracted parasitics. Setup repair then keeps the hold slack
# that it finds. Both keep 5 ps for the routing of the changed nets: on run Hr the flow's extraction gave the
# same worst setup slack as sign-off's (-61.9 ps), so the margin is only for that routing.
repair_timing_placed -hold -hold_margin 5 -max_buffer_percent 20
repair_timing_placed -setup -setup_margin 5 -repair_tns 0 -max_passes 20

# Repair slew in rounds, then hold again
# The changed nets are estimated from placement (Steiner trees) and the others keep their extracted
# parasitics, read again after the estimate. On run H's routed database (build/eco_trial/slew10.tcl, before
# the changed nets were routed) the rounds took the nets over the slew or capacitance limit from 1,701 to
# 174, 41 of them clock nets, with setup met and hold at -8.8 ps; the hold repair after them has not run
# yet.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/5_3_eco_before.spef
}
foreach guard {60 30 15 5} {
  repair_slew_round $guard $flow_dir/5_3_slew_$guard.rpt
}
repair_timing_placed -hold -hold_margin 5 -max_buffer_percent 20
puts "eco: [llength [slew_violating_nets $flow_dir/5_3_slew_repaired.rpt]] nets over the slew or capacitance\
  limit before routing"

# Legalize the new and resized cells
# Every other cell is locked, so that legalization moves no routed cell.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Remove the wires of every net whose pins changed or moved
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
puts "eco: $changed nets changed"

# Save for the routing session
# The changed nets are routed globally there. In this session global_route -end_incremental had not ended
# after 25 minutes on run H's 4,479 changed nets, since every net that the repair commands touched and
# restored counts as changed to the incremental router.
save_stage 5_3_eco_repaired
