# Global route overflow

# The router writes the congestion report only when some cell overflows. The database is saved first so that
# the congestion can be read, and overflow then stops the flow, since the detailed route would leave
# violations and take hours.
proc stop_on_overflow {stage} {
  global flow_dir
  if {![file exists $flow_dir/5_1_congestion.rpt]} {
    puts "grt: no congestion report, so no cell overflows"
    return
  }
  set channel [open $flow_dir/5_1_congestion.rpt]
  set overflow [regexp -all {violation type:} [read $channel]]
  close $channel
  save_stage $stage
  error "grt: $overflow overflowing cells in the congestion report"
}
