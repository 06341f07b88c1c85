# Pin placement

source flow/common.tcl
read_slow_views
read_db $flow_dir/2_2_floorplan.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core [$block getCoreArea]
set core_top [expr {double([$core yMax]) / $dbu}]

# Find ports by pattern
proc ports {args} {
  set names {}
  foreach pattern $args {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    if {![llength $found]} {
      error "pins: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# Track grids and pin shapes
# Offsets and pitches are the platform's track definitions. Each shape meets the layer's minimum area.
set track_offset {M4 0.012 M5 0.012 M6 0.016 M7 0.016}
set track_pitch {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
set pin_size {M4 {0.096 0.024} M5 {0.024 0.096} M6 {0.08 0.032} M7 {0.032 0.08}}

proc on_track {layer position} {
  global track_offset track_pitch
  set offset [dict get $track_offset $layer]
  set pitch [dict get $track_pitch $layer]
  return [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
}

# Place pins in order along an edge
# A north or south pin takes a vertical layer and advances east from start. A west or east pin takes a
# horizontal layer and advances south from start. The step is counted in tracks of the layer.
set placed {}
proc place_along {edge layer start tracks names} {
  global die_width die_height track_pitch pin_size placed
  set step [expr {$tracks * [dict get $track_pitch $layer]}]
  set position [on_track $layer $start]
  foreach name $names {
    switch -- $edge {
      south { set location [list $position 0] }
      north { set location [list $position $die_height] }
      west  { set location [list 0 $position] }
      east  { set location [list $die_width $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size [dict get $pin_size $layer] \
      -force_to_die_boundary -placed_status
    lappend placed $name
    if {$edge in {north south}} {
      set position [expr {$position + $step}]
    } else {
      set position [expr {$position - $step}]
    }
  }
  return $position
}

# Ring segment, west and east
# Bit i of ring_in and ring_out share a height and a layer, so that abutting engines line up. Even bits take M4
# and odd bits M6, two tracks apart, from the top of the core downwards.
set ring_in_bits [ports ring_in*]
set ring_out_bits [ports ring_out*]
set even_in {}
set odd_in {}
set even_out {}
set odd_out {}
foreach in_bit $ring_in_bits out_bit $ring_out_bits {
  if {[regexp {\[(\d+)\]} $in_bit -> bit] && $bit % 2 == 0} {
    lappend even_in $in_bit
    lappend even_out $out_bit
  } else {
    lappend odd_in $in_bit
    lappend odd_out $out_bit
  }
}
set ring_top [expr {$core_top - 0.5}]
set m4_end [place_along west M4 $ring_top 2 $even_in]
place_along east M4 $ring_top 2 $even_out
set m6_end [place_along west M6 $ring_top 2 $odd_in]
place_along east M6 $ring_top 2 $odd_out
place_along west M4 $m4_end 2 [ports ring_rst_n]
puts [format "pins: ring pins from %.1f um down to %.1f um on M4 and %.1f um on M6" $ring_top $m4_end $m6_end]

# Find the key logic gap in the south band
# It lies between the east edge of the staging macros and the west edge of the reorder macro, less the halo.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set gap_west 0.0
set gap_east $die_width
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 { set gap_west [expr {max($gap_west, [$box xMax] / double($dbu))}] }
    fakeregfile_64x64 { set gap_east [expr {min($gap_east, [$box xMin] / double($dbu))}] }
  }
}
set gap_west [expr {$gap_west + 2.0}]
set gap_east [expr {$gap_east - 2.0}]

# Key input and match output, south
# All of them face the key logic gap, three M5 tracks apart, so that no pin sits under a macro. core_clk
# enters on M7 between the key and the match pins to start the trunk.
set centre [expr {$die_width / 2}]
set key_pins [ports s_key_tdata* s_key_tkeep* s_key_tuser* s_key_tlast s_key_tvalid s_key_tready]
set match_pins [ports core_rst_n m_match_tready m_match_tvalid m_match_tdata*]
set south_width [expr {3 * 0.048 * ([llength $key_pins] + [llength $match_pins]) + 2.0}]
if {$south_width > $gap_east - $gap_west} {
  error [format "pins: the south pins need %.1f um, but the key logic gap is %.1f um" $south_width [expr {$gap_east - $gap_west}]]
}
set key_start [expr {($gap_west + $gap_east - $south_width) / 2}]
set key_end [place_along south M5 $key_start 3 $key_pins]
place_along south M7 [expr {$key_end + 0.5}] 1 [ports core_clk]
place_along south M5 [expr {$key_end + 1.0}] 3 $match_pins
puts [format "pins: south pins from %.1f to %.1f um in the gap from %.1f to %.1f um" $key_start \
  [expr {$key_start + $south_width}] $gap_west $gap_east]

# Registers, scan and clocks, north
# ring_clk enters at the centre of the corridor and ctl_clk beside it, both on M7. The register pins lie west
# of them over the register block and the scan pins east.
place_along north M7 $centre 1 [ports ring_clk]
place_along north M7 [expr {$centre - 2.0}] 1 [ports ctl_clk]
set axi_pins [ports ctl_rst_n s_axil_aw* s_axil_w* s_axil_b* s_axil_ar* s_axil_r*]
place_along north M5 [expr {$centre - 4.0 - 4 * 0.048 * [llength $axi_pins]}] 4 $axi_pins
place_along north M5 [expr {$centre + 4.0}] 4 [ports scan_en test_mode scan_in* scan_out*]

# Check that every signal port is placed once
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
if {[llength $placed] != $signal_ports || [llength [lsort -unique $placed]] != $signal_ports} {
  error "pins: placed [llength $placed] pins for $signal_ports signal ports"
}
puts "pins: placed [llength $placed] pins"

save_stage 2_3_pins
