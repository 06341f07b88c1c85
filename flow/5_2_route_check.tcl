# The router's rule check on a box of a routed database
# Usage: CHECK_DB=file.odb CHECK_BOX=file CHECK_RPT=file openroad -no_init -exit flow/5_2_route_check.tcl
# The box file holds x1 y1 x2 y2 in database units, as flow/5_2_route_eco.py writes it.

set_thread_count 4
read_db $::env(CHECK_DB)
set channel [open $::env(CHECK_BOX)]
set box [string trim [read $channel]]
close $channel
if {[llength $box] != 4} {
  error "route_check: $::env(CHECK_BOX) does not hold four numbers"
}
file delete -force $::env(CHECK_RPT)
drt::check_drc -output_file $::env(CHECK_RPT) -box $box
if {![file exists $::env(CHECK_RPT)]} {
  error "route_check: the rule check wrote no report"
}
