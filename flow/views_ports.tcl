# Port timing of the routed block at one corner

set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set flow_dir $::env(FLOW_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set_thread_count 4
suppress_message STA 1212

# Read the corner's views
set libs {}
foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
  lappend libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_{L,R,SL}VT_${corner}_nldm_${version}.lib*]
}
foreach macro {fakeram7_256x256 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
  lappend libs $platform_dir/lib/NLDM/$macro.lib
}
if {[llength $libs] != 19} {
  error "views: expected 19 $corner views, found [llength $libs]"
}
foreach lib $libs {
  read_liberty $lib
}
read_db $flow_dir/6_final.odb
read_spef $view_dir/hje_ss.spef

# Read the functional constraints with the grade
# The tree is left unflagged, so that the budgets count from the clock ports rather than from the mean arrival,
# as a model's arcs do. The input driving cells are left out, as they are from the models.
proc set_driving_cell {args} {}
set ::env(SIGNOFF_CORNER) $corner
read_sdc constraints/hje_func.sdc
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]

# Move every budget to the clock port
# With no uncertainty and a delay of 0 at the port, a setup slack S gives a setup time of period - S, and an
# output's latest arrival is period - S as well. A hold slack H gives a hold time of -H and an output's earliest
# arrival of H.
set clock_of {}
foreach {prefix clock} {s_key_ core_clk m_match_ core_clk scan_ core_clk core_rst_n core_clk \
    s_axil_ ctl_clk ctl_rst_n ctl_clk ring_ ring_clk} {
  foreach port [get_ports -quiet $prefix*] {
    set name [get_full_name $port]
    if {[dict exists $clock_of $name] || $name in {ring_clk}} {
      continue
    }
    dict set clock_of $name $clock
  }
}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {![dict exists $clock_of $name]} {
    continue
  }
  set_input_delay -clock [dict get $clock_of $name] 0 $port
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  if {![dict exists $clock_of $name]} {
    error "views: output $name has no clock"
  }
  set_output_delay -clock [dict get $clock_of $name] 0 $port
}

# Measure each port
set scene [sta::cmd_scene]
set rows {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set capacitance [sta::capacitance_sta_ui [[get_nets $name] capacitance $scene max]]
  if {[dict exists $clock_of $name]} {
    set clock [get_clocks [dict get $clock_of $name]]
    set slacks [list [get_property $port slack_max] [get_property $port slack_min]]
    # A port that reaches no endpoint reads a slack of 0, not INF, so such a port is looked at path by path.
    if {$slacks eq {0.000000 0.000000} && ![llength [find_timing_paths -from $port -path_delay min_max]]} {
      set slacks {INF INF}
    }
    set timing [list [get_name $clock] [get_property $clock period] {*}$slacks]
  } else {
    set timing {- - - -}
  }
  dict set rows $name [list [get_property $port direction] {*}$timing $capacitance]
}

# Find the output loads
# The net's capacitance counts the load that the constraints put on the port, so the load is what it loses
# when that is removed.
set_load 0 [all_outputs]
set out [open $::env(VIEW_PORTS) w]
puts $out [join {port direction clock period slack_max slack_min capacitance load} \t]
dict for {name row} $rows {
  set capacitance [lindex $row end]
  set load -
  if {[lindex $row 0] eq "output"} {
    set load [format %.4f [expr {$capacitance - [sta::capacitance_sta_ui [[get_nets $name] capacitance $scene max]]}]]
  }
  puts $out [join [list $name {*}[lrange $row 0 end-1] [format %.4f $capacitance] $load] \t]
}
close $out
puts "views: wrote $::env(VIEW_PORTS), [dict size $rows] ports"
