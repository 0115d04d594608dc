Sixth full pass: release 1.1 from a clean clone
===============================================

1 Changes against release 1.0.1
-------------------------------

The RTL, the constraints of both modes, synthesis, the floorplan and the
placement are those of release 1.0.1 (commit c0eab9f). The stages from scan
stitching on changed after the hold census of 1.0.1 (runs/hold_census_1.rst)
and the trials that followed it (runs/hold_recovery_1.rst, trial 5):

==============================================  =============================================================
Change                                          Cause (census of 1.0.1)
==============================================  =============================================================
Every repair stage times the same hold checks,  the routed repair was the first to time the chain links, and
chain links and scan inputs included, with one  its 3,746 buffers came almost all from them (3,052) and from
margin (10 ps, scan inputs 20 ps early)         the changed margins
Each macro clock pin has a tap of its own: the  the SRAM write pins held 4,339 buffers; their clocks hung at
banks' write clocks on a clone of the merge     the leaf level, 30 to 52 ps after the registers that launch
gate at the root, the write-combining clocks    into them at FF
one level above the leaf feed, the banks' read
clocks at the leaf feed
Chains stitched by clock root and gate group,   1,123 links joined flops under different unit roots, and the
then by place; each run under one root ordered  chain links held 3,138 buffers
by leaf-group arrival at the tree stage; a
lockup latch (``DLLx1``) on the launch flop's
leaf for each link left between roots
The hold repair after the last route also       the second route of trial 5 left setup at -3.0 ps at SS
repairs setup where an endpoint misses
==============================================  =============================================================

The input ports' class (979 buffers on ``prim_data`` into the primitive
buffer's entries) has no change: trial 2 clocked the entries earlier and broke
their timing.

2 Run
-----

A clean clone of commit 3f2834f ran ``make signoff`` with
``SIGNOFF_ARGS=--record`` and an empty HOME, every OpenROAD stage at 8
threads, every stage built by make and run to its end, nothing stopped and no
database taken by hand (02:54 to 06:37 UTC, sign-off and target scripts included).

==================  ==========  ======================================================
Stage               Time        Result
==================  ==========  ======================================================
Synthesis to scan   8 min       57,270 cells after synthesis, as in 1.0.1
stitch
Clock tree          136 s       23 lockup latches; 1,696 hold buffers (4,169 in 1.0.1)
Global route        374 s       no overflow; -28.3 ps setup at SS and +0.5 ps hold at
                                FF (global-route parasitics); 76 hold buffers (804);
                                16,149.1 um2 of cells (16,377.9)
Detailed route      2904 s      17,260, 2,591, 1,774, 40, 5, 4, 4, 0 violations
                                (router)
Extraction          24 s        11_droute.spef
Routed repair       131 s       before: -5.3 ps setup at SS, -6.1 ps hold at FF; 34
                                slew buffers, 187 hold buffers (3,746); 221 new cells,
                                490 nets with new pins
Detailed route      2901 s      every wire again on the kept guides: 17,183, 2,428,
                                1,606, 37, 3, 3, 0 violations
Extraction          20 s        13_eco_route.spef
Hold repair         76 s        before: -3.0 ps setup at SS, +26.4 ps hold at SS and
                                +1.9 ps at FF; no hold buffer (142); one Vt swap took
                                the worst setup endpoint to +23.9 ps; 2 nets with new
                                pins
Detailed route      46 min      17,183, 2,428, 1,606, 37, 3, 3, 0 violations (the
                                router 2566 s)
Route fix           1901 s      check: 818 markers; 290 signal nets routed again
                                (1,407, 40, 26, 1, 1, 0 violations); check: 471
                                markers
Finish              77 s        extracted: setup +25.3 ps at SS and +265.2 ps at FF;
                                hold +26.9 ps at SS and +1.8 ps at FF (the flow's view,
                                func constraints with the chain links timed);
                                16,165.7 um2 of cells (16,663.8 in 1.0.1)
==================  ==========  ======================================================

Up to the hold repair every figure is trial 5's (runs/hold_recovery_1.rst,
section 4), digit for digit. Hold buffers over the stages: 1,696 + 76 + 187 +
0 = 1,959, against 8,861 in 1.0.1. The hold repair's log prints its timing
summary of before the repair a second time at its end; the figures after the
swap are those of the repair's own table (+23.9 ps at SS).

3 Route fix
-----------

The whole-block check of the last detailed route gave 818 markers (546
end-of-line keep-outs, 148 metal spacings, 53 end-of-line spacings, 50 corner
spacings and 21 minimum widths). After the 290 signal nets at the markers were routed again
(0 router violations, 0 unrouted nets), the check gave 471 markers (441 in
1.0.1, 338 of those on the checker's tile edges; this run's were not classed
by place); sign-off's routing check finds none (section 5).

4 Hold buffers of the final database
------------------------------------

``make hold_census`` on the final database and its SPEF (one session at SS
and one at FF, func with the chain links and scan inputs timed as every
repair stage times them) classes the 1,959 hold buffers by the endpoint of
the worst hold path through each, and gives each buffer the first stage
database that holds it. Every buffer has a hold path through it.

.. table:: Table 1. Hold buffers by class and stage, release 1.1 against 1.0.1

   ==============================  =======  =====  ======  ======  ======  ==========
   Class                           1.0.1    1.1    Tree    Global  Routed  Last hold
                                                           route   repair  repair
   ==============================  =======  =====  ======  ======  ======  ==========
   Data from input ports           979      1,101  1,097   4       0       0
   Data between registers          279      412    220     34      158     0
   Summary bank ``wdata_in``       2,940    157    157     0       0       0
   Write-combining ``wd_in``       1,176    133    107     11      15      0
   Chain links                     3,138    55     38      10      7       0
   Scan inputs                     85       36     29      5       2       0
   Summary bank ``raddr_in``       41       32     15      12      5       0
   Summary bank ``waddr_in``       202      28     28      0       0       0
   Summary bank ``wen_in``         21       0      0       0       0       0
   Summary bank ``ren_in``         5        5      5       0       0       0
   All                             8,866    1,959  1,696   76      187     0
   ==============================  =======  =====  ======  ======  ======  ==========

The classes that remain:

- Input ports (1,101: 1,087 on ``prim_data`` into the primitive buffer's
  entries, 12 into the writer, 2 into the flush). The constraints give every
  core input a minimum delay of 0 from the register nearest the tree's mean
  arrival, and the entries are clocked about at that mean (186.8 ps at FF
  against 187.3 ps over all registers, insertion script), so each input bit
  needs the register's hold time, the 8 ps hold uncertainty and the 10 ps
  repair margin in buffers on its own path. The budget is the interface's;
  clocking the entries earlier broke their timing (trial 2 of
  runs/hold_recovery_1.rst).
- Data between registers (412). 326 of them sit on paths between registers
  under different clock roots, where the capture clock comes later than the
  launch (section 7): lane to packer (108), walker to lane (103), primitive
  buffer to walker (55) and flush to writer (42); 73 within the merge.
- SRAM pins (355): each SRAM input wants 50 ps of hold. With the write clocks
  on taps of their own, the banks' write data take 157 buffers (2,940 in
  1.0.1) and the write-combining macros' 133 (1,176).
- Chain links (55) and scan inputs (36): the chains are stitched by clock
  root and gate group and carry 23 lockup latches (section 7.3); 3,138 and 85
  in 1.0.1, whose earlier repairs did not time them.

The full census, with the launch and capture clock arrivals of each class at
SS and FF, is ``build/census/census.rst`` of this run.

5 Sign-off
----------

``make signoff`` ran the whole ``signoff run -j 8 --record`` on this pass's
databases with the views of release 1.0.1 still committed: SIGNOFF FAIL, 27
groups passed and only ``rebuilt`` failed (3 of 4 items: the three Liberty
models had changed; the LEF was equal). The models built by that run were
committed (commit 5f14407), the clone was brought to that commit and
``make signoff`` was run again in it. Make rebuilt no stage, since no input's
content had changed; it ran the insertion script again (changed in commit
2f03516 to report the macro pin groups), the whole sign-off run and the
target scripts. The sign-off run ended (13.5 minutes; notes and the lock line
left out)::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed (latches that are listed: 23)
    PASS  grid         7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  crossings    6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  bench        15 of 15 items passed
    PASS  macros       11 of 11 items passed
    PASS  equiv        6 of 6 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        4 of 4 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    PASS  ir           2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        3 of 3 items passed
    SIGNOFF PASS vanikoro_bin: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

Both runs wrote the same ``runs/signoff.csv``, which is committed. Routing: 0
rule violations, 0 opens of 62,259 signal nets, 0 shorts, 500,852 um of wire
(484,644 in 1.0.1). IR drop: 1.31% on VDD and 2.55% on VSS, both worst at
macro clock buffers beside the east banks. Among sign-off's notes: the DRC
deck ran on 64 of the die's 320 windows, and 40,798 markers in 15 rules that
stock blocks break too were not judged; the rtl check rests 17 of 27,560
compare points on 20,000 random cycles rather than a proof; paths that touch
the macros are estimates, since their timing views are typical only.

The target scripts (``make targets``)::

    scan_shift_sim: 23 lockup latches in the netlist
    scan_shift_sim: PASS (16 chains, 8219 flops, 1602 shift cycles)
    four_state_sim: PASS (7 controls known over 400 cycles after reset, 4 unit gates open in reset)
                    (synthesized and final netlists)
    idle_power: PASS (idle 1.919 mW over workload 22.328 mW = 8.59%, limit 15%)
    vt_mix: PASS (no SLVT, RVT 74.7% LVT 25.3% of 60920 cells by count, RVT 52.8% LVT 47.2% by area)
    utilization: PASS (start 54.09%, target 54 +- 1%; end 58.82%; core 189.216 x 145.260 um)
    targets: 0 of 5 failed

The final database holds 65,859 cells (utilization's count, taps and
decaps included), 1,959 of them hold buffers, and 8,300.6 um2 of standard
cells (16,165.7 um2 with the macros).

6 Worst paths by mode and corner
--------------------------------

From sign-off's slack check (extracted, each corner in a session of its own):

=====  ======  ==========  ==============================================================
Mode   Corner  Slack (ps)  Worst path
=====  ======  ==========  ==============================================================
func   SS      +25.3       setup: u_packer.packet_open to ``_100610__split_8/ENA`` (a
                           packer gate clone's enable)
func   TT      +187.6      setup: axi_wready to ``_100627__split_15/ENA``
func   FF      +269.1      setup: axi_wready to ``_100627__split_15/ENA``
func   SS      +26.9       hold: u_prim_in.entry[329] to u_walker.walk_a[19]
func   TT      +15.5       hold: u_prim_in.entry[283] to u_walker.walk_b[9]
func   FF      +1.8        hold: u_merge.in_mask[41] to u_merge.g_bank[7].rmw_mask[41]
shift  SS      +951.1      setup: u_apb_regs.cfg_stream_lines[5] to u_flush.stream_lines[5]
shift  TT      +1004.0     setup: the same path
shift  FF      +1034.9     setup: the same path
shift  SS, TT, FF          hold: as func (+26.9, +15.5, +1.8 ps)
=====  ======  ==========  ==============================================================

Outputs: setup +265.8 ps (func SS, ``axi_wdata[105]``), hold +40.9 ps (FF,
``scan_out[14]``). Clocks: port skew of core_clk 41.7 ps at SS in func (limit
55.6 ps), clock slew 43.6 ps at TT at worst (limit 60 ps). Electrical: no pin
over its limit; the worst slew is 294 ps at SS (limit 320 ps) and the worst
load 17.6 fF at FF (limit 23.04 fF).

The design's worst path of 1.0.1 (+10.1 ps at SS) ran from the writer's
``queue_read`` through a bank's read-address compare into
``g_bank[2].flush_forward``, and the census of 1.0.1 gave the banks'
``raddr_in`` pins +105.0 ps. Here the pins have +132.8 ps at SS (flush into
``raddr_in``), the merge's worst incoming path is the flush's (+44.9 ps), and
no writer-to-merge path is among the four worst of any endpoint; the
write-combining macros' write data have +29.1 ps.

7 Clock arrivals
----------------

7.1 Insertion and spread
~~~~~~~~~~~~~~~~~~~~~~~~

``make clock_insertion`` on the final database (extracted, rising edge, no
derates)::

    SS  clock      sinks      count      min     mean      max     skew  latest sink
        core_clk   all         8029    212.6    278.8    329.0    116.3  u_packer.slot_data[1][72]
        core_clk   registers   8009    212.6    278.8    329.0    116.3  u_packer.slot_data[1][72]
        core_clk   macros        20    235.4    267.5    304.5     69.1  u_merge.g_bank[2].u_sram.u_macro/rclk
        apb_pclk   all          237     98.6    101.2    103.9      5.4
    FF  core_clk   all         8029    140.2    187.3    227.1     87.0  u_merge.g_bank[2].u_sram.u_macro/rclk
    PASS  clock insertion: every sink within 350 ps at SS, worst 329.0 ps
    PASS  clock insertion: every sink within 350 ps at FF, worst 227.1 ps

    SS by unit     count    min    mean    max
    u_lane_0        2289  237.7   255.1  267.8
    u_walker        1019  212.6   261.9  305.8
    u_prim_in        477  263.6   277.7  288.0
    u_merge         1213  218.6   285.2  304.5
    u_flush          801  233.9   288.6  321.7
    u_packer        1588  246.1   304.4  329.0
    u_writer         612  254.7   304.5  317.9

The register arrival spread at SS is 116.3 ps (111.5 ps in 1.0.1). The
tree's mean arrival rose by 22 ps (sign-off's mean 268.8 ps at SS, 246.3 ps
in 1.0.1), and the latest sink by 27.6 ps (the packer's write slots, 301.4
ps at the flush's line registers in 1.0.1).

7.2 Macro pin groups
~~~~~~~~~~~~~~~~~~~~

Scheduled arrivals (the insertion script) and the worst setup and hold slack
of each pin group with the group's clock arrival on that path (the census's
macro table; a dash: no path of the group is among the four worst of any
endpoint), ps::

    pin group                 arrival SS          arrival FF          setup SS (clk)   setup FF (clk)   hold SS (clk)   hold FF (clk)
                              min   mean  max     min   mean  max
    bank rclk: raddr_in       293.8 299.0 304.5   211.2 219.0 227.1   132.8 (257.7)    530.9 (197.0)    96.9 (309.2)    8.9 (237.5)
    bank rclk: ren_in                                                 218.3 (257.7)    552.2 (184.7)    166.6 (309.6)   17.9 (228.4)
    bank rclk: rdata_out                                              517.9 (319.7)    547.6 (238.5)    165.9 (257.7)   179.7 (184.7)
    bank wclk: wdata_in       235.4 238.9 242.6   166.3 171.4 176.3   509.8 (214.7)    648.3 (150.8)    70.9 (253.6)    10.3 (185.1)
    bank wclk: waddr_in                                               316.4 (214.9)    649.6 (147.6)    77.0 (247.4)    15.7 (184.7)
    bank wclk: wen_in                                                 496.9 (209.1)    691.1 (147.6)    78.3 (247.4)    13.0 (178.5)
    wcb clk: wd_in            246.1 261.7 276.5   160.5 171.0 180.7   29.1 (246.2)     440.5 (161.2)    72.3 (260.4)    8.5 (189.7)
    wcb clk: addr_in                                                  278.0 (218.9)    649.1 (161.2)    121.7 (260.4)   38.5 (170.7)
    wcb clk: ce_in                                                    161.0 (246.2)    595.4 (161.2)    251.6 (260.4)   96.2 (170.7)
    wcb clk: we_in                                                    361.4 (246.2)    702.2 (142.9)    263.4 (260.4)   112.8 (189.7)
    wcb clk: rd_out                                                   -                690.7 (170.7)    212.4 (220.7)   -

The census's clock arrivals carry the constraints' 5% derates; the insertion
script's do not. The banks' write clocks come 60 ps before their read clocks
at SS, as scheduled, and their write pins keep over 300 ps of setup.

7.3 Unit pairs and kept offsets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the census (worst setup at SS and hold at FF by launching and capturing
unit, with the capture minus launch arrival of the worst path), the pairs
whose setup is under 60 ps::

    launch     capture                       setup SS  skew SS   hold FF  skew FF
    u_packer   top (gate clone enables)         +25.3   -101.6     +14.6    +46.9
    u_packer   u_packer macros wd_in            +29.1    -56.1      +8.5    +31.3
    u_packer   u_packer                         +34.5    -58.1     +10.3    +32.3
    u_flush    u_writer                         +38.9    -32.6      +8.6    +63.5
    u_flush    u_merge                          +44.9    -48.5     +37.8    +56.2
    u_lane_0   u_lane_0                         +59.5    -50.8     +10.5    +29.7

The kept offsets, each with the paths that use it:

- Gate clones before their registers (about 100 ps at SS): a clock gate's
  clock pin sits above its registers on the tree, so its enable paths lose
  that offset. The packer's gate-clone enables carry the design's worst setup
  path (+25.3 ps).
- Write-combining clocks before the packer's registers (56 ps at SS): the
  taps hang one level above the leaf feed so that the write data's 50 ps hold
  takes 133 buffers (1,176 in 1.0.1); the write-data paths keep +29.1 ps.
- The flush late against the writer and the merge (33 and 49 ps at SS):
  its line registers hang on the free and south branches, which feed the
  registers that no unit gate serves and run furthest. The flush-to-writer
  and flush-to-merge paths keep +38.9 and +44.9 ps.
- The primitive buffer's entries on the free branch after the walker (51 ps
  at SS): the walker's setup keeps +163.5 ps.

The chains cross clock roots at 23 links, each through a lockup latch
(``DLLx1``) on the launch flop's leaf, listed in ``build/pnr/scan_lockups.txt``:
16 between the flush's free and south branches, and 7 between unit roots.

8 Power
-------

From sign-off's power check (TT, workload activity, sign-off's extraction):

=======================  ==========  ==========
Figure (mW)              1.0.1       1.1
=======================  ==========  ==========
Total                    41.942      41.959
Macros (fixed figures)   19.624      19.624
Clock network            4.848       4.991
Sequential               7.936       8.009
Combinational            9.534       9.334
Leakage                  0.035       0.034
Wire capacitance (pF)    84.18       87.54
=======================  ==========  ==========

The hold buffers taken out saved 0.20 mW of combinational power, and the
clock network and the registers cost 0.21 mW more: the tree's mean arrival is
22 ps later, with the macro taps and the merge gate's clone driving the
banks' write clocks, and the wires carry 3.4 pF more, the scan chains now
following clock roots and gate groups before place. Standard-cell power in
the workload is 22.328 mW (22.311 mW), idle 1.919 mW (1.904 mW), 8.59% of it.

The target "lower" is missed by 0.017 mW. Attempts:

1. The release 1.1 flow itself (this pass): 41.959 mW.
2. Power recovery on a copy of this pass's final database: ``repair_timing
   -recover_power 100 -setup_margin 15`` (4 threads, the final SPEF at SS and
   FF) changed 2,556 cells; the 974 of them that changed size were restored,
   since a routed database keeps its wires only under cells of the same
   width, and 1,582 LVT-to-RVT swaps were kept. ``signoff run --only
   power,slack`` on that copy: 41.945 mW, setup +13.6 ps at SS, hold +1.8 ps
   at FF. Missed by 0.003 mW. Not part of the flow.

Where the clock network's 0.14 mW went: OpenSTA's instance power at TT on
each final database with sign-off's TT SPEF and the workload activity of
``make idle_power``, summed by the parts of the tree (mW; an instance's
switching power is that of the net it drives)::

    part                         1.0.1            1.1
                              cells  power     cells  power
    macro clock taps             12  0.306        20  0.384
    unit gates and clones         5  0.072         7  0.113
    root buffers                  6  0.112         6  0.120
    rebuilt tree buffers         83  1.308        83  1.314
    other clock buffers         199  2.623       199  2.632
    register-level gate clones  298  0.428       298  0.428
    lockup latches                -      -        23  0.007
    registers                  8223  7.934      8223  8.000

The macro taps and the merge gate's two clones for the write clocks take
0.12 mW of the 0.14 mW. Every tap is a ``BUFx16f_ASAP7_75t_L`` driving one
or two macro pins, and the clones are ``ICGx8DC`` driving four taps each.
The registers' 0.07 mW is switching on their output nets, which now carry
longer chain wires. The third attempt is therefore to size the taps and
clones to their loads at the tree stage, and to keep chain links within a
gate group in place order; it needs a full pass (about 3.7 hours), which was
not started in this session.

A first look at the tree stage only, on this pass's scan-stitched database
(8 threads, the tree stage's placement estimates, not committed): with every
tap a ``BUFx4_ASAP7_75t_L`` in place of the leaf driver's ``BUFx16f``, the
write-combining clocks came 12 ps and the banks' read clocks 8 ps later at FF
(mean 170.0 against 157.8 ps and 215.8 against 207.9 ps), and the tree stage
inserted 2,107 hold buffers against 1,696, with setup +17.9 ps at SS (+3.1
ps). A smaller tap therefore has to hang higher on the tree to keep its
arrival, or the hold buffers take back what the tap saves.

9 Release run
-------------

``signoff run signoff/vanikoro_bin.toml --release -j 8`` on the same
databases, from the repository with the locked limits beside it (views and
pending list of commit 5f14407):

    PASS  lock         3 of 3 items passed
    PASS  rebuilt      4 of 4 items passed
    ...                (the other 27 groups of section 5, each passed)
    PASS  record       16 of 16 items passed
    SIGNOFF PASS vanikoro_bin: 30 passed; not applicable: frozen, antenna, levels, faults

The record check compared the run's figures with the committed
``runs/signoff.csv`` (the one that ``make signoff`` wrote) and found them
equal. The run took about 15 minutes at 8 threads.

10 Open
-------

- Power at TT, 0.017 mW over 1.0.1 (section 8), two attempts of three.
- Hold at FF is met by 1.8 ps, in the merge's bank mask registers.
- The input-port class (1,101 buffers) has no fix.
- The routed repairs route every wire again (three detailed routes of 43 to
  48 minutes).
- 471 markers of the router's whole-block check stay on the final database;
  sign-off's routing check finds none.
