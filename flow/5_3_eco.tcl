# Timing repair on the routed design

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
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/5_3_eco_before.spef
}
puts "eco: before repair"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# Record each net's pins and their places
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@$x,$y,[[$iterm getInst] getOrient]"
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
# -102.1 ps, with a chain of five BUFx2 and BUFx3 on the long write-data wire into a bucket macro. Here the nets whose driver has no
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
  repair_timing -setup -setup_margin 0 -repair_tns 0 -max_passes 20
  report_worst_slack -max
  return [expr {[llength $names] - $clock_nets}]
}

# Repair hold, then setup, then slew
# Hold is repaired at the fast corner on the extracted parasitics. Setup repair then keeps the hold slack
# that it finds. The slew rounds follow, with guards of 60, 30, 15 and 5 ps. On run H's global routes
# (GRT parasitics, a trial outside the flow) the three rounds to 15 ps took the nets over the limit from 653
# to 48 signal nets plus 39 clock nets, and setup from -14.0 to -7.4 ps.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_timing -hold -hold_margin 0 -max_buffer_percent 20
repair_timing -setup -repair_tns 0 -max_passes 20
foreach guard {60 30 15 5} {
  repair_slew_round $guard $flow_dir/5_3_slew_$guard.rpt
}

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
global_route -end_incremental

# Route the changed nets
set_thread_count 8
detailed_route \
  -output_drc $flow_dir/5_3_eco_drc.rpt \
  -or_seed 42 \
  -droute_end_iter 20 \
  -verbose 1

# Repair antennas on the rerouted nets
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $flow_dir/5_3_eco_drc.rpt -or_seed 42 -verbose 1
}
check_antennas -report_file $flow_dir/5_3_antennas.log
global_connect

# Report on the new wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/5_3_eco_after.spef
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/5_3_eco_after.spef
}
puts "eco: after repair"
puts "eco: [llength [slew_violating_nets $flow_dir/5_3_slew_after.rpt]] nets over the slew or capacitance limit"
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1
report_flavors eco

# Save, then judge
save_stage 5_3_eco
set channel [open $flow_dir/5_3_eco_drc.rpt]
set violations [regexp -all {violation type:} [read $channel]]
close $channel
puts "eco: $violations routing violations left in $flow_dir/5_3_eco_drc.rpt"
