Second full pass: make signoff from a clean checkout
====================================================

1 Run
-----

A clean clone of the repository ran the flow with an empty HOME, its build
folder inside the clone and every OpenROAD stage at 8 threads, while the flow
was still being committed: synthesis and the stages to the taps from commit
ff1e4da, the power grid to the scan stitch from 3e94172, and then
``make signoff`` (``scripts/signoff.sh`` with ``SIGNOFF_ARGS=--record``) from
5adc605, with the routed repair stage's script from 7702891, which reached
the clone before that stage started. make redoes a stage when its inputs'
content changes, and no stage's inputs changed after it ran, so the results
are those of a build of commit 7702891. The RTL is that of commit 0b6a5bb.

2 Stages
--------

==================  ======  =====================================================
Stage               Time    Result
==================  ======  =====================================================
Placement           13 min  62,586 instances, 57.1% with taps and macros,
                            +32.4 ps setup at SS (ideal clocks)
Clock tree          172 s   254 register-level gate clones, 7,644 hold buffers;
                            +14.7 ps setup at SS, +3.4 ps hold at FF
Global route        663 s   no overflow before or after repair; -46.7 ps setup
                            at SS, -37.8 ps hold at FF after the final reroute
Detailed route      2908 s  17,415, 2,429, 1,828, 62, 0 violations
==================  ======  =====================================================

Stage figures use placement or global-route parasitics, and the clock tree
the M5 figure for its wires. Global routing reported, before its repair,
-212.4 ps of setup and -45.6 ps of hold; its setup repair ran with a 20 ps
margin.

3 Routed repair
---------------

The first run of the routed repair stage repaired on the kit's extraction of
the routed database and then routed only the nets whose pins had changed,
between ``global_route -start_incremental`` and ``-end_incremental``. The
detailed router's first iteration on that database counted 2,056,487
violations and the stage stopped with 8,620 lines of::

    Error: checkConnectivity break, net _051639_

on nets, clock nets among them, that the repair had not touched. The stage
was changed to take up every wire after the repair and route the design again
from a fresh global route (commit 783946f), and ran again from the same
detailed-route database:

==========================  ==========  ==========  ==========  ==========
Extracted, ns               setup SS    setup FF    hold SS     hold FF
==========================  ==========  ==========  ==========  ==========
Routed, before repair       -0.0217     +0.2811     -0.1334     -0.1173
After repair and reroute    +0.0078     +0.2696     -0.0228     -0.0539
==========================  ==========  ==========  ==========  ==========

These hold figures count the scan chain links, which the stage times for
hold. The repair inserted 13 buffers on 14 nets for slew, resized 6 cells for
setup and inserted 6,298 hold buffers (2,869 endpoints, 10 ps margin). The
global route had no overflow, and the detailed route went 18,031, 2,533,
1,871, 76, 9, 6, 0 violations; the stage took 4,099 s.

4 Finish and clock insertion
----------------------------

Fill, extraction and timing in ``flow/pnr/finish.tcl`` (func constraints, chain
links out of timing) gave::

    corner    setup WNS    setup TNS   hold WNS     hold TNS
    slow         0.0078        0.000     0.0174        0.000
    fast         0.2696        0.000    -0.0369       -2.916
    instance area (um2)             16983.0

The worst hold endpoints are the packer's chunk-offset registers at FF
(-36.9 ps at ``u_packer.chunk_offset[199]``), the latest clock sinks of the
design. The reroute also took up and routed again the clock nets, so the
tree's arrivals after it differ from those the hold repair had balanced
against. ``scripts/clock_insertion.tcl`` on the extracted final database::

    clock      sinks      count      min     mean      max     skew  latest sink
    core_clk   all         8006    228.9    293.2    399.7    170.8  u_packer.chunk_offset[199]$_DFFE_PP_/CLK   (SS)
    core_clk   all         8006    143.6    191.9    285.6    141.9  u_flush.line_data[473]$_DFFE_PP_/CLK      (FF)
    FAIL  clock insertion: 491 sinks over 350 ps at SS, worst 399.7 ps

By unit at SS the lane reaches 244 to 272 ps, the walker 229 to 301, the merge
252 to 307, the input buffer 261 to 308, and the W register 258 to 339; the
flush (255 to 395) and the packer (275 to 400) carry every sink over the limit.
Extracted wires made the flush and packer branches 46 and 25 ps slower than
the tree stage's estimate (349 and 374 ps).

5 Sign-off
----------

``signoff run signoff/vanikoro_bin.toml -j 8 --record`` judged the final
database and GDS, every group, in both modes at SS, TT and FF (18 minutes).
The command's lines, with long reasons cut::

    PASS  size         2 of 2 items passed, 36 s
    PASS  placement    4 of 4 items passed, 40 s
    PASS  structure    7 of 7 items passed, 43 s
    PASS  grid         7 of 7 items passed, 57 s
    PASS  design       14 of 14 items passed, 83 s
    PASS  crossings    6 of 6 items passed, 215 s
    FAIL  lvs          6 of 7 items passed, 234 s
            fail gds/wires: 16 wires, vias or pins of the database are missing from the GDS: on M2 at 128.814 14.157 um, ...
    OPEN  electrical   7 of 13 items passed, 270 s
            fail slew/func/SS: 58 pins over; worst _077946_/A 0.4666 ns (at most 0.32), _078069_/A 0.4605 ns (at most 0.32)
    PASS  parasitics   3 of 3 items passed, 275 s
    PASS  corners      11 of 11 items passed, 277 s
    FAIL  slack        37 of 43 items passed, 278 s
            fail pending/setup/func/SS: nothing fails under the pending row vanikoro_bin:slack:setup/func/SS: remove the row
            fail hold/func/TT: -0.011611 ns, u_packer.in_index[3]$_DFF_P_/QN to u_packer.slot_data[2][3]$_DFFE_PP_/D; 21 of 9552 endpoints miss
            fail hold/func/FF: -0.036921 ns, u_packer.word_count[16]$_SDFFE_PP0P_/QN to u_packer.chunk_offset[199]$_DFFE_PP_/D; 191 of 9552 endpoints miss
            fail hold/shift/SS: -0.022795 ns, u_writer.axi_wdata[37]$_DFFE_PP_/QN to u_packer.chunk_offset[166]$_DFFE_PP_/SI; 46 of 17771 endpoints miss
            fail hold/shift/TT: -0.042233 ns; 97 of 17771 endpoints miss
            fail hold/shift/FF: -0.053874 ns, u_flush.line_data[19]$_DFFE_PP_/QN to u_packer.chunk_offset[12]$_DFFE_PP_/SI; 292 of 17771 endpoints miss
    PASS  coverage     3 of 3 items passed, 324 s
    PASS  power        4 of 4 items passed, 401 s
    PASS  macros       11 of 11 items passed, 560 s
    PASS  equiv        6 of 6 items passed, 626 s
    PASS  bench        15 of 15 items passed, 630 s
    PASS  exceptions   3 of 3 items passed, 717 s
    PASS  constrained  19 of 19 items passed, 717 s
    OPEN  clocks       14 of 16 items passed, 717 s
            fail slew/func/TT: 196.51 ps (at most 60), u_packer.in_mask[9]$_SDFF_PN0_/CLK; 1 of 8223 pins over
    PASS  sdc          21 of 21 items passed, 718 s
    PASS  ir           2 of 2 items passed, 797 s
    FAIL  routing      5 of 22 items passed, 838 s
            fail rules/Corner_Spacing/M3: 5097 in build/signoff/vanikoro_bin/routing/violations.txt: _000001_ and _007594_ at 128.691 112.797 um, ...
            (17 rule items over M2 to M6 in all)
    PASS  gatesim      22 of 22 items passed, 912 s
    FAIL  drc          2 of 7 items passed, 1033 s
            fail rule/M2.S.6: 230 ...; stock blocks have none
            fail rule/M3.S.6: 1646 ...; stock blocks have none
            fail rule/V1.M2.EN.2: 19657 of 'enclosure of V1 by M2 on one side : 5nm' ...; stock blocks have none
            fail rule/V1.S.3: 8 ...; stock blocks have none
    PASS  rtl          7 of 7 items passed, 1087 s
    PASS  mutants      2 of 2 items passed, 1092 s
    OPEN  goals        0 of 1 items passed, 0 s
            fail bench_batch_cycles: 2325 (at most 1324)
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL vanikoro_bin (not signed off): 20 passed; failed: routing, drc, lvs, slack; open: clocks, electrical, goals

(The lock check was not applicable in the clone, which has no locked limits
beside it to compare with.)

Figures of the run: setup +7.8 ps at SS, the worst of both modes; hold
-53.9 ps (shift, FF) and -36.9 ps (func, FF); power 42.74 mW on the sustained
workload at TT, 19.62 mW of it in the macros and 5.32 mW in the clock network;
IR drop 1.57% (11.0 mV) on VDD and 2.50% (17.5 mV) on VSS, both at
``macro_clock_buffer_5`` (182.0, 35.9 um); clock latency 284 ps (mean at SS)
and skew 165 ps; utilization 61.8%; wire 500,740 um.

The denser M8 and M9 mesh took the VSS drop from 3.27% to 2.50%. Setup is
met in every mode and corner. The routed repair's detailed route, made in the
repair session, broke the routing rules and the DRC deck, and lost 16 shapes
in the GDS; the hold misses come from the reroute of the clock nets.

6 Target scripts
----------------

``make targets`` on the final database, as ``make signoff`` ran it::

    scan_shift_sim: PASS (16 chains, 8219 flops, 1602 shift cycles)
    four_state_sim: PASS (7 controls known over 400 cycles after reset, 4 unit gates open in reset)   (synthesized netlist)
    four_state_sim: PASS (7 controls known over 400 cycles after reset, 4 unit gates open in reset)   (final netlist)
    run          cells (mW)    clock (mW)   macros (mW)  annotated  activity
    workload        23.1087        5.3246        0.0000     100.0%  build/targets/power/workload.saif
    idle             2.1940        1.2822        0.0000     100.0%  build/targets/power/idle.saif
    idle_power: PASS (idle 2.194 mW over workload 23.109 mW = 9.49%, limit 15%)
    vt_mix: PASS (no SLVT, RVT 79.1% LVT 20.9% of 73103 cells by count, RVT 57.1% LVT 42.9% by area)
    utilization: PASS (start 54.09%, target 54 +- 1%; end 61.79%; core 189.216 x 145.260 um)
    targets: 0 of 5 failed

The idle power script read sign-off's TT parasitics of this run.

7 Check of the pass's own detailed route
----------------------------------------

``signoff run --only routing`` on the pass's detailed-route database
(11_droute, routed in a session of its own before the routed repair) passed::

    PASS  routing      6 of 6 items passed, 334 s

So the routing and DRC errors of section 5 came with the routed repair stage's
route, not with the flow's routing settings. Commit b820443 ends the repair
stage with its global route and routes its database in a fresh session.

8 The routed repair in two sessions
-----------------------------------

With commit b820443 the routed repair stage ends with its global route, and
``droute.tcl`` routes its database in a session of its own
(``DROUTE_FROM=12_eco DROUTE_TO=13_eco_route``). A second clone of the
repository at that commit ran ``make signoff`` with ``--record``, starting from
copies of this pass's databases up to the detailed route. The detailed-route
database (11_droute) was marked up to date by hand: the commit changed
``droute.tcl`` only to take the stage names from make, with the former names as
defaults, and redoing that stage would have given the same route in 48
minutes. Every later stage ran:

==================  ======  =====================================================
Stage               Time    Result
==================  ======  =====================================================
Routed repair       487 s   the same repair (13 slew buffers, 6 resized, 6,298
                            hold buffers); global route without overflow
Detailed route      2302 s  18,031, 2,533, 1,871, 76, 9, 6, 0 violations
Finish, GDS         80 s    the same extracted timing as section 4
==================  ======  =====================================================

The router gave the same route as in the repair session, and the timing,
clock insertion, power and IR figures equal those of sections 4 and 5. The
whole sign-off run (11 minutes at 8 cores) now passes routing, DRC and LVS::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 26 s
    PASS  placement    4 of 4 items passed, 27 s
    PASS  structure    7 of 7 items passed, 31 s
    PASS  grid         7 of 7 items passed, 40 s
    PASS  design       14 of 14 items passed, 63 s
    PASS  bench        15 of 15 items passed, 111 s
    PASS  macros       11 of 11 items passed, 125 s
    PASS  crossings    6 of 6 items passed, 130 s
    PASS  coverage     3 of 3 items passed, 131 s
    PASS  lvs          7 of 7 items passed, 156 s
    PASS  parasitics   3 of 3 items passed, 184 s
    OPEN  electrical   7 of 13 items passed, 184 s
    FAIL  slack        37 of 43 items passed, 184 s
    PASS  corners      11 of 11 items passed, 185 s
    PASS  equiv        6 of 6 items passed, 185 s
    PASS  constrained  19 of 19 items passed, 402 s
    OPEN  clocks       14 of 16 items passed, 402 s
    PASS  exceptions   3 of 3 items passed, 402 s
    PASS  sdc          21 of 21 items passed, 402 s
    PASS  power        4 of 4 items passed, 472 s
    PASS  routing      6 of 6 items passed, 477 s
    PASS  ir           2 of 2 items passed, 583 s
    PASS  gatesim      22 of 22 items passed, 606 s
    PASS  drc          3 of 3 items passed, 643 s
    PASS  mutants      2 of 2 items passed, 698 s
    PASS  rtl          7 of 7 items passed, 752 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        0 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL vanikoro_bin (not signed off): 23 passed; failed: slack; open: cloc

(As in section 5, the lock check was not applicable in the clone.) The
routing check found 0 rule violations, 0 shorts and 0 opens of 74,442
signal nets; the DRC deck ran 258 rules with no marker beyond a stock block's
and no shape missing from the GDS; LVS traced all 74,444 nets and 717 ports.
The slack group failed here only on the pending list's setup row, which no
longer had a miss under it and is now removed. The run's figures are in
runs/signoff.csv.

The router's violation counts at each iteration and the wire length
(500,740 um) were those of the repair session's route. That session had
extracted its route before it saved the database, which the two-session stage
no longer does, so the errors of section 5 came with the database the repair
session wrote, not with the route; which step altered the shapes was not
traced further.

With the pending list of the commit that records this pass (the setup row
removed, the hold, slew and clock-slew rows given this pass's figures),
``signoff run --only slack,clocks,electrical,goals`` on the same database gave::

    OPEN  electrical   7 of 13 items passed, 104 s
    OPEN  slack        37 of 42 items passed, 104 s
    OPEN  clocks       14 of 16 items passed, 302 s
    OPEN  goals        0 of 1 items passed, 0 s
    SIGNOFF PARTIAL vanikoro_bin (not signed off): 0 passed; open: slack, clocks, electrical, goals; not run: ...

so every miss of the whole run is an open item of the pending list.

``make targets`` on this second clone's final database gave the same five
passes and figures as section 6 (idle power 9.49%, 16 chains and 8,219 flops
shifted, no SLVT, 61.79% at the end).
