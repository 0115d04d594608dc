Clock tree of the one-lane design
=================================

1 Run
-----

Each trial ran the tree stage (``flow/pnr/cts.tcl``, repair included) on the
scan-stitched database of the one-lane design, in a folder of its own at 3 to
6 threads. ``scripts/clock_insertion.tcl`` then measured every register and
macro clock pin at SS with placement parasitics, clock wires at the M5 figure
and no derates. The limit is 350 ps. The trials changed one thing at a time;
the table gives the worst arrival of each unit (ps, SS).

2 Cause
-------

On the first full pass the tree builder built one tree from the core_clk pin.
It padded every branch with delay buffers to the deepest path, which runs
through a unit gate and a register-level gate, and the latest sink came at
467 ps. The walker's path shows three delay buffers at the root and two more
below its gate::

     2   16.7   74.3   39.8   39.8 ^ core_clk (in)
     2    7.4   20.2   42.4   82.2 ^ clkbuf_0_core_clk/Y (BUFx12_ASAP7_75t_L)
     1    2.3   11.7   26.5  108.7 ^ delaybuf_46_core_clk/Y (BUFx12_ASAP7_75t_L)
     1    2.3   11.6   23.6  132.3 ^ delaybuf_47_core_clk/Y (BUFx12_ASAP7_75t_L)
     1    2.3   11.6   23.5  155.8 ^ delaybuf_48_core_clk/Y (BUFx12_ASAP7_75t_L)
     ...
     2   12.0   23.5   27.6  244.9 ^ u_walker_gate.u_icg/GCLK (ICGx8DC_ASAP7_75t_L)
     1    1.5   11.1   27.2  272.1 ^ delaybuf_6_core_clk/Y (BUFx12_ASAP7_75t_L)
     1    1.5   10.9   22.7  294.8 ^ delaybuf_7_core_clk/Y (BUFx12_ASAP7_75t_L)

Below the packer's gate, 16 register-level gates drive 64 slot registers each,
spread over up to 100 um, and the builder added three levels under each.

3 Trials
--------

======  ==================================================  =====  =====  ======  =====  =====  =====
Trial   Change                                              lane   merge  packer  flush  all    over
======  ==================================================  =====  =====  ======  =====  =====  =====
pass 1  one tree from the pin (first full pass)             --     --     --      --     467.2  7998
1       own root: input buffer, repeater, one root net      --     --     --      --     415.0  1898
        with the five unit gates; a tree for each gate net
2       + register-level gates split by place (24 sinks,    --     --     --      --     426.4  2233
        30 um), two root buffers, leaf clusters of 25 um
3       + root cells fixed, branch buffers every 40 um      294    363    419     447    450.6  3394
4       3 with branch buffers at 80 um only                 290    363    375     412    415.4  1583
5       4 without the split                                 290    363    417     594    593.5  3222
6       4 + south branch down the west channel              290    370    381     356    381.0  738
7       6 without sink clustering                           300    360    378     370    377.9  908
8       6 with clusters of 20 in 20 um, two levels          301    355    400     356    400.0  446
9       6 with the summary write clocks off the tree        290    343    381     356    381.0  439
10      9 without the trunk repeater (kept)                 283    336    374     349    374.3  228
======  ==================================================  =====  =====  ======  =====  =====  =====

"all" is the latest sink and "over" the number of sinks over 350 ps. In trial
1 the five gates' clock pins (5.7 fF each) loaded one root net with 78 fF,
which slowed each gate by about 50 ps; trial 2 shares them between two root
buffers. In trial 2 the builder moved each net's driver, the unit gates too,
to the centre of its sinks, up to 130 um from the root; from trial 3 the root's
cells are fixed before it runs. Without the split (trial 5) the register-level
gates' nets, which the builder only buffers when named, went unbuffered.
Hold repair after the tree took 2,946 to 7,644 buffers, against 8,222 on the
first full pass.

4 Kept
------

Trial 10 is the committed tree. Its worst sinks are the packer's input mask and
slot registers and the packer's macros, at up to 374 ps; 228 of 8,006 sinks
are over 350 ps at SS. The packer's register tree still has a level that
drives 13 leaf buffers over 68 fF with a 73 ps slew, followed by 60 to 115 ps
of leaf wire::

     2   18.2   35.5   29.2  140.1 ^ u_packer_gate.u_icg/GCLK (ICGx8DC_ASAP7_75t_L)
     1    1.9   13.1   47.0  187.2 ^ clkbuf_regs_4_/Y (BUFx12_ASAP7_75t_L)
     2   11.4   21.4   28.7  215.9 ^ clkbuf_0_packer_clk_regs/Y (BUFx12_ASAP7_75t_L)
    13   67.8   73.4   44.7  260.6 ^ clkbuf_1_1__f_packer_clk_regs/Y (BUFx12_ASAP7_75t_L)
    23   18.1   29.6  114.9  375.5 ^ clkbuf_leaf_10_packer_clk_regs/Y (BUFx16f_ASAP7_75t_L)

That level, and the 110 ps from the pin to the root buffers' outputs (against
the plan's 80 ps to the gates), are the next work on the tree.
