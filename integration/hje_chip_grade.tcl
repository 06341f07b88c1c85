# Long-life grade for the chip

# Check the corner and role
# Set hje_corner to SS, TT or FF before sourcing. hje_role (slow, typical or fast) is optional and defaults to
# the corner's own role (SS slow, TT typical, FF fast).
if {![info exists hje_corner]} {
  error "hje_chip_grade.tcl: hje_corner is not set, so the grade cannot choose its derates (set it to SS, TT or FF)"
}
switch -- $hje_corner {
  SS { set hje_grade_role slow }
  TT { set hje_grade_role typical }
  FF { set hje_grade_role fast }
  default { error "hje_chip_grade.tcl: unknown corner '$hje_corner' in hje_corner (SS, TT or FF)" }
}
if {[info exists hje_role]} {
  if {$hje_role ni {slow typical fast}} {
    error "hje_chip_grade.tcl: unknown role '$hje_role' in hje_role (slow, typical or fast)"
  }
  set hje_grade_role $hje_role
}

# Check the block's models
# The session must hold the model of the corner it is timed at. A model of another corner also bears the name
# hje, and only its library name (hje_ss, hje_tt or hje_ff) tells them apart.
set hje_grade_models [get_lib_cells -quiet */hje]
if {[llength $hje_grade_models] == 0} {
  error "hje_chip_grade.tcl: no hje model is loaded, so read the block's Liberty model before the grade"
}
set hje_grade_library hje_[string tolower $hje_corner]
set hje_grade_loaded [lsort -unique [lmap cell $hje_grade_models {get_name [get_property $cell library]}]]
if {$hje_grade_library ni $hje_grade_loaded} {
  error "hje_chip_grade.tcl: corner $hje_corner needs the model $hje_grade_library, but the session holds\
    {$hje_grade_loaded}"
}
puts "hje grade: corner $hje_corner, role $hje_grade_role, block models {$hje_grade_loaded}"

# Choose the late cell derates
# The end-of-life 7% comes on top of 5% OCV. In the fast role it applies to the capture clock only, which is the
# late clock for hold. The typical role takes the slow set, which is the more pessimistic for setup.
set hje_grade_late_clock [expr {1.05 * 1.07}]
if {$hje_grade_role eq "fast"} {
  set hje_grade_late_data 1.05
} else {
  set hje_grade_late_data $hje_grade_late_clock
}

# Derate cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay -clock $hje_grade_late_clock
set_timing_derate -late -cell_delay -data $hje_grade_late_data
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the kit's SRAM views
# They are typical only, so each direction gets another 10% wherever the chip uses them.
set hje_grade_macros [get_lib_cells -quiet {*/fakeram* */fakeregfile*}]
if {[llength $hje_grade_macros] > 0} {
  set_timing_derate -early -cell_delay 0.85 $hje_grade_macros
  set_timing_derate -late -cell_delay -clock [expr {$hje_grade_late_clock + 0.10}] $hje_grade_macros
  set_timing_derate -late -cell_delay -data [expr {$hje_grade_late_data + 0.10}] $hje_grade_macros
}

# Keep the block's models at 1.0
# Their arcs already carry the grade, so the design's derate must not reach them a second time.
set_timing_derate -early -cell_delay 1.0 $hje_grade_models
set_timing_derate -late -cell_delay 1.0 $hje_grade_models

# Limit transitions
# The session's time unit is that of the first Liberty read, which is ps for the ASAP7 cells and ns for the
# kit's SRAM views, so the limits are converted from seconds. OpenSTA checks no clock pin against the clock
# limit (ideal clock pins are not checked, and propagated ones are held to the signal limit), so the clock
# pins' transitions must be compared with 45 ps separately.
set_max_transition [format %.6g [sta::time_sta_ui 75e-12]] [current_design]
if {[llength [all_clocks]] == 0} {
  error "hje_chip_grade.tcl: the session has no clocks, so create the chip's clocks before the grade"
}
set_max_transition -clock_path [format %.6g [sta::time_sta_ui 45e-12]] [all_clocks]

# Keep clock trunks on M6 and M7
# The router gives this range to clock nets that drive no register clock pin. The block's clock pins are such
# pins in its models, so the net into each of them is a leaf net to the router and keeps the signal range.
# Drive each of them from a buffer placed at the pin, so that only that short net lies below M6.
if {[info commands set_routing_layers] ne ""} {
  set_routing_layers -clock M6-M7
  set_wire_rc -clock -layer M6
  puts "hje grade: clock nets that drive no register on M6-M7"
}
