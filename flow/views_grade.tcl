# Grade derates for the timing models

# Record the timer's commands
# tclsh sources the grade with SIGNOFF_CORNER set, and its commands are recorded instead of run, so that the
# models take the derates that the grade itself sets.
set derates {}
proc set_timing_derate {args} {
  global derates
  set objects [expr {[string is double -strict [lindex $args end]] ? "design" : "macros"}]
  if {$objects eq "macros"} {
    set value [lindex $args end-1]
  } else {
    set value [lindex $args end]
  }
  set side [expr {"-early" in $args ? "early" : "late"}]
  set kind [expr {"-net_delay" in $args ? "net" : "cell"}]
  set path [expr {"-clock" in $args ? "clock" : ("-data" in $args ? "data" : "both")}]
  dict set derates $objects,$kind,$side,$path $value
}
proc get_lib_cells {args} { return {ram0 ram1 ram2 ram3} }
foreach command {set_max_transition current_design all_clocks set_routing_layers set_wire_rc} {
  proc $command {args} {}
}

# Source the grade
source [lindex $argv 0]

# Print the factors
# A model has one late delay for clock and data alike. It takes the clock's, which is the capture clock of
# every hold check, so that hold at the block's inputs keeps the grade at every corner.
proc factor {key} {
  global derates
  if {![dict exists $derates $key]} {
    error "views_grade: the grade sets no $key derate"
  }
  return [format %.6g [dict get $derates $key]]
}
puts [list \
  cell_early [factor design,cell,early,both] \
  cell_late [factor design,cell,late,clock] \
  macro_early [factor macros,cell,early,both] \
  macro_late [factor macros,cell,late,clock] \
  net_early [factor design,net,early,both] \
  net_late [factor design,net,late,both]]
