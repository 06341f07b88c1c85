# Power grid

source flow/common.tcl
read_slow_views
read_db $flow_dir/2_3_pins.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Connect the supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Keep M6 straps off the ring pin spans
# The ring pins sit on M4 and M6 near the top of both side edges. A temporary M6 obstruction over each span,
# from the die edge to 4 um inside the core, cuts the core straps there, and is removed once the grid is built.
set core [$block getCoreArea]
set m6 [$tech findLayer M6]
set span_low {}
set span_high {}
foreach bterm [$block getBTerms] {
  if {![string match ring_* [$bterm getName]] || [$bterm getName] eq "ring_clk"} {
    continue
  }
  set box [$bterm getBBox]
  lappend span_low [$box yMin]
  lappend span_high [$box yMax]
}
set margin [expr {round(2.0 * $dbu)}]
set span_bottom [expr {[tcl::mathfunc::min {*}$span_low] - $margin}]
set die [$block getDieArea]
set span_top [$die yMax]
set reach [expr {round(4.0 * $dbu)}]
set obstructions [list \
  [odb::dbObstruction_create $block $m6 [$die xMin] $span_bottom [expr {[$core xMin] + $reach}] $span_top] \
  [odb::dbObstruction_create $block $m6 [expr {[$core xMax] - $reach}] $span_bottom [$die xMax] $span_top]]
puts [format "pdn: M6 kept off %.1f to %.1f um at both side edges" [expr {$span_bottom / double($dbu)}] [expr {$span_top / double($dbu)}]]

# Core grid
# Follow-pins on M1 and M2, straps on M5 and M6, M7 straps under every M9 strap to carry M6 up to M8, and an M8
# and M9 mesh whose M9 straps are the block's supply pins. M8 has half the M7 and M9 pitch, because it carries no
# signals and the extra M8 straps halve the run of current along M7.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.96 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 10.8 -offset 1.472

# Core grid connections
# pdngen puts V6 and V8 cuts closer than the deck allows, so both get an explicit cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Heap bank grid
# Over the heap row the M6 straps are twice as far apart as in the core grid, to leave the tracks to the lane
# buses. Every bank's M4 supply rails meet the M5 straps.
define_pdn_grid -name heap -macro -cells fakeram7_256x256 -voltage_domains CORE -halo {2.0 2.0 2.0 2.0} -orient {R0 MY}
add_pdn_stripe -grid heap -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid heap -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_connect -grid heap -layers {M4 M5}
add_pdn_connect -grid heap -layers {M5 M6}
add_pdn_connect -grid heap -layers {M6 M7} -cut_pitch 0.078

# Bucket bank grid
# Bucket banks take their M4 rails up through their own M5 straps to the core grid's M6 straps. The halo is
# 1.5 um on top, not 2.0, because the first row above a bank starts exactly 2.0 um above it. With 2.0 the core
# M5 straps stopped on that row's VDD rail without a via, and the rail was fed only every 27 um.
define_pdn_grid -name bucket -macro -cells fakeram_256x64 -voltage_domains CORE -halo {2.0 2.0 2.0 1.5} -orient {R0 MY}
add_pdn_stripe -grid bucket -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid bucket -layers {M4 M5}
add_pdn_connect -grid bucket -layers {M5 M6}

# Register file grid
# The staging and reorder register files draw about 7 mW each on a footprint 8.36 um wide, ten times the heap
# banks' current density. Their M5 straps are twice as dense as the bucket banks', and M7 straps over each file
# take the current from every M6 strap straight up to M8, so that it does not run along M6 to the core M7 straps.
# The grid has no halo, because a halo would cut the core M7 straps that pass beside a file and feed the cells
# next to it.
define_pdn_grid -name regfile -macro -cells {fakeregfile_128x64 fakeregfile_64x64} -voltage_domains CORE \
  -halo {0.0 0.0 0.0 0.0} -orient {R0 MY}
add_pdn_stripe -grid regfile -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.6
add_pdn_stripe -grid regfile -layer M7 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.6
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}
add_pdn_connect -grid regfile -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid regfile -layers {M7 M8}

pdngen

# Remove the temporary obstructions
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}

save_stage 2_4_pdn
