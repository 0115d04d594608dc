Clock tree: upper levels rebuilt by place
==========================================

1 Cause
-------

The third full pass missed the insertion limit at 397 ps at SS (limit
350 ps), with 470 of 8,006 sinks over it, all in the flush and the packer
(runs/full_pass_3.rst, section 6). The extracted final database of that pass
was read stage by stage: for each clock net, the delay from its driver's
input to its latest load at SS, with the kit's extraction and no derates. The
slowest stages were the builder's branch nets above the leaf buffers::

    stage  cell  wire  loads  HPWL (um)  net
    124.0  32.8  91.2   8     178        clknet_1_1_0_core_clk_free
     87.8  43.5  44.3  12     154        clknet_1_1__leaf_packer_clk_regs
     82.7  32.5  50.2   7     126        clknet_2_0_0_packer_clk
     72.5  22.1  50.4   1     136        merge_clk
     71.2  42.6  28.6  15      97        clknet_1_1__leaf_merge_clk_east

``clknet_1_1_0_core_clk_free`` routes 279 um (M5 143 um, M6 124 um). Its
branch buffer stands at (77, 55) um and drives one leaf buffer at (33, 79) and
six at x = 127 to 162 um, y = 30 to 51 um; the leaf buffers' input slew is
289 ps. The path to the flush's line registers runs from the root at the
centre north (103, 111) to the builder's root buffer, west to the branch
buffer, and back east to the leaves. The packer's branches are built the same
way: two levels of buffers above the leaves, each driving seven to twelve
loads over 100 to 150 um.

The builder splits each net into a tree for the registers and one for the
gate clones, and sizes the number of levels by the count of leaf clusters,
not by their spread, so a net with few clusters over the whole die gets a
single branch level with long nets.

2 Change
--------

``flow/pnr/cts.tcl`` keeps the builder's leaf clusters and rebuilds the levels
above them for every core_clk tree (the apb_pclk tree is kept). The upper
tree's loads are the leaf-level buffers that drive registers or macros, every
other load of the upper nets, and the gate clones: a leaf buffer that drives
only gate clones is taken out, one level fewer. Loads are grouped by k-means
into two to four groups at a time (the fewest whose groups are all small),
until a group holds at most 16 loads within 60 um (half-perimeter). Each group
gets a ``BUFx16f_ASAP7_75t_L`` at its centre; the first level's buffers stand
0.4 of the way towards the tree's driver (a unit gate or a root buffer).

3 Trials
--------

Each trial ran the tree stage, repair included, on the stitched database of
the third full pass in a scratch folder at 8 threads; ``scripts/clock_insertion.tcl``
then measured every register and macro clock pin at SS with placement
parasitics (clock wires at the M5 figure) and no derates. The trials are in
the order run; each kept the changes before it unless the table says
otherwise.

=====  ==============================================================  ========  =======  ==========
Trial  Upper tree                                                      Worst     Skew     Tree-stage
                                                                       (ps, SS)  (ps)     hold
                                                                                          buffers
=====  ==============================================================  ========  =======  ==========
--     builder's tree (third full pass)                                362.8     113.7    6,201
a      rebuilt, groups halved at the median in up to four, at most     406.0     155.8    3,678
       4 loads within 40 um
b      k-means groups; a one-load group joins its parent; leaf         341.4     112.4    3,699
       buffers over 50 um taken out
c      leaf buffers of gate clones taken out; at most 12 loads         325.9     102.7    4,449
       within 60 um
d      as many groups as the loads need, at most 16 loads              336.4     113.7    3,825
e      the fewest groups that are all small, else four                 320.3      93.8    4,495
f      first level 0.4 of the way towards the driver (taken)           306.5      98.5    4,169
g      first level 0.6 of the way                                      312.8     112.4    4,027
=====  ==============================================================  ========  =======  ==========

Trial a's median split put far loads into the same group as near ones: the
flush's gate clones came in four levels, with nets of 150 to 190 um, and one
leaf buffer of the builder spread its five gate clones over 172 um. In trial d
unbalanced k-means groups needed a fourth level where three served. In trial e
the latest sink was the packer's slot registers, 69 ps of it in the stage
from the packer's unit gate to the first level, whose net spanned 181 um; in
trial f that stage is shorter and the first-level buffers, of twice the
gate's drive, take more of the wire. In trial g the macros' leaf buffers came
latest (312.8 ps), the registers at 304.7 ps.

The tree stage underestimated the builder's long branch nets by up to 47 ps
against extraction on the third pass. In the rebuilt tree of trial f the
widest upper nets span 129 um (the free branch's root net, four loads) and
107 um (a first-level net of the packer), against 178 um with eight loads
before. The slowest stages are now the merge trees' first level, 82 to 95 ps
with 10 to 14 loads over 89 to 98 um and 150 to 188 ps of slew at the loads,
which are not the latest sinks. The fourth full pass (runs/full_pass_4.rst)
gives the extracted figures.
