Scan enable tree
================

The scan enable drives 9,423 scan flops and 49 clock gates. In the functional
SDC it is held at 0, so neither ``buffer_ports`` nor ``repair_design`` touched
its net in the first run (pnr_place_1.rst).

Enable free throughout
----------------------

The first fix removed the case analysis for the whole placement stage. The
net was buffered, but ``repair_timing`` then took every SE pin as a setup
endpoint at 1.111 ns, behind the 444 ps input delay of the functional SDC::

    [INFO RSZ-0094] Found 6472 endpoints with setup violations.
           0* | ... | -739.988 |   -14076.0 | -1492895.1 |   6472 | u_merge.g_bank\[4\].forward_data\[41\]$_DFF_P_/SE

Those paths exist only in shift, where the period is 10 ns, so the run was
stopped after 1,844 s.

Enable free for electrical repair only
--------------------------------------

The case analysis is now removed only around ``buffer_ports`` and
``repair_design``, and set again before timing-driven placement and
``repair_timing``. The resizer then built the tree::

    [INFO RSZ-0027] Inserted 306 BUFx4_ASAP7_75t_R input buffers.
    [INFO RSZ-0038] Inserted 164 buffers in 3 nets.
    [INFO RSZ-0098] No setup violations found

In shift mode the enable now reaches the gates 1.43 ns after the port (5,432.8 ps
with the 4 ns input delay), against 20.75 ns before.

The table below compares the two completed runs, stitched, clocks ideal.

=============================  ===========  ===========
Figure                         pnr_place_1  pnr_place_2
=============================  ===========  ===========
Placement stage (s)                  1,489        1,588
Cell area, no taps (um2)           11,177.6     11,286.7
Setup func SS (ns)                  0.0812       0.0528
Hold func FF (ns)                  -0.0106      -0.0106
Scan enable at ICG SE (ns)           20.75         5.43
=============================  ===========  ===========

The placement stage takes about 26 minutes, most of it in the two
timing-driven iterations of global placement. The timing-driven placer reports
a worst slack of -4 ns in both iterations, which the final timing does not
show, and the cause is not known yet.
