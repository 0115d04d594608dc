Route 1: stock tree, both modes in one session
==============================================

1 Run
-----

``make cts groute`` on the two-lane database (95,255 instances, 56.2%
utilization). The tree used the tree builder's stock settings with the macro
clock pins hung on the register tree. Timing repair loaded the functional and
the shift mode as four scenes (two modes, SS and FF). The run was stopped
during hold repair on global-route parasitics.

2 Result
--------

The tree stage closed hold at the cost of 17,609 hold buffers (6.6% of the
cell area) and left setup short at SS::

    [INFO RSZ-0046] Found 3472 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 17609 hold buffers.

    scene         setup WNS    setup TNS   hold WNS     hold TNS
    func_slow       -0.1258      -10.947     0.0082        0.000
    func_fast        0.1560        0.000    -0.0009       -0.001

The first global route needed 13 extra passes to clear its overflow, then
reached none (9 min 42 s, 1,027,203 um). M2 and M3 were about half used, M7 5%.
On global-route parasitics setup read -0.544 ns and hold -0.412 ns, with 1,245
setup and 2,033 hold endpoints to repair. A clock leaf net of the merge gate
crossed the die between the two bank groups::

    61.6   11.5   18.8  311.3 ^ clkbuf_4_12__f_merge_clk_regs/Y (BUFx12_ASAP7_75t_L)
          536.2  178.2  489.5 ^ clkbuf_leaf_76_merge_clk_regs/A (BUFx8_ASAP7_75t_L)

3 Diagnosis and fix
-------------------

The skew of 169 ps at SS, and a merge tree that spans both south corners,
drove both the hold buffer count and the hold misses at global route. The tree
settings and the split merge gate of the clock tree study (``cts_tree.rst``)
were adopted, and the run was repeated as route 2.

Table 1 compares the tree stage before and after. The insertion figures are
those of ``scripts/clock_insertion.tcl``. Route 2's were measured on the same
tree before timing repair.

==========================  =========  =========
Tree stage                  Route 1    Route 2
==========================  =========  =========
Setup WNS SS (ns)           -0.126     -0.178
Setup TNS SS (ns)           -10.9      -14.8
Hold WNS FF (ns)            -0.001     +0.002
Hold buffers                17,609     13,648
Insertion SS max (ps)       531.8      466.9
Skew SS (ps)                168.8      92.4
==========================  =========  =========

Route 2's setup figures turned out to be wrong, as ``route_2.rst`` explains.
