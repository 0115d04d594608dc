Fourth full pass: upper clock tree rebuilt by place, scan-input hold margin in the routed repairs
================================================================================================

1 Changes and their causes
--------------------------

The third full pass (runs/full_pass_3.rst) left two items open: clock
insertion at 397 ps at SS against 350 ps, and shift-mode hold from the scan
inputs to the chain heads (-21.8 ps at FF). This pass changes the clock tree
stage and the routed repair stage:

==============================================  =============================================================
Change                                          Cause, from the third pass's reports
==============================================  =============================================================
Above the leaf level, each core_clk tree is     The builder's branch nets ran up to 279 um to eight leaf
built again from groups by place (at most 16    buffers, 124 ps in one stage at SS; the path to the flush went
loads within 60 um), gate clones driven         west from the root and back east (runs/cts_tree_3.rst)
directly, first level pulled towards the
driver
The routed repairs take the scan inputs'        After a hold repair with the 10 ps margin, one scan input
earliest arrival 20 ps earlier (a repair        still missed by 0.09 ps at FF in sign-off, which picks the
margin only)                                    reference register in shift mode, one corner at a time
==============================================  =============================================================

2 Clock tree
------------

The trials behind the tree are in runs/cts_tree_3.rst. The extracted path to
the latest sinks on the first detailed route (SS, no derates; arrival at each
cell's output, half-perimeter of the net it drives, and its pin count)::

    u_flush.line_data[358]                      300.6 ps
      clock_in                    30.4   123 um  3
      clock_root_0                92.8    73 um  5
      clock_south_feed           138.1    78 um  2
      clock_south                184.8    68 um  5
      clktree_core_clk_south_1_2  217.2   28 um  4
      clktree_core_clk_south_1_2_2_0  251.6   20 um 13
      _100632__split_3 (gate clone)   297.9   25 um 17

    u_packer.slot_data[1][72]                   300.6 ps
      clock_in                    30.4   123 um  3
      clock_root_0                92.8    73 um  5
      u_packer_gate.u_icg        129.9   105 um  5
      clktree_packer_clk_1_1     178.8    67 um  5
      clktree_packer_clk_1_1_2_3 222.4    14 um  3
      clktree_packer_clk_1_1_2_3_3_0  251.8   22 um 15
      _100613__split_8 (gate clone)   297.4   20 um 17

On the third pass the flush's line registers came at 397.4 ps through the
builder's root buffer, a branch buffer and a leaf buffer, with 124 ps in the
branch net alone.

3 Run
-----

A clean clone of commit 97866f1 ran ``make signoff`` with
``SIGNOFF_ARGS=--record``, an empty HOME and every OpenROAD stage at 8
threads. The stitched database was identical, byte for byte, to the third
pass's, since no stage up to scan stitching had changed.

==================  ======  ==========================================================
Stage               Time    Result
==================  ======  ==========================================================
Clock tree          148 s   128 builder buffers taken out of the upper trees, 83
                            placed in their place; 4,169 hold buffers (6,201 on the
                            third pass)
Global route        792 s   no overflow; before repair -139 ps setup and -37 ps hold;
                            after it -18.5 ps setup at SS and -9.8 ps hold at FF
                            (global-route parasitics); 186 slew buffers, 804 hold
                            buffers
Detailed route      2922 s  0 violations (router)
Routed repair       162 s   on the extraction of the detailed route: +4.3 ps setup at
                            SS, -69.9 ps hold at SS and -60.1 ps at FF before; 3,746
                            hold buffers, 3,772 new cells, 6,291 nets with new pins
Detailed route      3138 s  0 violations (router), every wire routed again
Hold repair         105 s   on the extraction of that route: +13.3 ps setup at SS,
                            -7.3 ps hold at FF before (the scan inputs' 20 ps margin
                            included); 142 hold buffers, 289 nets with new pins
Detailed route      ~42 min 0 violations (router), every wire routed again
Finish              99 s    extracted: setup +10.0 ps at SS and +309 ps at FF; hold
                            +28.3 ps at SS and -2.1 ps at FF (the flow's view, func
                            constraints with the chain links timed); 16,663.8 um2 of
                            cells
==================  ======  ==========================================================

Hold buffers over the stages: 4,169 + 804 + 3,746 + 142 = 8,861 (13,615 on
the third pass).

4 Clock insertion
-----------------

``make clock_insertion`` on the final database: at SS the core_clk sinks
reach 189.8 to 301.6 ps (mean 255.4 ps, spread 111.8 ps), the latest
``u_flush.line_data[358]``; the macros' clock pins 263.3 to 293.8 ps. At FF
the latest sink is at 214.1 ps. Both corners pass the 350 ps limit.

5 Sign-off
----------

The whole ``signoff run -j 8 --record`` of ``make signoff`` on this pass ended
SIGNOFF FAIL with 25 groups passed. The failures:

- rebuilt: the committed views were still the third pass's, as expected
  before this pass's views are committed.
- slack: no miss, but the pending row of the shift-mode hold of the scan
  inputs is no longer needed ("nothing fails under the pending row
  vanikoro_bin:slack:hold/shift/*: remove the row"). Func and shift hold pass
  at every corner.
- routing: one marker of the router's checker, run afresh over the block::

      Corner_Spacing M3 between _001440_ and net6687 at (10.827, 79.044) um

  The router's own report of the last detailed route was empty: it had not
  counted this marker.

Every other group passed: electrical, clocks, DRC, LVS, IR drop, power,
gate-level simulation, equivalence and the rest.

6 Scan chain links
------------------

On the detailed-route database the capture flop's clock arrival minus the
launch flop's was read at SS for each of the 8,203 chain links. 1,123 links
join flops under different unit roots. 248 links have +20 to +80 ps (capture
later, a hold risk that the repair covers with buffers), 84 links -40 to
-120 ps, and the rest lie within 20 ps. The chains are still stitched by
place alone, without lockup latches.

7 What follows
--------------

The marker that the router had not counted is the cause of the route-fix
stage, and the wires broken by extraction (runs/full_pass_5.rst) the cause of
the repair stages' incremental route: both are in the fifth pass.
