Slew at the chain ends
======================

The first stitched database showed slew violations at the slow corner on the
last link of several chains::

    scan_out_buffer_0/A                   320.00  434.02 -114.02 (VIOLATED)
    scan_out_buffer_1/A                   320.00  402.41  -82.41 (VIOLATED)
    u_merge.g_bank[0].forward_data[25]$_DFF_P_/QN  320.00  383.98  -63.98 (VIOLATED)

The scan ports sit together on the west edge, and each output buffer had been
placed at its pin. The last flop of a band far from the pins (an SDFHx1 QN)
then drove the whole wire to the edge. The output buffer now stands beside the
last flop and drives the wire itself, and the stage repairs slew and load at
the slow corner after stitching.

The table below gives the violators of ``report_check_types`` at func SS.

==========================  ===========  ==========
Figure                      Before       After
==========================  ===========  ==========
Slew violators              several      0
``repair_design`` repairs   not run      0 nets
Setup func SS (ns)          0.0528       0.0528
==========================  ===========  ==========

The exact count before the fix was not recorded. Hold on the chain links is
not repaired here and is left to the hold repair after the clock tree.
