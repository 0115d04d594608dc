Sign-off groups on the first full pass
======================================

1 Run
-----

``signoff run signoff/vanikoro_bin.toml -D pnr=build/pnr_lead3`` judged the
routed database and GDS of the first full pass (runs/full_pass_1.rst) in two
parts run side by side: ``--only timing`` (-j 6, 554 s) and ``--only
placement,macros,grid,routing,antenna,structure,crossings,size`` (-j 6, 396 s).
The function checks ran in CI. The rest of a whole run (gatesim, equiv, rtl,
power, ir, drc, lvs, goals, faults, record) was not run on this database, so
``runs/signoff.csv`` is not recorded yet.

2 Results
---------

These lines are the command's own::

    PASS  size         2 of 2 items passed, 37 s
    PASS  placement    4 of 4 items passed, 38 s
    PASS  structure    7 of 7 items passed, 40 s
    PASS  grid         7 of 7 items passed, 59 s
    PASS  macros       11 of 11 items passed, 69 s
    PASS  crossings    6 of 6 items passed, 70 s
    PASS  routing      6 of 6 items passed, 396 s
    N/A   antenna      the kit has no antenna rules
    PASS  parasitics   3 of 3 items passed, 182 s
    PASS  corners      11 of 11 items passed, 183 s
    PASS  constrained  19 of 19 items passed, 553 s
    PASS  exceptions   3 of 3 items passed, 553 s
    PASS  sdc          21 of 21 items passed, 554 s
    FAIL  slack        36 of 42 items passed, 184 s
            fail setup/func/SS: -0.23792 ns (at least 0), u_packer.packet_count[2]$_SDFFE_PP0P_/QN to u_packer.slot_data[1][9]$_DFFE_PP_/D; 205 of 9462 endpoints miss, by 7.083 ns in all
            fail hold/func/FF: -0.041265 ns (at least 0), u_lane_0.out_mask[56]$_DFF_P_/QN to u_packer.in_mask[56]$_SDFF_PN0_/D; 375 of 9298 endpoints miss, by 8.698 ns in all
            fail hold/shift/FF: -0.11067 ns (at least 0), u_packer.slot_data[3][136]$_DFFE_PP_/QN to u_packer.slot_data[1][252]$_DFFE_PP_/SI; 786 of 17517 endpoints miss, by 14.91 ns in all
    FAIL  clocks       14 of 16 items passed, 553 s
            fail slew/func/TT: 348.98 ps (at most 60), u_packer.slot_data[1][254]$_SDFFCE_PN0P_/CLK; 57 of 8223 pins over
    FAIL  electrical   7 of 13 items passed, 181 s
            fail slew/func/SS: 174 pins over; worst _100615_/ENA 0.683 ns (at most 0.32), place3461/A 0.6339 ns (at most 0.32)
    figures: synth_cells=57270 die_area_um2=30450 core_area_um2=27486 cell_area_um2=8572.1 wire_length_um=5.0378e+05
    figures: period_ns=1.111 setup_slack_ns=-0.23792 hold_slack_ns=-0.11067 timed_endpoints=27885 exceptions=19

3 Diagnosis
-----------

Every miss lies in the stream packer. Its step register fans out to the four
half-line slots of 256 bits each (packet_count to slot_data), and the
register-level clock gate that synthesis put on one slot drives 57 flip-flops
with a 349 ps clock slew, because the tree builder left its output net
unbuffered. The same gate's enable carries a 683 ps slew. The hold misses are
on the lane-to-packer mask register at FF and on scan links between
neighbouring slot flip-flops in shift, where the skew of the packer's branches
exceeds the hold buffers placed at the tree stage.

4 Next work
-----------

Buffer the register-level gate outputs in the tree (clock net repair on every
gated net), repair slew before the route, and shorten the packer's slot write
(a registered slot select), then an ECO for the remaining hold.
