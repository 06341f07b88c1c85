# Floorplan

source flow/common.tcl
read_slow_views
read_db $flow_dir/2_1_scan.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Measure the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# Size the core
# Cells and macros fill half of a core twice as wide as it is high. The height is rounded up to four rows and
# the width to twenty sites. The height is fixed at RTL freeze, from the 8,774 um2 of scan cells measured then.
set utilization 0.50
set core_height 195.48
set row_height 0.27
set site_width 0.054
if {$core_height eq ""} {
  set core_area [expr {($cell_area + $macro_area) / $utilization}]
  set core_height [expr {sqrt($core_area / 2.0)}]
}
set core_height [expr {ceil($core_height / (4 * $row_height) - 1e-6) * 4 * $row_height}]
set core_width [expr {ceil(2 * $core_height / (20 * $site_width) - 1e-6) * 20 * $site_width}]
puts [format "floorplan: core %.3f x %.3f um, utilization %.1f%%" $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Make the die and rows
# A margin of eight rows keeps the pins clear of the end caps.
set margin [expr {8 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Find the macros
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
set heap_banks [macros_of fakeram7_256x256]
set bucket_banks [macros_of fakeram_256x64]
set staging_macros [macros_of fakeregfile_128x64]
set reorder_macros [macros_of fakeregfile_64x64]
if {[llength $heap_banks] != 8 || [llength $bucket_banks] != 8 || [llength $staging_macros] != 4 || [llength $reorder_macros] != 1} {
  error "floorplan: expected 8 heap, 8 bucket, 4 staging and 1 reorder macros"
}

# Place a macro on the placement grid
# Offsets count from the core's lower left corner. Every macro keeps R0 or MY, because its pins lie on M4 along
# one vertical edge, and MY turns them to face east.
proc place_at {name x y orientation} {
  global margin site_width row_height
  set x [expr {$margin + round($x / $site_width) * $site_width}]
  set y [expr {$margin + round($y / $row_height) * $row_height}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [[ord::get_db_block] findInst $name] setPlacementStatus LOCKED
}

# Set the band heights
set halo 2.0
set channel 14.0
set abutment 0.54
set corridor_height 26.0
set heap_width 33.25
set heap_height 84.0
set bucket_width 16.72
set staging_width 8.36
set reorder_width 8.36
set heap_y [expr {$core_height - $corridor_height - $halo - $heap_height}]
set lane_band [expr {$heap_y - $halo - (42.0 + $halo)}]
puts [format "floorplan: corridor %.1f um, heap row at %.1f um, lane band %.1f um" $corridor_height $heap_y $lane_band]
if {$lane_band < 24.0} {
  error "floorplan: the lane band is only $lane_band um high"
}

# Place the heap row
# Four mirrored pairs, each pair's pins facing a shared channel, centred with equal free ends. Pairs stand back
# to back, ten sites apart, because the macro placer rejects macros that touch.
set pair_width [expr {2 * $heap_width + $channel + $abutment}]
set heap_end [expr {($core_width - 4 * $pair_width) / 2}]
for {set pair 0} {$pair < 4} {incr pair} {
  set x [expr {$heap_end + $pair * $pair_width}]
  place_at [lindex $heap_banks [expr {2 * $pair}]] $x $heap_y MY
  place_at [lindex $heap_banks [expr {2 * $pair + 1}]] [expr {$x + $heap_width + $channel}] $heap_y R0
}
puts [format "floorplan: heap row free ends %.1f um" $heap_end]

# Place the bucket banks
# Four at each side edge, pins facing the centre, each with its own channel for the tag comparators.
set bucket_step [expr {$bucket_width + $channel}]
for {set bank 0} {$bank < 4} {incr bank} {
  place_at [lindex $bucket_banks $bank] [expr {$bank * $bucket_step}] 0 MY
  place_at [lindex $bucket_banks [expr {7 - $bank}]] [expr {$core_width - $bucket_width - $bank * $bucket_step}] 0 R0
}

# Place the staging macros
# Two mirrored pairs west of the key logic, each sharing a channel.
set centre_west [expr {4 * $bucket_step}]
set centre_east [expr {$core_width - 4 * $bucket_step}]
set staging_pair [expr {2 * $staging_width + $channel + $abutment}]
for {set pair 0} {$pair < 2} {incr pair} {
  set x [expr {$centre_west + $pair * $staging_pair}]
  place_at [lindex $staging_macros [expr {2 * $pair}]] $x 0 MY
  place_at [lindex $staging_macros [expr {2 * $pair + 1}]] [expr {$x + $staging_width + $channel}] 0 R0
}

# Place the reorder macro
# Pins face west towards the match pins and the lanes' output logic.
place_at [lindex $reorder_macros 0] [expr {$centre_east - $reorder_width}] 0 R0
set key_gap [expr {$centre_east - $reorder_width - $channel - $centre_west - 2 * $staging_pair}]
puts [format "floorplan: key logic gap in the south band %.1f um" $key_gap]
if {$key_gap < 20.0} {
  error "floorplan: the key logic gap is only $key_gap um"
}

# Insert taps and end caps
# Rows in the macro channels are kept, so that the tag comparators and crossbar taps can sit at the pins.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo \
  -halo_width_y $halo \
  -row_min_width 2

save_stage 2_2_floorplan
