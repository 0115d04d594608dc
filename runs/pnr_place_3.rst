Placement run time
==================

The timing-driven placement stage took 1,588 s on the 91,519-cell netlist,
and most of it went into the two timing-driven iterations of global
placement, each of which repairs and rebuffers the whole netlist::

    [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
    [INFO GPL-0107] Timing-driven: repair_design delta area: -294.660 um^2 (-2.37%)

A run with ``-keep_resize_below_overflow 0`` made the iterations virtual but
went through the same rebuffering, and was stopped. A run without
timing-driven placement, with the same repair afterwards, is compared below
on the same database. Setup is at SS before stitching.

==========================  ===============  ===========
Figure                      Timing-driven    Plain
==========================  ===============  ===========
Placement stage (s)                   1,588          215
Setup WNS SS (ns)                    0.0660       0.0025
Cell area, no taps (um2)           11,286.7     11,555.2
Routability congestion               1.0338       1.0281
==========================  ===============  ===========

Both meet setup, and the timing-driven run keeps 64 ps more margin for 2.3%
less area, so it stays the default. ``PNR_TIMING_DRIVEN=0`` selects the plain
placement where the stage must be short.

Synthesized netlist of 57,282 cells
-----------------------------------

The whole flow then ran through ``make`` on the next synthesized netlist
(57,282 cells, 7,002.1 um2), in 979 s from floorplan to the placed-timing
reports and both floorplan checks. The placement stage took 757 s. The core
is 189.216 x 145.260 um at a starting utilization of 54.09%. The
write-combining macros stand on a band of rows 17.28 um above the core's
bottom edge, as the settings now give.

The table below gives the placed timing of the stitched database, with ideal
clocks.

=====================  ==========  ==========  =========
Mode and corner        Setup (ns)  Hold (ns)   Hold TNS
=====================  ==========  ==========  =========
func SS                    0.0215      0.0316      0.000
func FF                    0.3974     -0.0101     -1.358
shift SS                   0.9449      0.0316      0.000
shift FF                   1.0311     -0.0101     -1.358
=====================  ==========  ==========  =========

The worst setup path runs from ``u_flush.beat_count[0]`` to the flush-forward
and read registers of the summary banks, which stand at both corners. The hold
misses at FF are on the data inputs of the write-combining macros and are left
to the hold repair after the clock tree.
