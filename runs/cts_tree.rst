Clock tree settings
===================

1 Run
-----

The tree was built on the placed and scan-stitched database with two lanes
(95,255 instances, placed at 56.2% utilization) in trial sessions that ran
``clock_tree_synthesis`` and the macro hook-up of ``flow/pnr/cts.tcl`` and
stopped before timing repair. Each tree was then measured at SS and FF by
``scripts/clock_insertion.tcl`` with placement parasitics, clock wires at the
M5 figure and no derates. The limit is 350 ps at both corners.

2 Cause
-------

With the stock settings every register sink sat between 363 and 532 ps at SS.
A lane register's clock path shows where the time goes::

     2   20.7   90.4   49.7   49.7 ^ core_clk (in)
     2   11.4   21.2   45.1   94.8 ^ clkbuf_0_core_clk/Y (BUFx24_ASAP7_75t_L)
     1    4.8   12.8   27.4  124.1 ^ delaybuf_35_core_clk/Y (BUFx24_ASAP7_75t_L)
     2   16.1   18.7   27.2  152.8 ^ clkbuf_1_1__f_core_clk/Y (BUFx24_ASAP7_75t_L)
     2    9.6   15.8   26.6  187.2 ^ clkbuf_leaf_1_core_clk/Y (BUFx16f_ASAP7_75t_L)
     1    2.8   11.5   25.2  213.5 ^ delaybuf_2_core_clk/Y (BUFx24_ASAP7_75t_L)
     1    2.8   11.5   23.9  237.9 ^ delaybuf_3_core_clk/Y (BUFx24_ASAP7_75t_L)
     3   23.0   25.2   28.1  266.5 ^ delaybuf_4_core_clk/Y (BUFx24_ASAP7_75t_L)
     1    2.6    9.7   19.1  292.2 ^ g_lane_gate[1].u_lane_gate.u_icg/GCLK (ICGx8DC_ASAP7_75t_L)

The unit gates sit three buffer levels below the port, and the tree builder
then adds delay buffers to every shallow branch until it matches the deepest
one. The deepest branches were the merge registers, whose gate drives both
south corners, 190 um apart, and the registers behind a second, register-level
gate under the walker and packer gates. On the merge branch one leaf net was
40 fF long::

    10   40.3   29.3   36.0  391.2 ^ clkbuf_4_15__f_merge_clk_regs/Y (BUFx12_ASAP7_75t_L)
    10    6.5   26.8  127.4  518.6 ^ clkbuf_leaf_71_merge_clk_regs/Y (BUFx8_ASAP7_75t_L)

3 Trees
-------

Table 1 gives the core_clk sinks of each tree that was measured without
derates (ps). The twelve macros are included.

=====  ==================================================  =====  ======  =====  =======  ======
Tree   Settings                                            SS min SS mean SS max SS skew  FF max
=====  ==================================================  =====  ======  =====  =======  ======
A      stock (BUFx4 to BUFx12, BUFx12 root)                363.0  431.9   531.8  168.8    347.9
B      BUFx8 to BUFx16f, BUFx24 root, clusters of 30       353.8  430.2   530.4  176.6    368.2
C      stock with a BUFx8 root                             379.6  449.3   525.2  145.5    331.0
D      BUFx4 to BUFx16f, BUFx12 root, clusters of 30       360.1  417.7   499.5  139.4    355.6
       within 40 um, branch buffers only over 80 um
E      D with the merge gate split west and east           374.5  427.6   466.9   92.4    288.2
F      E with the lane and walker gates split as well      390.1  438.7   478.8   88.7    289.5
=====  ==================================================  =====  ======  =====  =======  ======

Five more trees were measured with the SDC's 5% derates still applied, so
their figures are only comparable with each other: a buffer every 100 um
(569 ps at SS), ``-delay_buffer_derate 0`` (no change), the unit gates or all
gates held at their placed location (586 and 606 ps), and
``-no_insertion_delay``, which leaves the branches unbalanced (168 to 578 ps,
and 705 ps with a BUFx8 root).

4 Choice
--------

Tree E is used. Splitting the merge gate took 33 ps off the slowest sink and a
third off the skew, which the hold repair and the port budgets both need. No
setting of the tree builder brought the slowest sink at SS under 467 ps, so
the 350 ps limit is missed by about 120 ps at SS and met at FF. The gates and
their subtrees would need fewer levels: a short root from the port to gates
placed together, and no register-level gates below the unit gates. Neither is
possible with the tree builder's own settings.
