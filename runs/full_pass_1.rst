First full pass of the one-lane design
======================================

1 Run
-----

The synthesized netlist of commit 0b6a5bb (57,282 cells, 7,002.1 um2) was
taken through the project's stages: floorplan to scan stitch with
``flow/pnr/*.tcl`` at 8 threads, the clock tree with ``flow/pnr/cts.tcl``,
global routing, detailed routing at 12 threads, fill and GDS. Each stage saved
its database.

2 Clock tree
------------

The first tree, without level balancing, spread the core_clk sinks from 189
to 524 ps at SS (335 ps of skew), and hold repair stopped with::

    [ERROR RSZ-0060] Max buffer count reached.

The tree builder pads every shallow branch to the deepest one, and the deepest
branches run through a unit gate and then a register-level gate. With
``-balance_levels`` the spread is 191 to 491 ps (300 ps), and repair closed both
corners on placement parasitics::

    corner    setup WNS    setup TNS   hold WNS     hold TNS
    slow         0.0140        0.000     0.0080        0.000
    fast         0.2805        0.000     0.0034        0.000

Hold repair inserted 8,222 buffers (+3.8% of area). ``scripts/clock_insertion.tcl``
measured the repaired tree with placement parasitics::

    clock      sinks      count      min     mean      max     skew  latest sink
    core_clk   all         7998    359.5    421.8    467.2    107.7  u_walker.product_b[0]$_DFF_P_/CLK
    FAIL  clock insertion: 7998 sinks over 350 ps at SS, worst 467.2 ps
    core_clk   all         7998    210.1    251.5    284.8     74.7  u_walker.product_b[0]$_DFF_P_/CLK
    PASS  clock insertion: every sink within 350 ps at FF, worst 284.8 ps

The insertion delay is over the 350 ps limit at SS, so the target stays open.

3 Global route
--------------

After global routing the scan-flop SI pins were the worst setup endpoints in
func (-142 ps), because the kit's SDFH views carry SI arcs without a
condition on SE. The func constraints now give a false path to SI, with the
reason written beside it. The rerun routed with no overflow::

    Total          3649379        869425           23.82%             0 /  0 /  0

Setup repair reached +0.8 ps at SS, and hold repair took FF from -87.4 ps
to -6.2 ps with 46 buffers. The full reroute after the repairs ended with no
overflow::

    Total          3649378        874345           23.96%             0 /  0 /  0

The stage still stopped, because its check read the congestion report file,
which held one gcell left over from the incremental reroute. The check now
reads the router's final table instead. Detailed routing was started from the
saved database.

4 Detailed route and finish
---------------------------

Detailed routing ran at 12 threads for 3,118 s and ended clean. The
violation count after each iteration was::

    17690  2376  1622  38  0

Fill, extraction with the kit's RCX rules and timing at both corners then
gave::

    corner    setup WNS    setup TNS   hold WNS     hold TNS
    slow        -0.2379       -7.087     0.0103        0.000
    fast         0.2344        0.000    -0.0413       -8.698

The worst setup endpoints are the packer's half-line slots and a
register-level gate enable in the packer::

    u_packer.slot_data[1][9]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1440.03 1677.95 -237.92 (VIOLATED)
    _100615_/ENA (ICGx1_ASAP7_75t_L)     1284.24 1485.37 -201.13 (VIOLATED)

and the worst hold endpoints the packer's input mask register at FF::

    u_packer.in_mask[56]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  345.34  304.07  -41.27 (VIOLATED)

The packer's path from its step register to the slot array was never timed
before placement, and it lost 250 ps from placement estimates to extracted
wires. It is the next work, by a change of the packer's slot write or by an
ECO on the routed database. The GDS was streamed with KLayout.

5 Figures
---------

The table below gives the figures stage by stage (SS setup, FF hold, ns).

==================  ==========  ==========  ========  =============
Stage               Setup WNS   Hold WNS    Overflow  Area (um2)
==================  ==========  ==========  ========  =============
Placed, ideal       +0.0215     -0.0101     --        7,694.8 cells
Tree, repaired      +0.0140     +0.0034     --        16,489.2 all
Global route        -0.1406     -0.0874     0         --
Global route, fix   +0.0008     -0.0062     0         --
Routed, extracted   -0.2379     -0.0413     --        16,581.2 all
==================  ==========  ==========  ========  =============
