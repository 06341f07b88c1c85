# Hand-off views for one corner

source flow/common.tcl
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set tag [dict get {slow SS fast FF typical TT} $corner]

# Read this corner's views alone
# A timing model written with several corners loaded takes the slow clock-to-output at the fast corner too.
set libs {}
foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
  lappend libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_{L,R,SL}VT_${tag}_nldm_${version}.lib*]
}
if {[llength $libs] != 15} {
  error "views: expected 15 $corner cell libraries, found [llength $libs]"
}
foreach lib $libs {
  read_liberty $lib
}
foreach macro {fakeram7_256x256 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_db $flow_dir/6_final.odb

# Extract the routed parasitics
# The flow's extraction rules give one RC set, used at every corner.
set spef $view_dir/hje.spef
if {![file exists $spef]} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
} else {
  read_spef $spef
}

# Read the functional constraints with the built tree
set ::env(SIGNOFF_CORNER) $tag
set ::clock_tree_built 1
read_sdc constraints/hje_func.sdc
set_propagated_clock [all_clocks]

# Drop the port drivers
# A driving cell would be counted into every input arc of the model.
set_drive 0 [all_inputs]

# Write the timing model
write_timing_model -library_name hje_$corner $view_dir/hje_$corner.lib
puts "views: wrote $view_dir/hje_$corner.lib"
