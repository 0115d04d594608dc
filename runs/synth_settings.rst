Synthesis settings for timing closure
=====================================

1 Cause
-------

The stock ORFS synthesis of asap7 maps with the ABC speed script and the FAx1 and
HAxp5 adder map. With two lanes it left 56 ps of setup slack at SS before
placement, where wires, timing repair and the clock tree still have to fit into
the 1,111 ps period.

2 Runs
------

Four settings were run on one copy of the RTL (commit 8a3fcb7, LANES = 2), with
ORFS ``synth`` and the settings given on the make command line, and each netlist
was measured by ``flow/synth/report_synth.tcl`` at SS with ideal clocks and no
wires. Table 1 gives the results.

=================================  ======  =========  ==========  ===========  =========  ===============  =========
Settings                           ABC     Adder map  SYNTH_ARGS  Logic cells  All cells  Cell area (um2)  WNS (ps)
=================================  ======  =========  ==========  ===========  =========  ===============  =========
Stock                              speed   FA, HA     empty       58,483       64,190     8,557.3          +56.3
Speed script, no adder map         speed   none       -noabc      58,049       64,005     8,560.3          +23.9
Area script, adder map             area    FA, HA     empty       75,276       81,383     9,757.8          +237.2
Area script, no adder map          area    none       -noabc      85,073       91,553     10,850.7         +339.9
=================================  ======  =========  ==========  ===========  =========  ===============  =========

With the speed script the worst endpoint was the enable of the packer's unit
clock gate (``u_packer_gate.u_icg/ENA``, +23.9 ps), followed by the corner sums of
the lane (``u_lane_0.s1_e0_low[21]`` to ``u_lane_0.s2_column[429]``, +58.0 ps).

3 Fix
-----

``flow/config.mk`` sets ``ABC_AREA = 1``, an empty ``ADDER_MAP_FILE`` and
``SYNTH_ARGS = -noabc``, with ABC timed for 1,111 ps at the WC corner. The ORFS
area script maps for delay (``map -B 0.9`` with buffering and sizing). It costs 45%
more cells and 27% more standard-cell area than the stock settings, and it
leaves 284 ps more slack before placement.

Register clock gates are inserted by Yosys ``clockgate`` ahead of flop mapping,
on ``ICGx1_ASAP7_75t_L`` with SE tied low, for groups of four flops or more.
``DFFHQx4`` is excluded, so every plain flop maps to ``DFFHQNx1``, which has a
scan twin.

4 First netlist with one lane
-----------------------------

Table 2 gives the figures of ``build/synth/vanikoro_bin.v`` (``make synth``,
LANES = 1, commit 8a3fcb7).

===============================  ==================
Figure                           Value
===============================  ==================
All cells                        57,063
Logic cells                      53,321
Flip-flops                       8,220 (4 with asynchronous set)
Clock gates                      44 ICGx1 (register), 4 ICGx8DC (unit)
LVT and RVT cells                16,813 and 40,238
Standard-cell area               6,961.7 um2
Macro area (LEF outlines)        7,865.1 um2
Setup WNS and TNS, SS            +341.0 ps, 0 ps
Hold WNS, SS                     -14.0 ps
===============================  ==================

Table 3 gives the worst endpoints at SS, one path each.

==========================================  ==========================================  ==========
Start point                                 End point                                   Slack (ps)
==========================================  ==========================================  ==========
u_packer.half_index[12]                     u_packer_gate.u_icg/ENA                     +341.0
u_flush.done_valid                          done_valid (output)                         +368.1
axi_wready (input)                          u_writer.axi_wlast                          +368.8
u_lane_0.s1_a_positive[23]                  u_lane_0.s2_column[806]                     +376.7
u_lane_0.s1_a_positive[23]                  u_lane_0.s2_column[807]                     +376.7
u_lane_0.s1_a_positive[23]                  u_lane_0.s2_column[808]                     +376.7
u_lane_0.s1_a_positive[23]                  u_lane_0.s2_column[809]                     +376.7
u_lane_0.s1_a_positive[23]                  u_lane_0.s2_column[810]                     +376.7
u_lane_0.s1_a_positive[23]                  u_lane_0.s2_column[811]                     +376.7
u_lane_0.s1_a_positive[23]                  u_lane_0.s2_column[812]                     +376.7
==========================================  ==========================================  ==========

The read-modify-write loop of the summary banks (``rdata_out`` to ``wdata_in`` of
each ``fakeregfile_128x64``) has +728.5 ps, with the 10% macro derate.

5 Open points
-------------

- The unit clock gates sit near the clock root, about 270 ps ahead of the flops
  in the insertion-delay budget of the Vanikoro-BIN architecture, section 5. The
  packer gate's enable, with +341.0 ps here, keeps only about 70 ps after the
  tree. Its enable should come straight from a register.
- Hold is -14.0 ps with ideal clocks and is left to the repair after placement.
- Flat synthesis merges equal registers. Bit 15 of the binary batch count now
  also drives the APB synchronizer of the Gray count, to which it is equal.
- Nothing was placed. All slack figures lack wire delay and rest on typical-only
  macro views, so they are estimates.
