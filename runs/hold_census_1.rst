Hold census 1: release 1.0.1 rebuilt from a clean clone
=========================================================

1 The rebuild
-------------

A clean clone of commit c0eab9f (release 1.0.1) ran ``make signoff`` with
``SIGNOFF_ARGS=--record`` and an empty HOME, every stage rebuilt by make and
run to its end, every OpenROAD stage at 8 threads. It repeated the fifth full
pass (runs/full_pass_5.rst) figure for figure, and the ``runs/signoff.csv``
that the run wrote is equal to the committed one::

    PASS  clock insertion: every sink within 350 ps at SS, worst 301.4 ps
    PASS  clock insertion: every sink within 350 ps at FF, worst 214.1 ps
    SIGNOFF PASS vanikoro_bin: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    scan_shift_sim: PASS (16 chains, 8219 flops, 1602 shift cycles)
    idle_power: PASS (idle 1.904 mW over workload 22.311 mW = 8.53%, limit 15%)
    vt_mix: PASS (no SLVT, RVT 77.4% LVT 22.6% of 67746 cells by count, RVT 55.7% LVT 44.3% by area)
    utilization: PASS (start 54.09%, target 54 +- 1%; end 60.63%; core 189.216 x 145.260 um)
    targets: 0 of 5 failed

The lock reads not applicable because the clone has no locked limits beside
it. This is the clean ``make signoff`` of 1.0.1 that the fifth pass did not
make in one piece.

2 Hold buffers of the final database
------------------------------------

``scripts/hold_census.tcl`` ran on the final database with its SPEF, one
session at SS and one at FF (func, the chain links and scan inputs timed for
hold as the routed repair times them), and ``scripts/hold_census.py`` gave
each buffer the first stage database that holds it. The final database holds
8,866 hold buffers: 4,169 from the tree stage, 804 from global route, 3,746
from the routed repair and 147 from the hold repair after the last route.
The records of 1.0.1 gave 8,861, taking 142 for the last stage from its log
line; the database holds 147. Every buffer has a hold path through it.

.. table:: Table 1. Hold buffers of release 1.0.1 by class and stage

   ==============================  =======  =====  ======  ======  ===========
   Class                           All      Tree   Global  Routed  Last hold
                                                   route   repair  repair
   ==============================  =======  =====  ======  ======  ===========
   Chain links                     3,138    0      0       3,052   86
   Summary bank ``wdata_in``       2,940    2,095  639     186     20
   Write-combining ``wd_in``       1,176    855    34      266     21
   Data from input ports           979      943    34      2       0
   Data between registers          279      93     38      131     17
   Summary bank ``waddr_in``       202      148    35      18      1
   Scan inputs                     85       0      0       85      0
   Summary bank ``raddr_in``       41       16     20      3       2
   Summary bank ``wen_in``         21       14     4       3       0
   Summary bank ``ren_in``         5        5      0       0       0
   ==============================  =======  =====  ======  ======  ===========

The SRAM write pins hold 4,339 buffers. Every SRAM input wants 50 ps of hold,
and the write clocks hung at the leaf level after the registers that launch
into them: at FF the banks' write clocks came 52 ps and the write-combining
clocks 30 ps after their launching registers (mean arrivals of the buffered
paths, 163.4 against 214.8 ps and 151.9 against 182.1 ps).

The chain links hold 3,138 buffers, all added after the first detailed
route, since the earlier repairs did not time them. 1,795 of them sit on
links between two clock roots; the rest on links within a root, whose leaf
groups differ by 20 to 50 ps. The scan inputs hold 85.

The input ports hold 979, almost all on ``prim_data`` into the primitive
buffer's entries. An input's hold budget counts from the register nearest
the tree's mean arrival, and the entries sit on the free branch at about
178 ps at FF.

3 Slack by unit pair
--------------------

From the same runs, the worst setup path at SS and hold path at FF by
launching and capturing unit, with the clock arrivals of the worst path's
launch and capture pins (ps)::

    setup, SS           capture                         paths   slack  launch  capture
    u_writer            u_merge                           116    10.1   281.7    238.3
    u_flush             u_merge                           240    23.6   283.7    227.5
    u_packer            top (gate clone enables)          642    43.2   268.9    193.7
    u_packer            u_packer                         5039    53.4   268.9    219.2
    u_flush             u_writer                         2152    55.6   280.5    248.3
    u_lane_0            u_lane_0                         5625    59.6   242.7    206.2
    u_packer            u_packer macros wd_in            2048    75.6   266.9    251.8
    u_writer            u_merge banks raddr_in             94   105.0   281.7    246.0
    u_flush             u_merge banks raddr_in            130   121.0   283.7    246.0
    u_merge             u_merge banks wdata_in           1064   524.5   277.9    245.9

    hold, FF
    port                u_writer                           10     7.5       -    195.9
    u_flush             u_writer                         1373     8.2   136.4    201.6
    u_lane_0            u_lane_0                         7715     8.4   130.2    157.7
    u_packer            u_packer                         6544     9.0   159.8    189.7
    u_merge             u_merge banks wdata_in           2048     9.5   154.8    211.9
    u_packer            u_packer macros wd_in            2048     9.5   149.5    171.4

Setup uses the skew between units in three places. The writer and the flush
launch on the free branch about 282 ps at SS into the merge at 228 to 238
ps, and those are the design's worst setup paths (+10.1 and +23.6 ps). The
packer's gate clone enables are clocked 75 ps before the packer's registers,
as any gate's clock pin is. Every other pair has over 50 ps of setup. The
banks' write pins have over 500 ps of setup against 9.5 ps of hold after 2,940
buffers, so their write clock can move earlier; their read-address pins have
105 ps, and their read clock stays.

4 Fixes chosen from the census
------------------------------

.. table:: Table 2. Fixes of release 1.1

   ============================  ============  ===========================================
   Class                         Buffers       Fix
   ============================  ============  ===========================================
   Chain links, scan inputs      3,223         one hold check at every stage; chains
                                               stitched by clock root and gate group, each
                                               run ordered by leaf arrival at the tree
                                               stage; lockup latches between roots
   SRAM write pins               4,339         write taps of their own: the banks' on a
                                               merge gate clone at the root, the
                                               write-combining macros' one level up
   Input ports                   979           none found: trial 2 of the hold-recovery
                                               record broke the entries' timing
   Data between registers        279           none beyond the one hold check
   ============================  ============  ===========================================

The trials are in runs/hold_recovery_1.rst.
