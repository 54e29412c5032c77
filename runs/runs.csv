run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2
p01_first_placement,3_place,-47.5,-309.9,0.8,n/a,n/a,12910
c01_clock_tree_trial,5_1_grt (stopped DPL-0036),-39.4 before repair,n/a,n/a,0,n/a,n/a
p02_registered_b0_placement,3_place,18.9,0.0,0.9,n/a,n/a,12871
p03_scan_flops_sized,3_place,-4.6,-13.4,0.9,n/a,n/a,12855
p04_detail_place_options,3_5_place_dp,n/a,-104.6,n/a,n/a,n/a,n/a
p05_scan_enable_tree,3_place,-6.4,-32.7,0.9,n/a,n/a,12966
p06_clock_gate_enables,3_place,-4.6,-15.5,0.9,n/a,n/a,12966
m02_better_tests,coverage (100% lines 99.5% branches),n/a,n/a,n/a,n/a,n/a,n/a
m02_better_tests,mutants (27 of 30 all 19 of 20 control),n/a,n/a,n/a,n/a,n/a,n/a
p07_first_full_pass,6_final sign-off (f757598),-40.2,-264.4,-4.1,0,0 (drc and routing pass),15050 final
e01_routed_repair,eco on p07 6_final (attempts 2 to 6 stopped at DRT-1231),+5.2 estimate,n/a,+4.1 estimate,n/a,n/a,n/a
r01_synthesis_registers,1_synth and 3_place rtl check (-nofsm -nordff),n/a,n/a,n/a,n/a,n/a,27218 synth
p09_second_full_pass,6_final sign-off (dc4bcd0 flow),-23.7,-119.7,-14.1,0,0 (drc and routing pass),15211 final
e02_routed_repair_p09,eco 6_final sign-off (167b3ae flow; 5541a9e configuration),-97.6,-131.9,-30.5,n/a,0 (drc and routing pass),15273 final
e03_routed_repair_dont_use,eco 6_final sign-off (263251a flow; variant eco),-29.6,-48.5,-32.9 (shift FF),n/a,0 (drc and routing pass),n/a
e04_threshold_voltage_repair,eco_vt 6_final sign-off (21fa2c0 flow; variant eco_vt),+6.5,0,-23.8 (shift FF),n/a,0 (drc and routing pass),15255 final
r02_clean_rebuild,6_final rebuilt on a new machine (01f9411 flow; same figures as p09),n/a,n/a,n/a,0,0 (detailed route),n/a
e05_routed_repair_estimated,eco on r02 stopped in detailed route iteration 2 by DRT-1231 on SI pins (270d6a2 flow; ECO_ROUTE=changed),+11.1 placed estimate,n/a,+8.0 placed estimate,n/a,13792 then 2600 after iterations 0 and 1,n/a
e06_routed_repair_full_route,eco_vt 6_final sign-off (a3874ba flow; ECO_ROUTE=all; variant eco_vt),+3.5,0,+1.8,n/a,0 (drc and routing pass),15270 final
e07_routed_repair_port_registers,eco_vt 6_final sign-off (8b1a742 flow; ECO_ROUTE=all; variant eco_vt),+3.4,0,+1.6,n/a,0 (drc and routing pass),15271 final
rt01_route_layer_adjustment,5_2_route of r02 global route again (scratch; not timed),n/a,n/a,n/a,0 at 0.40/0.35 on M2/M3 (37 at 0.60/0.45/0.35),36399 after iteration 0 then 0 in 2 h 39 min (r02: 43980; 3 h 8 min),n/a
h01_hold_buffer_sources,r02's 5_1_grt and sign-off extraction read back (scratch; no new layout),n/a,n/a,n/a,n/a,n/a,n/a
b01_tree_stage_trial,5_1_grt (1ac6b2e tree stage; stopped before detailed route),+10.4 placement estimate,0.0,n/a,0,n/a,14338
s01_one_command_signoff,5_2_route (make signoff of 3dc7160 from a clean clone; later stages running),n/a,n/a,n/a,0,0 after iteration 7 in 3 h 34 min (45469 after iteration 0),n/a
l01_late_change_patch_prototype,late_placed (netlist patch of b01 5_1_grt; placement estimate; not repaired or routed),-2154.3,-1236670.0,-185.2,n/a,n/a,15524
d01_router_memory,5_2_route iteration 0 of s01 started again at 14 threads under jemalloc (scratch; stopped at 40%),n/a,n/a,n/a,n/a,11525 at 30% as s01,n/a
v01_handoff_views,handoff views of s01 base 6_final (not signed off; slack of the stand-alone func SDC at SS),-29.1,-209.1,-3.7 at SS,n/a,n/a,n/a
er01_changed_net_route,route of s01's placed repair in a scratch session (west 45 um window routed; whole die stopped at 13.1 GB),n/a,n/a,n/a,n/a,0 from the router after two scratch routes (window; 5 corner spacing markers from its own check in w5),n/a
s02_one_command_signoff,base 6_final (make signoff of 78e672e from a clean clone; 14 threads; stopped at the routed repair's route),-39.0 at sign-off (func/SS),n/a,-1.1 at sign-off (FF),0,0 after iteration 27 in 2 h 30 min (44997 after iteration 0),n/a
fr01_free_rows_before_placement,3_place of s02 floorplan with the intakes free rows blocked before global placement (scratch; not routed),n/a,n/a,n/a,n/a,n/a,n/a
er02_windowed_eco_route,route of s02's placed repair in windows (whole die; 17 nets in 3 windows; s01 not routed: one window over 93.7% of its die),n/a,n/a,n/a,n/a,1 from the router (NDR spacing of intake 0's tail clock to a VSS pad); router's check 2 corner spacing markers beyond the placed repair's 119 in the same tiles,n/a
c02_estimate_against_extraction,s02 5_1_grt with the global-route estimate against sign-off's extraction (scratch),+36.5 estimated / -39.0 extracted on the reset path,n/a,n/a,n/a,n/a,n/a
s03_one_command_signoff,eco_vt 6_final (make signoff at 14 threads from a clean clone; three starts; commits f576d50 to 200386b),+3.3 at sign-off (func/SS),n/a,-0.9 at sign-off (FF; 1 endpoint),0,0 after iteration 5 in 1 h 32 min (41165 after iteration 0),14276.6
s03f_routed_repair_again,eco_vt 6_final (s03's routed base; routed repair and threshold-voltage repair of 6e5ea52),+3.4 at sign-off (func/SS),n/a,+0.7 at sign-off (FF),0,5 corner spacings at rerouted clock leaves (sign-off routing; 2 in the DRC deck),n/a
l02_late_change_patch_rectified,late_placed (netlist patch rectified at start nets; s03f base 6_final; placement estimate; not repaired or routed),-1083.6,-684569.8,-218.9,n/a,n/a,15424
er03_check_markers_released,scratch changed-net route of s03f's placed repair (trial; releases of the check's kept nets; not merged into a GDS),n/a,n/a,n/a,n/a,"router's check at routed nets: 5, then 9, then 11 corner spacings after releases (version c); 5 and 5 (version b)",n/a
s05_one_command_signoff,eco_vt 6_final (make signoff of 5a07d5e from a clean clone at 14 threads in one start; 5 h 24 min),+4.5 at sign-off (func/SS),n/a,+0.7 at sign-off (FF),0,"30 corner spacings and 5 other markers at the nets that the routed repair routed again (sign-off routing; 20 in the DRC deck); base route 0 after iteration 5",n/a
s06_one_command_signoff,eco_vt 6_final (make signoff of 54f435a from a clean clone at 14 threads in one start; 4 h 29 min),+3.1 at sign-off (func/SS),n/a,+0.3 at sign-off (FF),0,"18 corner spacings at the 18 nets of the routed repair (sign-off routing; 8 in the DRC deck); base route 0 after iteration 5",14624
t07_far_sinks_global_route,5_1_grt (stopped in the hook; clean clone of 9034e62 at 4 threads; trial),n/a,n/a,n/a,n/a,n/a,n/a
t08_routed_repair_swaps_and_patches,eco (routed repair of run s06's routed database with the working tree of the commit carrying the record; trial at 4 threads),-40.1 before the repair (extraction),n/a,+2.1 after the clock steps (extraction),n/a,"18 corner spacings at routed nets after the windowed route; 0 after 18 line-end patches (router's check, 107 tiles)",n/a
t08b_routed_repair_patched,eco_vt 6_final (routed repair and VT repair of c23e583 on run s06's routed database; trial at 4 threads),+3.2 (VT repair on extraction; three corners),n/a,+2.1 (same),n/a,"sign-off routing: no corner spacing; DRC: no M2.S.6 or M3.S.6 in 113 of 561 windows",n/a
s07_signoff,eco_vt 6_final (make signoff from a clean clone: started at e95dbb4 and again at c23e583 after the detailed route; 5 h 35 min),+6.5 at sign-off (func/SS),n/a,+3.4 at sign-off (FF),0,"0 (sign-off routing and DRC); base route 0 after iteration 8; 3 corner spacings of the repair patched",14571
