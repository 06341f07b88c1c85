# Read back a mode's constraints with the netlist

set view_dir $::env(VIEW_DIR)
set mode $::env(VIEW_MODE)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
suppress_message STA 1212

# Read the slow corner, the cells' abstracts and the netlist
foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
  foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_{L,R,SL}VT_SS_nldm_${version}.lib*] {
    read_liberty $lib
  }
}
foreach macro {fakeram7_256x256 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform_dir/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef] {
  read_lef $lef
}
foreach macro {fakeram7_256x256 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $platform_dir/lef/$macro.lef
}
read_verilog $view_dir/hje.v
link_design hje

# Read the constraints
puts "views: reading the $mode constraints"
read_sdc $view_dir/hje_$mode.sdc
puts "views: $mode constraints read back"

# Report what the constraints leave open
check_setup -verbose
