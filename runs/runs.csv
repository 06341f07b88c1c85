run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
first_synthesis,1_synth,not run,not run,not run,not run,not run,7479,01_synthesis.rst
first_placement,3_2_detail_place,-112.5,-4712,not run,not run,not run,41093,02_first_placement.rst
constraints_early,2_4_pdn,not judged,not judged,not judged,not run,not run,not read,03_constraints_early.rst
setup_repair_trial,3_2_detail_place,-180.7,-17242,not run,not run,not run,41098,04_setup_repair_trial.rst
channel_blockages,3_1_global_place,not read,-3883,not run,not run,not run,41647,05_channel_blockages.rst
placement,3_2_detail_place,-60.0,-467,not run,not run,not run,41681,06_trial_route.rst
trial_route,3_3_trial_route,-111.8,-4365,not run,1040,not run,41681,06_trial_route.rst
gap_pins_placement,3_2_detail_place,-91.0,-582,not run,not run,not run,41617,08_cts_repair.rst
gap_pins_trial_route,3_3_trial_route,-117.5,-6222,not run,883,not run,41617,07_clock_tree.rst
clock_tree,4_2_cts,-322.2,-26347,-145.5,not run,not run,not read,07_clock_tree.rst
cts_repair,4_3_cts_repair,-77.5,-826,-119.3,not run,not run,43262,08_cts_repair.rst
global_route,5_1_global_route,-179.1,-32121,not read,1283,not run,not read,09_global_route.rst
global_route_layers,5_1_global_route,-208.4,-23377,-153.3,0,not run,not read,10_global_route_layers.rst
place_C,3_2_detail_place,-68.3,-231,not run,not run,not run,41238,11_placement_timing.rst
place_D,3_2_detail_place,-47.8,-137,not run,not run,not run,41708,11_placement_timing.rst
cts_repair_D,4_3_cts_repair,-98.7,-3156,-54.5,not run,not run,43332,11_placement_timing.rst
global_route_D,5_1_global_route,-125.3,-12525,-80.6,0,not run,43332,11_placement_timing.rst
route_signoff_B,6_final,-353.3,-40820,-197.4,0,0,43262,12_route_signoff.rst
grt_L,5_1_global_route,-90.65,-6782,2.93,0,not run,43669,28_run_l.rst
grt_M,5_1_global_route,-83.67,-1492,3.05,0,not run,43955,28_run_l.rst
route_L,6_final,-66.5,-884,0.07,0,0,not read,28_run_l.rst
grt_N,5_1_global_route,-52.84,-3354,1.03,0,not run,44081,29_run_n.rst
route_N,6_final,-59.9,-1056,0.09,0,0,not read,29_run_n.rst
grt_O,5_1_global_route,-33.14,-824,-2.89,0,not run,43958,30_run_o.rst
route_O,6_final,-5.97,-6,-6.83,0,1,not read,30_run_o.rst
route_O_again,5_2_detail_route,-33.14 (global route),-824,-2.89,0,1,not read,31_run_o_short.rst
route_O_eco,6_final,-5.97,-6,-6.83,0,0,not read,31_run_o_short.rst
