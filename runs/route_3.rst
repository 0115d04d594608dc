Route 3: functional mode at both corners
========================================

1 Run
-----

``make cts groute droute finish gds`` on the two-lane database (95,255
instances, 56.2% utilization), with the tree of the clock tree study and
timing repair on the functional mode at SS and FF. Every stage ran with 8
threads, beside other sessions on the same machine.

2 Clock tree
------------

The tree stage ran in 5 min 14 s. Setup missed at SS on one clock gate enable
only, and hold was closed with 7,716 buffers::

    corner    setup WNS    setup TNS   hold WNS     hold TNS
    slow        -0.0208       -0.021     0.0070        0.000
    fast         0.2396        0.000     0.0015        0.000
    instance area (um2)             20069.7

``scripts/clock_insertion.tcl`` measured the tree as follows (ps, no derates).

=======  =====  =====  =====  =====
Corner   Min    Mean   Max    Skew
=======  =====  =====  =====  =====
SS       393.5  437.8  483.6  90.1
FF       226.3  263.0  298.0  71.8
=======  =====  =====  =====  =====

Every core_clk sink misses the 350 ps limit at SS. The limit is met at FF.

3 Global route
--------------

The first pass needed 13 extra passes and then left no overflow (5 min 2 s,
938,407 um). Usage was 43% on M2, 45% on M3, 25% on M4, 18% on M5, 23% on M6
and 5% on M7, so the platform's adjustment of 0.25 on every layer was kept.
On global-route parasitics the design read -0.361 ns of setup and -0.180 ns of
hold slack. The clock nets of gates that the tree builder moved to the middle
of their registers carry long wires from their driver::

    45.8   10.2   16.4  195.4 ^ delaybuf_30_core_clk/Y (BUFx12_ASAP7_75t_L)
          350.8  116.8  312.2 ^ _166703_/CLK (ICGx1_ASAP7_75t_L)

Repair added 633 buffers for slew, 101 for setup and closed hold. Setup then
missed only on the enables of the two merge clock gates::

    final |  7 |  315 |  101 |  4 |  68 | +0.1% | -76.963 | -6970.4 | -89.1 | 2 | u_merge_gate.u_icg_east/ENA

The stage stopped after its last full route with this, although the router's
own table for that route showed no overflow::

    Total          4679023       1313523           28.07%             0 /  0 /  0
    Error: global route overflow after repair, see build/pnr/reports/groute_congestion.rpt

The check took the presence of the congestion file as overflow. The full route
wrote that file again, after it had been deleted, with the one entry that an
earlier incremental route had reported (capacity 25, usage 26, at 90.6, 89.5
um). The check now reads the overflow total from the router's final table. The database that the stage wrote before it stopped
(108,841 instances, 20,488.1 um2 with the macros) was used as
``10_groute.odb``, so its stage report was not written.
