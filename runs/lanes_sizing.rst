LANES sizing
============

1 Runs
------

The block was synthesized with LANES set to 1, 2 and 3 by ``make lanes-sizing``,
with the RTL of commit 8a3fcb7 and the settings of ``flow/config.mk``. Each netlist
was then counted in OpenSTA by ``flow/synth/report_synth.tcl``. The count leaves
out buffers (Liberty ``is_buffer``) and tie cells, and includes the twelve macros
and every clock gate. Yosys closed the three runs with these totals, macros
included::

       57063 1.47E+04 cells        LANES = 1
       91553 1.86E+04 cells        LANES = 2
      128116  22617.2 cells        LANES = 3

2 Counts
--------

Table 1 gives the counts, the standard-cell area and the worst setup slack at
SS with ideal clocks and no wires. The same figures are in ``lanes_sizing.csv``.

=====  ===========  =========  ===============  ================
LANES  Logic cells  All cells  Cell area (um2)  Setup WNS (ps)
=====  ===========  =========  ===============  ================
1      53,321       57,063     6,961.7          +341.0
2      85,073       91,553     10,850.7         +339.9
3      120,154      128,116    14,911.9         +346.8
=====  ===========  =========  ===============  ================

A lane takes 31,750 to 35,080 logic cells, against the 22,000 estimated in the
Vanikoro-BIN architecture, section 3.2. The rest of the block takes 21,570,
against 15,700 estimated. The synthesis before the lane was split into four
stages counted 55,071, 85,807 and 117,060 logic cells and led to the same choice.

3 Choice
--------

One lane comes nearest 50,000 logic cells (3,321 above), and two lanes come
35,073 above, so LANES is 1. Two lanes are not the nearest. As the Vanikoro-BIN
design review, finding 8, foresaw, the throughput limit must be restated for one
lane.

4 Dependence on the synthesis settings
--------------------------------------

The choice rests on the settings used for timing closure (``synth_settings.rst``).
The stock ORFS settings give far fewer cells, as Table 2 shows, and with them two
lanes would be nearest 50,000. They leave too little slack before placement to be
used for closure.

======  ========================  =========================
LANES   Stock settings, logic     Stock settings, setup WNS
======  ========================  =========================
1       39,446                    +11.1 ps
2       58,483                    +56.3 ps
3       76,590                    -7.6 ps
======  ========================  =========================

5 Not checked
-------------

No netlist was placed. The slack figures have no wire delay and ideal clocks,
and the macro timing comes from typical-only views, so they are estimates.
