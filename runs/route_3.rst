Route 3: functional mode at both corners
========================================

1 Run
-----

``make cts groute droute finish gds clock_insertion`` on the two-lane
database (95,255 instances, 56.2% utilization), with the tree of the clock
tree study and timing repair on the functional mode at SS and FF. Every stage ran with 8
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
um). The check now reads the overflow total from the router's final table.
The database that the stage wrote before it stopped (108,841 instances,
20,488.1 um2 with the macros) was used as ``10_groute.odb``, so its stage
report was not written.

4 Detailed route, fill and GDS
------------------------------

The detailed router converged in eight passes (99 min, 31 GB peak, 760,420 um
and 1,083,430 vias), with no violation and no unrouted net::

    0th 29886, 1st 4571, 2nd 3259, 3rd 73, 4th 6, 5th 4, 6th 4, 7th 0
    router violations                 0
    unrouted nets found               0

Fill placed 115,190 decap and filler cells in 3 min, and KLayout streamed
``final.gds`` with 154 cells. The two fake macros have no layout and stay
empty. Two earlier starts of the same detailed route were ended by a SIGTERM
from outside this run, one and two minutes in.

5 Timing and insertion on extracted parasitics
----------------------------------------------

``finish.tcl`` extracted the routed database with the platform's rules and
timed the functional mode::

    corner    setup WNS    setup TNS   hold WNS     hold TNS
    slow        -0.2218       -8.298    -0.1156       -5.093
    fast         0.1661        0.000    -0.1671      -56.683

Table 2 gives the clock insertion of the routed tree (ps, no derates).

=======  =====  =====  =====  =====
Corner   Min    Mean   Max    Skew
=======  =====  =====  =====  =====
SS       379.0  445.3  672.4  293.4
FF       215.4  273.3  483.8  268.4
=======  =====  =====  =====  =====

The routed tree is much worse than its estimate. One packer branch net feeds
a chain of balancing buffers that the tree builder placed beside a moved
register-level gate, and its routed wire costs 276 ps at SS::

     4   60.2   22.4   32.3 1362.5 ^ clkbuf_1_0__f_packer_clk/Y (BUFx12_ASAP7_75t_L)
     1   19.6   54.7  276.4 1638.9 ^ delaybuf_16_core_clk/Y (BUFx12_ASAP7_75t_L)

The registers behind it are 150 to 170 ps late at FF, which is where the hold
misses lie (u_packer.slot_data, u_packer.chunk_word). The setup misses are the
merge gate enables (-222 ps) and packer data. The flow has no repair after
detailed routing, so these stand in the final database. The scan enable net
(9,473 pins) has no buffer tree and reaches 705 ps of slew at the clock gates'
SE pins, against a limit of 320 ps.

6 Not checked
-------------

The shift mode was not timed by the flow. Sign-off was not run on this
database. The check that stops global routing on overflow was rewritten
after this run. Its failing case, the stage on the dry-run database with
``GROUTE_ADJUSTMENT=0.9``, was stopped after three hours of overflow passes
without a verdict, so the new check has not yet been seen to fail.
