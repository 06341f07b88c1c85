# Timing model of the routed block at one corner

set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set flow_dir $::env(FLOW_DIR)
set derated $view_dir/derated
set_thread_count 4
suppress_message STA 1212

# Read the grade's late and early views
# write_timing_model sets the SDC's derates aside while it works, so the grade comes in through copies of the
# cell views with their delay tables scaled by the grade's factors, and through resistances scaled by its net
# derate. The late copies time the max paths and the early ones the min paths. For the hold model (late set
# early) both are the early copies, so that its clock-to-output arcs give the earliest arrival.
set late_set [expr {[info exists ::env(VIEW_LATE)] ? $::env(VIEW_LATE) : "late"}]
proc read_set {set args} {
  global derated corner
  set libs [lsort [glob -nocomplain $derated/$corner/$set/*.lib]]
  if {[llength $libs] != 19} {
    error "views: expected 19 $set $corner views in $derated/$corner/$set, found [llength $libs]"
  }
  foreach lib $libs {
    read_liberty {*}$args $lib
  }
}
if {$late_set eq "early"} {
  read_set early
} else {
  read_set late -max
  read_set early -min
}
read_db $flow_dir/6_final.odb
if {$late_set eq "early"} {
  read_spef $derated/hje_early.spef
} else {
  read_spef -max $derated/hje_late.spef
  read_spef -min $derated/hje_early.spef
}

# Read the functional constraints with the built tree
# The input driving cells are left out, because the model writer would count one into every input arc and
# set_drive does not remove it. The grade's own derates are removed, since the scaled views already carry them.
proc set_driving_cell {args} {}
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
read_sdc constraints/hje_func.sdc
set_propagated_clock [all_clocks]
unset_timing_derate

# Write the timing model
set model $::env(VIEW_MODEL)
write_timing_model -library_name [file rootname [file tail $model]] -cell_name hje $model
puts "views: wrote $model ($corner, max paths on the $late_set views)"
