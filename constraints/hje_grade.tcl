# Long-life grade

# Find the corner
# Sign-off names its corner and role. The flow sets FLOW_CORNER, and only there is the clock layer rule applied.
if {[info exists ::env(SIGNOFF_CORNER)]} {
  set grade_corner $::env(SIGNOFF_CORNER)
  set grade_in_flow 0
} elseif {[info exists ::env(FLOW_CORNER)]} {
  set grade_corner $::env(FLOW_CORNER)
  set grade_in_flow 1
} else {
  error "hje_grade.tcl: neither SIGNOFF_CORNER nor FLOW_CORNER is set, so the grade cannot choose its derates"
}
if {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) ne ""} {
  set grade_role $::env(SIGNOFF_ROLE)
} else {
  switch -- [string toupper $grade_corner] {
    SS - WC { set grade_role slow }
    TT - TC { set grade_role typical }
    FF - BC { set grade_role fast }
    default { error "hje_grade.tcl: unknown corner $grade_corner" }
  }
}
puts "grade: corner $grade_corner, role $grade_role, in flow $grade_in_flow"

# Choose the late cell derates
# The end-of-life 7% comes on top of 5% OCV. At the fast corner it applies to the capture clock only, which is the
# late clock for hold. The typical corner takes the slow corner's set, which is the more pessimistic for setup.
set grade_ocv 1.05
set grade_aging 1.07
set grade_late_clock [expr {$grade_ocv * $grade_aging}]
if {$grade_role eq "fast"} {
  set grade_late_data $grade_ocv
} else {
  set grade_late_data $grade_late_clock
}
set grade_early 0.95

# Derate cells and nets
set_timing_derate -early -cell_delay $grade_early
set_timing_derate -late -cell_delay -clock $grade_late_clock
set_timing_derate -late -cell_delay -data $grade_late_data
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the macros
# The SRAM views are typical only, so each direction gets another 10%.
set grade_macros [get_lib_cells -quiet {*/fakeram7_256x256 */fakeram_256x64 */fakeregfile_128x64 */fakeregfile_64x64}]
# A session with several corners holds one set of views per corner.
if {[llength $grade_macros] == 0 || [llength $grade_macros] % 4 != 0} {
  error "hje_grade.tcl: found [llength $grade_macros] macro views, not 4 per corner, so their derates cannot be set"
}
set_timing_derate -early -cell_delay [expr {$grade_early - 0.10}] $grade_macros
set_timing_derate -late -cell_delay -clock [expr {$grade_late_clock + 0.10}] $grade_macros
set_timing_derate -late -cell_delay -data [expr {$grade_late_data + 0.10}] $grade_macros

# Limit transitions
set_max_transition 75 [current_design]
set_max_transition -clock_path 45 [all_clocks]

# Keep clock trunks on M6 and M7
# The router gives this range to clock nets that drive no register, so leaf nets still reach the pins below.
if {$grade_in_flow} {
  set_routing_layers -clock M6-M7
  set_wire_rc -clock -layer M6
}
