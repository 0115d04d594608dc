run,design,stage_reached,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc_count,area_um2,record,hold_buffers,final_cells
synth_lanes1,"LANES=1, 57063 cells",synthesis,0.3410,0.000,,,,6961.7,lanes_sizing.rst,,
synth_lanes2,"LANES=2, 91553 cells",synthesis,0.3399,0.000,,,,10850.7,lanes_sizing.rst,,
synth_lanes3,"LANES=3, 128116 cells",synthesis,0.3468,0.000,,,,14911.9,lanes_sizing.rst,,
place_1,"LANES=2, 91519 cells",7 failed (PPL-0104),,,,,,,pnr_place_1.rst,,
place_2,"LANES=2, 91519 cells",9 placed timing,0.0812,0.000,-0.0106,,,11177.6,pnr_place_1.rst,,
place_3,"LANES=2, 91519 cells",7 stopped in repair_timing,-0.740,-1492.9,,,,,pnr_place_2.rst,,
place_4,"LANES=2, 91519 cells",9 placed timing,0.0528,0.000,-0.0106,gpl 0.0988,,11286.7,pnr_place_2.rst,,
stitch_2,"LANES=2, 91519 cells",9 placed timing,0.0528,0.000,-0.0106,gpl 0.0988,,11289.9,pnr_stitch_1.rst,,
place_plain,"LANES=2, 91519 cells",7 placed,0.0025,0.000,,gpl 0.0991,,11555.2,pnr_place_3.rst,,
place_5,"LANES=1, 57282 cells",9 placed timing,0.0215,0.000,-0.0101,gpl 0.0993,,7694.8,pnr_place_3.rst,,
route_1,"LANES=2, 95255 instances",global route repair (stopped),-0.126,-10.947,-0.001,0,,,route_1.rst,,
route_2,"LANES=2, 95255 instances",clock tree,-0.178,-14.831,0.002,,,,route_2.rst,,
route_3,"LANES=2, 95255 instances","detailed route, fill, GDS",-0.2218,-8.298,-0.1671,0,0 (router),12623.0,route_3.rst,,
full_pass_1_cts,"LANES=1, 57282 cells","clock tree, repaired",0.0140,0.000,0.0034,,,16489.2,full_pass_1.rst,,
full_pass_1_groute,"LANES=1, 57282 cells","global route, repaired",0.0008,,-0.0062,0,,,full_pass_1.rst,,
full_pass_1_route,"LANES=1, 57282 cells","detailed route, fill, GDS",-0.2379,-7.087,-0.0413,0,0 (router),16581.2,full_pass_1.rst,,
full_pass_2_cts,"LANES=1, 57282 cells","clock tree, repaired",0.0147,0.000,0.0034,,,16457.3,full_pass_2.rst,7644,
full_pass_2_groute,"LANES=1, 57282 cells","global route, repaired",-0.0467,-0.312,-0.0378,0,,16522.9,full_pass_2.rst,,
full_pass_2_droute,"LANES=1, 57282 cells","detailed route, extracted",-0.0217,-0.060,-0.1334,,0 (router),,full_pass_2.rst,,
full_pass_2_final,"LANES=1, 57282 cells","routed repair in one session, fill, GDS, signoff",0.0078,0.000,-0.0539,0,21541 (signoff drc),16983.0,full_pass_2.rst,,
full_pass_2_two_sessions,"LANES=1, 57282 cells","routed repair in two sessions, fill, GDS, signoff",0.0078,0.000,-0.0539,0,0 (signoff drc),16983.0,full_pass_2.rst,"7644 at the tree, 6298 in the routed repair (global-route repair not counted)",73103
full_pass_3_cts,"LANES=1, 57270 cells","clock tree, repaired",0.0078,0.000,0.0037,,,16447.5,full_pass_3.rst,6201,
full_pass_3_groute,"LANES=1, 57270 cells","global route, repaired",0.0106,0.000,-0.0092,0,,16614.8,full_pass_3.rst,1900,
full_pass_3_droute,"LANES=1, 57270 cells","detailed route, extracted",0.0261,0.000,-0.1273,,0 (router),,full_pass_3.rst,,
full_pass_3_eco,"LANES=1, 57270 cells","routed repair and detailed route on kept guides, extracted",0.0361,0.000,-0.0059,,0 (router),,full_pass_3.rst,5411,
full_pass_3_final,"LANES=1, 57270 cells","hold repair, detailed route, fill, GDS, signoff",0.0277,0.000,-0.0218,0,0 (signoff drc),17022.2,full_pass_3.rst,103,72574
tree_attempt_3,"LANES=1, 57270 cells","clock tree without the builder root buffers, long branches split; detailed route, extracted",-0.0001,-0.000,0.0035,0,0 (router),16595.0,full_pass_3.rst,8133,
hold_repair_after_release,"LANES=1, 57270 cells","hold repair with the constraints read after the parasitics, on the release database; detailed route, finish, signoff slack",0.0320,0.000,-0.0001,,0 (router),17026.8,full_pass_3.rst,63,72637
full_pass_4_final,"LANES=1, 57270 cells","upper tree rebuilt by place; routed repairs, hold repair, detailed route, fill, GDS, signoff",0.0100,0.000,-0.0021,0,1 (signoff routing),16663.8,full_pass_4.rst,8861,72685
full_pass_5_cts,"LANES=1, 57270 cells","clock tree, repaired",0.0206,0.000,0.0039,,,16287.8,full_pass_5.rst,4169,
full_pass_5_groute,"LANES=1, 57270 cells","global route, repaired",-0.0185,-0.095,-0.0098,0,,16377.9,full_pass_5.rst,804,
full_pass_5_droute,"LANES=1, 57270 cells","detailed route, extracted in its own session",0.0043,0.000,-0.0699,,0 (router),,full_pass_5.rst,,
full_pass_5_eco,"LANES=1, 57270 cells","routed repair, every wire routed again on kept guides, extracted",0.0133,0.000,-0.0073,,0 (router),,full_pass_5.rst,3746,
full_pass_5_final,"LANES=1, 57270 cells","hold repair, detailed route, route fix (313 nets), fill, GDS, signoff",0.0101,0.000,0.0082,0,0 (signoff routing),16663.8,full_pass_5.rst,142,72685
release_1_0_1_rebuild_groute,"LANES=1, 57270 cells, commit c0eab9f from a clean clone","global route, estimate",-0.0185,-0.095,-0.0098,0,,16377.9,hold_recovery_1.rst,4973,
hold_trial_1_groute,"LANES=1, 57270 cells, one hold check, chains by clock branch, macro taps","global route, estimate",-0.0319,-0.088,0.0003,0,,16174.7,hold_recovery_1.rst,2314,
hold_trial_2_cts,"trial 1 with input-capture leaf drivers fed two levels higher","clock tree, estimate (stopped)",-0.2391,-12.241,-0.0686,,,16420.1,hold_recovery_1.rst,5838,
hold_trial_3_cts,"trial 1 with bank write taps one level below the gate","clock tree, estimate (stopped)",0.0049,0.000,0.0081,,,16351.7,hold_recovery_1.rst,4904,
hold_trial_4_groute,"trial 1 with bank write taps on a merge gate clone","global route, estimate",-0.0217,-0.037,-0.0032,0,,16184.7,hold_recovery_1.rst,2450,
hold_trial_5_groute,"trial 4 with chain runs ordered by leaf-group arrival","global route, estimate",-0.0283,-0.439,0.0005,0,,16149.1,hold_recovery_1.rst,1772,
release_1_0_1_rebuild_final,"LANES=1, 57270 cells, commit c0eab9f from a clean clone","make signoff to its end, signoff run --record",0.0101,0.000,0.0082,0,0 (signoff routing),16663.8,hold_census_1.rst,8866,72685
hold_trial_5_droute,"trial 5 flow (commit 9149a4a)","detailed route, extracted in its own session",-0.0053,-0.011,-0.0061,,0 (router),,hold_recovery_1.rst,1772,
hold_trial_5_eco,"trial 5 flow (commit 9149a4a)","routed repair on the extraction",,,,,,,hold_recovery_1.rst,1959,
hold_trial_5_eco_route,"trial 5 flow (commit 9149a4a)","routed repair, every wire routed again, extracted; hold repair added nothing",-0.0030,-0.004,0.0019,,0 (router),,hold_recovery_1.rst,1959,
full_pass_6_groute,"LANES=1, 57270 cells, commit 3f2834f from a clean clone","global route, estimate",-0.0283,-0.439,0.0005,0,,16149.1,full_pass_6.rst,1772,
full_pass_6_final,"LANES=1, 57270 cells, commit 3f2834f from a clean clone (views of 5f14407)","make signoff to its end, signoff run --record",0.0253,0.000,0.0018,0,0 (signoff routing),16165.7,full_pass_6.rst,1959,65859
power_attempt_2,"final database of full_pass_6 with 1582 LVT-to-RVT swaps (copy, not in the flow)","signoff run --only power,slack: 41.945 mW",0.0136,,0.0018,,,,full_pass_6.rst,1959,65859
tree_taps_none,"scan-stitched database of full_pass_6; bank write pins on the gate clone without taps","tree stage only; hold -165.6 ps before repair, 13089 hold buffers, legalization failed",,,,,,,full_pass_7.rst,13089,
tree_taps_x8,"scan-stitched database of full_pass_6; taps BUFx8 at the sixth pass's levels","tree stage only, estimate",0.0192,0.000,0.0080,,,16120.3,full_pass_7.rst,1636,
tree_taps_x4f_up,"scan-stitched database of full_pass_6; taps BUFx4f, read one and write-combining two levels up","tree stage only, estimate",0.0329,0.000,0.0095,,,16097.4,full_pass_7.rst,1340,
tree_taps_x4f,"scan-stitched database of full_pass_6; taps BUFx4f, write-combining one level up","tree stage only, estimate",0.0197,0.000,0.0080,,,16121.3,full_pass_7.rst,1671,
full_pass_7_groute,"LANES=1, 57270 cells, commit 4bfc64e from a clean clone","global route, estimate",-0.0180,-0.143,-0.0086,0,,16139.2,full_pass_7.rst,1503,
full_pass_7_final,"LANES=1, 57270 cells, commit 4bfc64e from a clean clone","make signoff to its end: SIGNOFF FAIL (electrical 4 pins at SS, rebuilt); power 41.851 mW",0.0157,0.000,0.0063,0,0 (signoff routing),16154.5,full_pass_7.rst,1667,65649
slew_fix_trial,"copy of full_pass_7 from 13_eco_route with the hold repair of commit 0a5ee84 (by hand, not make)","signoff run --only electrical,slack,power,routing: 4 passed; power 41.855 mW",0.0177,,0.0077,,0 (signoff routing),,full_pass_7.rst,1667,
full_pass_8_groute,"LANES=1, 56699 cells, RTL 6060b53, flow 1436687 from a clean clone","global route, estimate",0.0033,0.000,-0.0068,0,,16092.4,full_pass_8.rst,1661,
full_pass_8_final,"LANES=1, 56699 cells, RTL 6060b53, flow d7dc1b2 from a clean clone","make signoff to its end: SIGNOFF FAIL (rebuilt only); with the views committed (259f86d) SIGNOFF PASS; power 41.489 mW",0.0262,0.000,0.0086,0,0 (signoff routing),16098.5,full_pass_8.rst,1724,65194
