Whole sign-off run on the first full pass
=========================================

1 Run
-----

``signoff run signoff/vanikoro_bin.toml -D pnr=build/pnr_lead3 -j 6`` judged
the routed, extracted database and GDS of the first full pass
(runs/full_pass_1.rst) with every group, in both modes, at SS, TT and FF. It
took 21 minutes. It ran without ``--record``, so the record check failed.

2 Verdict
---------

These lines are the command's own (reasons of open items shortened)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 32 s
    PASS  size         2 of 2 items passed, 34 s
    PASS  structure    7 of 7 items passed, 37 s
    PASS  grid         7 of 7 items passed, 47 s
    PASS  design       14 of 14 items passed, 59 s
    PASS  crossings    6 of 6 items passed, 126 s
    PASS  lvs          7 of 7 items passed, 181 s
    PASS  macros       11 of 11 items passed, 294 s
    PASS  parasitics   3 of 3 items passed, 329 s
    OPEN  electrical   7 of 13 items passed, 329 s
            fail slew/func/SS: 174 pins over; worst _100615_/ENA 0.683 ns (at most 0.32)
    PASS  corners      11 of 11 items passed, 329 s
    OPEN  slack        36 of 42 items passed, 330 s
            fail setup/func/SS: -0.23792 ns (at least 0), u_packer.packet_count[2]$_SDFFE_PP0P_/QN to u_packer.slot_data[1][9]$_DFFE_PP_/D
            fail hold/func/TT: -0.015985 ns
            fail hold/func/FF: -0.041265 ns
            fail hold/shift/SS: -0.099547 ns
            fail hold/shift/TT: -0.10622 ns
            fail hold/shift/FF: -0.11067 ns
    PASS  bench        15 of 15 items passed, 503 s
    PASS  coverage     3 of 3 items passed, 517 s
    PASS  power        4 of 4 items passed, 605 s
    PASS  routing      6 of 6 items passed, 748 s
    PASS  constrained  19 of 19 items passed, 800 s
    PASS  exceptions   3 of 3 items passed, 800 s
    OPEN  clocks       14 of 16 items passed, 800 s
            fail slew/func/TT: 348.98 ps (at most 60), u_packer.slot_data[1][254]$_SDFFCE_PN0P_/CLK
    PASS  sdc          21 of 21 items passed, 801 s
    PASS  equiv        6 of 6 items passed, 815 s
    FAIL  ir           1 of 2 items passed, 901 s
            fail drop/VSS: 3.2724 % (at most 3), 22.9 mV at delaybuf_37_core_clk (91.314, 19.44)
    PASS  gatesim      22 of 22 items passed, 1004 s
    PASS  rtl          7 of 7 items passed, 1079 s
    PASS  drc          3 of 3 items passed, 1149 s
    PASS  mutants      2 of 2 items passed, 1242 s
    OPEN  goals        0 of 1 items passed, 0 s
            fail bench_batch_cycles: 2325 (at most 1324)
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL vanikoro_bin (not signed off): 23 passed; failed: ir, record; open: slack, clocks, electrical, goals

3 Figures
---------

Power on the sustained workload at TT (the power group's figures): 41.85 mW in
all, of which 19.62 mW in the twelve macros (the stated 19.6 mW), 12.62 mW
internal, 9.60 mW switching and 0.036 mW leakage in the cells; 4.73 mW in the
clock network.

IR drop, static, at the bump sources then configured (12 VDD bumps, 6 VSS
bumps, three points each, M8 and M9 straps 21.6 um apart): 1.37% (9.6 mV) on
VDD, 3.27% (22.9 mV) on VSS. The VSS map, binned by 20 um, lies between 6 and
18 mV over the core and peaks at 22.9 mV in the band under the west
write-combining pair, the farthest point from the six VSS bumps.

4 What followed
---------------

The M8 and M9 straps were set 10.8 um apart (twice as dense) and the bump
sources generated again on the new grid. The clock tree, the routed repair
stage and the slew repair of the scan enable followed from the open items; see
runs/full_pass_2.rst.
