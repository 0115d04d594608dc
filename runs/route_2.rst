Route 2: port delays without their reference pin
================================================

1 Run
-----

``flow/pnr/cts.tcl`` on the two-lane database, with the tree of the clock tree
study (merge gate split, clusters of 30, branch buffers over 80 um) and the
repair still on four scenes (functional and shift mode, SS and FF). The run
ended at the tree stage.

2 Result
--------

Hold repair started from -463 ps on the primitive input register and inserted
13,648 buffers, and setup repair worked on the AXI and done outputs::

    0 |  0 |     0 | 0 | +0.0% | -462.958 | -256000.422 | u_prim_in.entry[326]$_DFFE_PP_/D
    final |  0 | 13648 | 0 | +5.1% |  5.000 |  0.000 | u_merge.g_bank[5].forward_data[41]$_DFF_P_/SI

    scene         setup WNS    setup TNS   hold WNS     hold TNS
    func_slow       -0.1781      -14.831     0.0070        0.000

3 Diagnosis
-----------

The same input path, timed on the same tree in a session with both modes as
scenes, launches at the ideal clock edge::

       0.0    0.0   clock network delay (propagated)
       0.0    0.0 v input external delay
       2.0    2.0 v prim_data[197] (in)
      17.6   19.6 v input162/Y (BUFx4_ASAP7_75t_R)
     -278.5   slack (VIOLATED)

In a session with the functional mode alone and ``define_corners slow fast``,
the SDC's ``at_mean_arrival`` gives the reference pin, and the input launches
at that register's clock arrival::

    arrival: -clock core_clk -reference_pin ...
    382.0 ^ clkbuf_leaf_22_u_walker.clk_regs/Y (BUFx16f_ASAP7_75t_L)
    388.2 ^ u_walker.issue_a[24]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.0  388.2 v input external delay

With two modes loaded, the port delays lost their reference pin. Every input
then had a hold miss of about the mean clock arrival, and every output a setup
miss of the same size, so most of route 2's repair was spent on misses that
sign-off, one mode at a time, does not see.

4 Fix
-----

The tree, global-route and finish stages load the functional mode alone at
both corners. The scan links are hold paths in that mode too (1,460 of the
2,802 hold endpoints on the study tree at FF ended on SI). The shift mode is
left to sign-off. Route 3 is the result.

Table 1 compares the tree stage.

==========================  =========  =========
Tree stage                  Route 2    Route 3
==========================  =========  =========
Setup WNS SS (ns)           -0.178     -0.021
Setup TNS SS (ns)           -14.8      -0.021
Hold WNS FF (ns)            +0.002     +0.002
Hold buffers                13,648     7,716
Run time                    15 min     5 min
==========================  =========  =========
