# Register clock pin transitions on global routes

source flow/common.tcl
load_stage 5_1_global_route both 1
estimate_parasitics -global_routing

# Rank the register clock pins by their worst transition
set rows {}
foreach pin [all_registers -clock_pins] {
  lappend rows [list [get_property $pin slew_max] [get_full_name $pin]]
}
if {[llength $rows] == 0} {
  error "no register clock pins found"
}
set rows [lsort -real -decreasing -index 0 $rows]
foreach row [lrange $rows 0 15] {
  puts [format "clock pin %s %.1f ps" [lindex $row 1] [lindex $row 0]]
}

# Count them against the limit and nearby values
foreach limit {40 45 50 60} {
  set count 0
  foreach row $rows {
    if {[lindex $row 0] > $limit} {
      incr count
    }
  }
  puts "over $limit ps: $count of [llength $rows] register clock pins"
}
