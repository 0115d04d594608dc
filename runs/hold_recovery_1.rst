Hold recovery 1: census at the tree and global route, and four trials
======================================================================

1 Baseline
----------

Release 1.0.1 (commit c0eab9f) was built again from a clean clone with
``make signoff``, every OpenROAD stage at 8 threads. Up to global route it
repeated the fifth full pass: 4,169 hold buffers at the tree stage and 804 at
global route, setup -18.5 ps at SS and hold -9.8 ps at FF on the
global-route estimate, no overflow, 16,377.9 um2 of cells.

``scripts/hold_census.tcl`` was run on its tree and global-route databases,
one session a corner, with the estimates of each stage. It classes every hold
buffer by the endpoint of the worst hold path through it. Table 1 gives the
classes at global route (FF) beside those of two trials of section 2.

.. table:: Table 1. Hold buffers by class at global route

   ===============================  ===========  ========  ========  ========
   Class                            1.0.1        Trial 1   Trial 4   Trial 5
   ===============================  ===========  ========  ========  ========
   Summary bank ``wdata_in``        2,734        0         140       157
   Data from input ports            977          1,027     1,098     1,101
   Write-combining ``wd_in``        889          134       143       118
   Chain links                      0            712       710       48
   Data between registers           131          339       266       254
   Summary bank ``waddr_in``        183          0         28        28
   Summary bank ``raddr_in``        35           60        29        27
   Scan inputs                      0            38        31        34
   Summary bank ``wen_in``          18           0         0         0
   Summary bank ``ren_in``          6            4         5         5
   All                              4,973        2,314     2,450     1,772
   ===============================  ===========  ========  ========  ========

In 1.0.1 the SRAM write pins took 3,810 of the 4,973. The summary banks'
write clocks hung on the tree's leaf level, 53 ps after the registers that
launch their write data at FF (230 against 177 ps at the tree stage), and
every input of an SRAM wants 50 ps of hold. The chain links and scan inputs
took none, because the first two repairs did not time them.

The input-port class is the primitive buffer's entries, which capture
``prim_data``. An input's hold budget counts from the register nearest the
tree's mean arrival (155 ps at FF), and the entries are clocked at about
200 ps at FF on the free branch, so each input bit takes three or four
buffers.

1.1 Estimate against extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/correlation_endpoints.tcl`` compared the hold slack at FF of all
18,138 endpoints on the baseline's global-route estimate with the extraction
of its first detailed route (same netlist, chain links and scan inputs timed
as in the routed repair)::

    endpoints 18138 (0 not in the reference)  difference max 35.6  median 0.9  min -23.0 ps
    estimate optimistic by over 10 ps: 407; pessimistic by over 10 ps: 136
    medians: launch (clock and clock-to-output) +7.6, capture clock +7.3, data path +0.1 ps
    negative after the route: 773 endpoints, 766 of them SI pins

The estimate is close on the clock and the data path alike; the 3,746
buffers of 1.0.1's routed repair came almost all from the checks that the
earlier repairs had left out. With one check at every stage, about 400
endpoints (those the estimate reads over 10 ps better than extraction) are
left for the routed repair. The largest differences are data paths from the
merge banks' forward registers to the flush's line registers (up to 26 ps
of data path).

2 Trials
--------

Each trial ran from the same synthesis, floorplan and placement through
global route, at 8 threads. Table 2 gives the results.

.. table:: Table 2. Trials at the tree stage and global route

   =====  ============================================  ==========  ==========  ==========  ==========  ==========
   Run    Change against the one before                 Tree        Global      Setup SS    Hold FF     Cell area
                                                        buffers     route       (ps)        (ps)        (um2)
   =====  ============================================  ==========  ==========  ==========  ==========  ==========
   1.0.1  none                                          4,169       4,973       -18.5       -9.8        16,377.9
   1      one hold check and margin at every stage;     2,119       2,314       -31.9       +0.3        16,174.7
          chains by clock branch, 23 lockup latches;
          macro taps (write-combining one level up,
          bank write clocks on the merge gate's net)
   2      leaf drivers of input-capture registers fed   5,838       stopped     -239.1      -68.6       16,420.1
          two levels higher                                                     (tree)      (tree)      (tree)
   3      bank write clocks one level below the gate    4,904       stopped     +4.9        +8.1        16,351.7
          instead of on its net                                                 (tree)      (tree)      (tree)
   4      bank write clocks on a clone of the merge     2,294       2,450       -21.7       -3.2        16,184.7
          gate at the root, one for each side
   5      each chain's run under one root ordered by    1,696       1,772       -28.3       +0.5        16,149.1
          leaf-group clock arrival at the tree stage
   =====  ============================================  ==========  ==========  ==========  ==========  ==========

Buffer counts are the database's hold buffers (``hold`` names), which the
census lists, except for trial 3, whose database was not kept (the resizer's
log line). The log line can fall short of the database: in trial 1 it gave
1,580 at the tree stage against 2,119 in the database, and in trial 2 426
against 5,838; in the other runs the two agree.

Trial 1 took the SRAM classes from 3,865 buffers to 198. Its worst setup
path at global route, from ``u_flush.beat_count[0]`` to
``u_merge.g_bank[4].take_read``, showed the side effect of hanging the write
taps on the merge gate's own net: the first tree buffer below the east merge
gate took 89.9 ps at SS, against 51.3 ps in 1.0.1, since the taps' wires to
the bank corner slowed the gate's edge, and the whole merge tree came about
37 ps later.

Trial 2 tried to clock the primitive buffer's entries earlier. Fed two levels
higher, a gate clone of the entries hung at the far end of the free branch's
net, with a clock-to-GCLK delay of 276 ps at FF: the setup and hold of the
entries broke, and the hold repair stopped at -68.6 ps after 5,838 buffers.
The change was taken out.

Trial 3 hung the write taps on the tree's first level below the gate, but the
banks' leaf feed already is that level, so nothing moved.

Trial 4 gives the write clocks a gate clone of their own beside the merge
gate. The merge tree is back to its 1.0.1 timing, the write pins keep 20.7
ps of hold at FF with a 3.8 ps earlier write clock than the launching
registers, and 140 write-data buffers remain, since 50 ps of hold exceeds
the clock-to-output and wire delay of the shortest paths. Trial 4 is the
flow of commit 53f75d3.

In trial 4 the 710 chain-link buffers were all on links within one root,
whose leaf groups differ by 20 to 50 ps at FF. Trial 5 orders each run of a
chain under one root by the arrival of its leaf groups, latest first, once
the tree exists: the chain links took 37 buffers at the tree stage instead
of 631, and 48 at global route. The scan shift simulation on trial 5's
tree-stage netlist passed (16 chains, 8,219 flops, through 23 lockup
latches). Its worst setup paths at global route are the merge banks'
``flush_forward`` and ``take_read`` registers from the flush (-28.3 ps, as
in 1.0.1's worst area) and the write-combining macros' write data (-21.8 ps,
the price of their clock one level up). Trial 5 is the flow of commit
9149a4a.

3 Trial 5 by unit pair
----------------------

From the census of trial 5 at global route, worst setup at SS and hold at FF
of selected unit pairs and macro pin groups, with the clock arrivals of the
launch and capture pins on the worst path::

    launch     capture                        setup SS  launch  capture   hold FF  launch  capture
    u_flush    u_merge                           -28.3   298.1    248.8      38.5   176.1    231.7
    u_packer   u_packer macros wd_in             -21.8   291.6    239.2       6.8   149.4    179.8
    u_packer   top (gate clone enables)           -4.9   289.2    219.5      13.0   156.6    206.9
    u_lane_0   u_lane_0                          +28.4   270.4    220.0      12.8   134.1    158.5
    u_flush    u_merge banks raddr_in            +50.4   298.1    255.9       9.5   154.7    236.9
    u_flush    u_merge banks ren_in             +141.6   300.4    255.9      92.3   176.5    236.9
    u_merge    u_merge banks wdata_in           +496.4   301.8    223.2       2.4   169.6    191.3
    u_packer   u_packer macros addr_in          +231.0   291.4    211.6      46.6   158.1    159.9

The flush launches late on the free branch (298 ps at SS) into the merge
(249 ps), which the worst setup paths use up; that offset is the one to keep
or to balance in the next step. The banks' write pins keep almost 500 ps of
setup with their earlier write clock.

4 Trial 5 through the routed repair
-----------------------------------

Trial 5's global-route database was routed (``make build/pnr/12_eco.odb``,
8 threads) after the rebuild of section 1 had finished, so that the two
detailed routes did not share the memory::

    11_droute 2872 s: router violations 0, unrouted nets 0
    Routed (11_droute), before repair
    corner    setup WNS    setup TNS   hold WNS     hold TNS
    slow        -0.0053       -0.011     0.0165        0.000
    fast         0.2696        0.000    -0.0061       -0.023
    repair: 221 new cells, 243 new, resized or moved; 490 nets with new pins
    [INFO RSZ-0038] Inserted 34 buffers in 34 nets.
    [INFO RSZ-0032] Inserted 187 hold buffers.

The routed repair added 187 hold buffers, against 3,746 in 1.0.1, and the
database then held 1,959. On the extraction of the first detailed route, 18
endpoints missed hold at FF and 237 were below the 10 ps margin: 204 data
pins, 18 SI pins and 15 SRAM pins. The global-route estimate read hold 0.9
ps better than extraction at the median, as in 1.0.1; 452 endpoints read
over 10 ps better and 3 over 50 ps (``scan_out`` ports with over 100 ps to
spare). Setup came to -5.3 ps at SS on the extraction, from -28.3 ps at
global route.

The routed repair's database was routed again and extracted, and the hold
repair stage ran on it (``make build/pnr/14_hold_eco.odb``)::

    13_eco_route 2510 s: router violations 0, unrouted nets 0
    Routed (13_eco_route), before repair
    corner    setup WNS    setup TNS   hold WNS     hold TNS
    slow        -0.0030       -0.004     0.0264        0.000
    fast         0.2693        0.000     0.0019        0.000
    repair: 0 new cells, 0 new, resized or moved, 0 nets with new pins

Hold then needed no buffer, so trial 5 ends its repairs with 1,959 hold
buffers, against 8,866 in 1.0.1. Setup missed by 3.0 ps at SS at two
write-slot registers of the packer (``u_packer.slot_data[3][36]`` and
``[31]``), which the hold repair stage did not look at. It now repairs setup
as well where an endpoint misses (commit after this record's trial). Run on
a copy of the same database, it swapped one cell's Vt and took the worst
endpoint from -3.04 to +23.9 ps at SS on that extraction, changing two nets;
the route and extraction after that change were not run.

5 Open after these trials
-------------------------

- The input-port class (about 1,000 buffers) is unchanged. It follows from
  the input hold budget against the tree's mean arrival and from the entries'
  place on the free branch; trial 2's way of moving them failed.
- Setup after the second route is -3.0 ps at SS (two endpoints); the hold
  repair stage's new setup pass mends it on the extraction, but the route
  after it has not been run.
- The route-fix stage, finish, sign-off and the release run have not been
  run on the trial-5 flow.
