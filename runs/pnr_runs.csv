run,netlist_cells,stage_reached,setup_wns_ns,setup_tns_ns,hold_wns_ns,gpl_overflow,congestion,drc,cell_area_um2,runtime_s,record
place_1,91519,7 failed (PPL-0104),,,,,,not routed,,46,pnr_place_1.rst
place_2,91519,9 placed timing,0.0812,0.000,-0.0106,,1.0325,not routed,11177.6,1489,pnr_place_1.rst
place_3,91519,7 stopped in repair_timing,-0.740,-1492.9,,,,not routed,,1844,pnr_place_2.rst
place_4,91519,9 placed timing,0.0528,0.000,-0.0106,0.0988,1.0338,not routed,11286.7,1588,pnr_place_2.rst
stitch_2,91519,9 placed timing,0.0528,0.000,-0.0106,0.0988,1.0338,not routed,11289.9,51,pnr_stitch_1.rst
place_plain,91519,7 placed,0.0025,0.000,,0.0991,1.0281,not routed,11555.2,215,pnr_place_3.rst
place_5,57282,9 placed timing,0.0215,0.000,-0.0101,0.0993,0.9935,not routed,7694.8,757,pnr_place_3.rst
