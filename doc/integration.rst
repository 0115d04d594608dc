.. ============================================================================
.. integration.rst: Vanikoro-BIN integration notes
.. ============================================================================

==========================================
Vanikoro-BIN Tile Binner Integration Notes
==========================================

1 Block
=======

Vanikoro-BIN is delivered as one hard block, ``vanikoro_bin``, on ASAP7 with
RVT and LVT cells only. The outline is 197.856 x 153.900 um. Signals route on
M1 to M7 inside the block, and M8 and M9 hold nothing but the supply straps,
which are also the supply pins. The ports are described in the Vanikoro-BIN
interface, and the floorplan, macro placement and power grid in the
Vanikoro-BIN specification, section 11.

The committed views come from the final database of the eighth full pass
(release 1.1), and section 11 gives the checks made on it and their state. Every figure below names the
run that produced it.

2 Hand-off views
================

``make handoff`` builds the views of Table 1 under ``build/handoff/`` from the
final database of the flow (``build/pnr/final.odb`` with its GDS and SPEF, or
the stage folder named by ``HANDOFF_PNR``). Every OpenROAD job runs in a
session of its own, with the corner or mode passed in the environment. The
abstract and the three timing models are also committed under ``views/``, and
the sign-off check ``rebuilt`` compares them with a fresh build. ``make
handoff_views`` copies a fresh build over the committed ones.

Table 1 lists the views.

.. table:: Table 1. Hand-off views

   ===============================================  ============================================================
   File under ``build/handoff/``                    Content
   ===============================================  ============================================================
   ``gds/vanikoro_bin.gds``                         Routed and filled layout
   ``lef/vanikoro_bin.lef``                         Abstract with outline, pins and obstructions
   ``lib/vanikoro_bin_ss.lib``, ``_tt``, ``_ff``    Timing models of the func mode
   ``netlist/vanikoro_bin_lvs.v``                   Every cell with its supplies, taps, fill and decaps included
   ``netlist/vanikoro_bin.v``                       Logic cells and macros only, for simulation
   ``spef/vanikoro_bin_ss.spef``, ``_tt``, ``_ff``  Extracted parasitics, one file for each sign-off corner
   ``sdc/vanikoro_bin_func.sdc``, ``_shift``        Constraints of both modes as committed
   ``sdc/vanikoro_bin_func_final.sdc``,             Constraints as read on the final database
   ``_shift_final``
   ===============================================  ============================================================

The kit ships only LEF views of the two memory macros (``fakeram_256x128`` and
``fakeregfile_128x64``) and no layout. The GDS therefore holds both as empty
cells at their placements, and the memory layouts must be merged under those
names before a chip-level DRC or LVS.

The abstract is written by ``write_abstract_lef -bloat_occupied_layers``. The
power grid stage makes the supply pins on M9 only, so the hand-off script adds
every M8 strap to the pin of its net before the abstract is written, and then
keeps the obstructions on M1 to M7 only. Each of those layers is obstructed
from the origin to x = 197.016 um, the extent of the block's own shapes, over
the full height. ``flow/handoff/check_lef.tcl`` reads the abstract back with
the technology LEF and fails unless VDD and VSS have shapes on M8 and M9, every
signal pin reaches the outline on M4 or M5, and no layer other than M1 to M7 is
obstructed. ``make handoff_lef_case`` shows it failing on an abstract whose
supply pins have lost their M8 shapes.

Each timing model is written by ``write_timing_model`` in a session that loads
a single corner of the kit (SS at 0.63 V and 100 C, TT at 0.70 V and 25 C, FF
at 0.77 V and 0 C), the final database, its SPEF and the func constraints.
With several corners loaded in one session the fast model took the slow
corner's clock-to-output times and hid the hold margin. The constraints are
read without their ``set_driving_cell`` line, because the model would
otherwise add the driver's delay to every arc of the clock pins, and the
parent applies its own drivers. The models carry setup and hold at each
input, clock-to-output at each output and the insertion delay of both clocks as
clock-tree-path arcs. ``scan_en`` has no arc, since the func mode holds it at
0, so shift timing must be checked on the netlist with the shift constraints.
The supply pins ``VDD`` and ``VSS`` are ``pg_pin`` groups (primary power and
ground), with a ``voltage_map`` at the nominal voltage of the corner's kit
Liberty files, and every signal pin names them as its related power and
ground pins. ``flow/handoff/pg_pins.tcl`` adds them to the raw model, and
``make handoff_pg_case`` shows it failing on a model without a cell group.
The cell's ``area`` (15,860 um2) is not the outline area, which the abstract
gives. Arcs through the SRAM macros rest on their typical-only
views with a 10% derate, so they are estimates.

The kit has one set of extraction rules, and sign-off reads the same
parasitics at SS, TT and FF. The three SPEF files are therefore copies of the
one extraction of the final database, each named by its corner. On the second
full pass that extraction equaled the one made by sign-off, apart from the date
line; it was not compared on the third.

The committed constraints source the port-budget procedures of the sign-off
tool (``/opt/signoff/sdc.tcl``), which count each port delay from the mean
clock arrival at the block's registers. The files written from the final
database (``write_sdc`` after the committed file is read on the extracted
database at SS) hold that arrival as a ``-reference_pin`` on each delay and
source nothing.

3 Outline and pins
==================

Table 2 gives the signal pins by interface, edge and layer, with the span of
the pin centres along the edge. It is generated by ``scripts/lef_pins.tcl``
from the abstract that ``make handoff`` built from the final database of the
eighth full pass. The edges, layers and regions are those of the earlier
passes; the pin placer put some pins elsewhere within their regions. Each pin is a rectangle 0.024 um wide and 0.084 um deep at
the edge. The east edge has no pins.

.. Generated by scripts/lef_pins.tcl from vanikoro_bin.lef

.. table:: Table 2. Signal pins

   ====================  =====  =====  ====  =========  =======
   Interface             Edge   Layer  Pins  From (um)  To (um)
   ====================  =====  =====  ====  =========  =======
   Core clock and reset  West   M4     2     85.932     86.028
   APB clock and reset   West   M4     2     79.116     82.476
   Primitive link        North  M5     258   32.268     197.004
   AXI4 write master     South  M5     313   34.284     159.756
   Batch done            West   M4     26    86.124     149.196
   APB register file     West   M4     81    78.060     88.332
   Scan                  West   M4     33    147.468    153.036
   ====================  =====  =====  ====  =========  =======

Table 3 gives the supply pins, which are the straps of the block's top two
layers. The same script generates it from the same abstract. Each VDD strap
lies 3.2 um from a VSS strap, centre to centre, and the pairs repeat every
10.8 um on both layers.

.. Generated by scripts/lef_pins.tcl from vanikoro_bin.lef

.. table:: Table 3. Supply pins

   ===  =====  ==========  ======  ==========  =================  ================  ================
   Net  Layer  Direction   Straps  Width (um)  First centre (um)  Last centre (um)  Extent (um)
   ===  =====  ==========  ======  ==========  =================  ================  ================
   VDD  M8     horizontal  13      1.600       11.520             141.120           7.104 to 191.264
   VDD  M9     vertical    17      1.600       11.520             184.320           4.311 to 149.589
   VSS  M8     horizontal  14      1.600       8.320              148.720           6.016 to 192.720
   VSS  M9     vertical    18      1.600       8.320              191.920           4.311 to 149.589
   ===  =====  ==========  ======  ==========  =================  ================  ================

4 Clocks
========

``core_clk`` runs at 900 MHz (1.111 ns) and ``apb_pclk`` at 100 MHz (10 ns).
The two clocks need no phase relation. Every path between them passes a
synchronizer or a bounded quasi-static crossing inside the block, so the parent
must not time paths between them. Setup uncertainty is 33 ps and hold
uncertainty 8 ps for both clocks.

Table 4 gives the insertion delay from each clock pin to the register and
macro clock pins, and the skew between them. The figures were measured by
``scripts/clock_insertion.tcl`` (``make clock_insertion``) on the extracted
final database of the eighth full pass.

.. table:: Table 4. Insertion delay and skew, eighth full pass

   ==========  ======  =====  ========  =========  ========  =========
   Clock       Corner  Sinks  Min (ps)  Mean (ps)  Max (ps)  Skew (ps)
   ==========  ======  =====  ========  =========  ========  =========
   core_clk    SS      8,035  171.1     255.8      310.1     138.9
   core_clk    FF      8,035  115.0     166.2      221.5     106.5
   apb_pclk    SS      237    95.7      98.1       101.6     5.9
   apb_pclk    FF      237    55.0      57.6       60.5      5.4
   ==========  ======  =====  ========  =========  ========  =========

The limit of the specification is 350 ps, and every sink meets it at both
corners. The latest ``core_clk`` register at SS is one of the flush's line
registers (306.6 ps). Each macro clock pin has a tap of its own: the summary
banks' read clocks lie between 283.2 and 310.1 ps at SS, their write clocks
between 214.0 and 227.4 ps, and the write-combining macros' clocks between
207.8 and 211.5 ps (the specification, section 10.3, Table 13). The sign-off
``clocks`` check read a mean arrival of 246.4 ps and a skew of 135.1 ps for
``core_clk`` at SS. A parent that balances its own tree to this block's
clock pin should take the mean arrival, which sets the port budgets.

5 Resets
========

Each domain has its own active-low reset, ``core_rst_n`` for the core and
``apb_presetn`` for the register file. Either may be asserted at any time,
asynchronously to both clocks, and stays low for at least one period of its
domain's clock. Inside the block each passes a two-flop
synchronizer, which asserts the domain's reset at once and releases it on the
second rising edge of the domain's clock after the port rises. No port accepts
a transfer while the logic behind it is in reset.

A core reset alone returns the core to reset and abandons the batch in
progress and any pending done. The APB registers keep their values. After
release the summary banks are cleared in 128 cycles, and ``prim_ready`` stays
0 until then, so a primitive offered in the first cycle after release waits.
The next primitive starts batch 0 in slot 0.

An APB reset alone clears ENABLE on the first pclk edge and the other
registers two pclk cycles later. A batch in progress completes with its captured configuration
and offers its done, and no further batch starts until ENABLE is written to 1.
``apb_pready`` stays 0 until the stretched reset ends, so an access in the
first cycle after release waits and then completes. The ports during each
reset and the first access after it are given in the Vanikoro-BIN interface,
section 7.

The AXI interface reset is ``core_rst_n``. The fabric port of this master must
be reset with it, because AXI4 resets both sides of an interface together, and
a fabric that keeps an accepted AW or an owed B response across a core reset
would pair them with the next batch. The setup unit and the done consumer must
also be reset with ``core_rst_n``, so that the rest of an abandoned batch is
not sent as a new one and no handshake for it is awaited.

6 Port budgets
==============

The block meets its timing against the port delays of Table 5, which are those
of the committed constraints. Each delay counts from the mean arrival of the
port's clock at the block's registers, which is the mean insertion delay of
Table 4. The parent's registers on these paths must be clocked at that
arrival, and their paths to or from the pin must fit within the budget. Every
input is driven by ``BUFx4_ASAP7_75t_R`` and every output loaded with 10 fF.
Minimum delays are 0 on every port.

.. table:: Table 5. Port budgets, maximum delay outside the block

   ===================================================  ==========  ==========  ===========  =====
   Ports                                                Clock       func input  func output  shift
   ===================================================  ==========  ==========  ===========  =====
   ``prim_valid``, ``prim_data``, ``prim_ready``        core_clk    445 ps      445 ps       4 ns
   ``axi_*``, ``done_*``                                core_clk    555 ps      555 ps       4 ns
   ``apb_*`` but ``apb_pclk`` and ``apb_presetn``       apb_pclk    4 ns        4 ns         4 ns
   ``scan_en``, ``scan_in[14:0]``, ``scan_out[14:0]``   core_clk    444.4 ps    444.4 ps     4 ns
   ``scan_in[15]``, ``scan_out[15]``                    apb_pclk    4 ns        4 ns         4 ns
   ===================================================  ==========  ==========  ===========  =====

The scan ports are held to 40% of their clock's period in both modes. The
reset ports carry no input delay. Each is bounded by a maximum delay of one
core period (1,111 ps) to its synchronizer in both modes, without a hold
check, because assertion is asynchronous. The setup and hold arcs of the
timing models are the block's side of these budgets at each corner.

7 AXI fields
============

Table 6 gives the AXI fields that are not ports. The integration ties them to
these values.

.. table:: Table 6. Fixed AXI fields

   =============  ==============  ==========================================
   Field          Value           Note
   =============  ==============  ==========================================
   AWSIZE         3'b101          32-byte beats
   AWBURST        2'b01           INCR
   WSTRB          all ones        Full beats only
   AWID, BID      one fixed ID    B responses in order
   AWLOCK         0               Normal access
   =============  ==============  ==========================================

AWCACHE, AWPROT, AWQOS and AWREGION are set by the integration for the GPU's
data writes, and the block does not depend on them.

8 Software and the done consumer
================================

The done consumer releases a slot by completing the done handshake, and it
completes the handshake only when it has finished with the slot's data. A
consumer that holds ``done_ready`` low stalls the block after one more batch.

Software must keep the stream and summary regions of each slot apart. Where
the regions of the two slots overlap, memory holds the later batch's data
(Vanikoro-BIN interface, Table 3). Software changes the configuration only
while ENABLE is 0 and IDLE reads 1, and ends each batch within 1,024
primitives.

9 Power
=======

The block takes VDD and VSS on the straps of Table 3. The IR drop inside the
block was judged with the supply fed at bumps over the block, as a chip's bump
array would lie. Each rail has bumps on a 50 um grid, VDD at (25 + 50i,
25 + 50j) um from the die's corner and VSS offset by half a pitch in both
directions. Each bump is a 16 um pad on the nearest M9 strap of its rail
within 11 um, which it feeds at three points 6 um apart. On this outline that
gives 12 VDD bumps and 6 VSS bumps. The feed points are computed by
``scripts/bump_sources.tcl`` from the power grid database and stand in the
sign-off configuration. The Vanikoro-BIN specification, section 11, derives
the model.

Table 7 gives the drop and its share of the limit. The limit of 3% per rail
(21 mV at the TT supply of 0.7 V) covers the parent grid and the block
together, because their drops add. The parent grid may therefore drop only the
remainder between the bumps and the M9 points above. A parent that feeds the
block at other points changes the drop inside the block, which must then be
judged again.

.. table:: Table 7. Static IR drop at TT, eighth full pass (estimate)

   ====  ================  ==================  =================
   Rail  Block drop        Left to the parent  Worst point
   ====  ================  ==================  =================
   VDD   1.31% (9.2 mV)    1.69% (11.8 mV)     182.3, 35.9 um
   VSS   2.04% (14.3 mV)   0.96% (6.7 mV)      182.3, 74.0 um
   ====  ================  ==================  =================

The drop was computed by the sign-off ``ir`` check on the workload's activity,
with each 128x64 macro taken at 1.2 mW and each 256x128 macro at 2.5 mW, as
the requirements state. These macro figures are not derived from a model of
the macros, so the drop is an estimate.

Table 8 gives the power at TT. The workload is the testbench's sustained run,
and idle is the same block with clocks running and no primitives.

.. table:: Table 8. Power at TT, eighth full pass

   ========  ==============  ======================  ===================
   Run       Standard cells  Of which clock network  Macros
   ========  ==============  ======================  ===================
   Workload  21.858 mW       4.691 mW                19.62 mW (estimate)
   Idle      1.932 mW        1.002 mW                not measured
   ========  ==============  ======================  ===================

The standard-cell figures were measured by ``make idle_power`` with the TT
parasitics of sign-off. The sign-off ``power`` check gave 41.49 mW in all on
the workload, of which 19.62 mW are the fixed macro figures of the
requirements and 4.69 mW the clock network. Idle standard-cell power is 8.84%
of the workload's, against a limit of 15%. Macro power in idle was not measured, because the macro views
used for power carry no power of their own.

10 Test
=======

``scan_en`` is tied to 0 in functional use. In the shift mode ``scan_en`` is
1, both clocks run at 10 ns, and every port is held to 40% of that period
(Table 5). There are 16 chains, with ``scan_in[n]`` and ``scan_out[n]`` side
by side on the west edge in chain order. Chains 0 to 14 are clocked by
``core_clk`` and chain 15 by ``apb_pclk``, so no chain crosses clocks. Within
``core_clk`` the chains are stitched by clock root and gate group, and the 29
links left between clock roots each pass a lockup latch (``scan_lockup_N``,
``DLLx1_ASAP7_75t_R``, open while its clock is low) clocked from the launch
flip-flop's leaf. A pattern generator that reads the netlist sees each latch
as a half-cycle stage inside the chain, not as a scan cell: the chain
lengths in flip-flops are unchanged. The chain lengths and the latches are
given in the Vanikoro-BIN specification, section 10.4.

Each scan flip-flop drives the next one's scan input from its inverted output,
so data inverts at each flip-flop along a chain, and shift patterns must allow
for this. The four flip-flops of the two reset synchronizers are in no chain,
so their state follows the reset ports during test. ``make scan_shift_sim``
shifted every chain of the final netlist of the eighth full pass through its
latches (16 chains, 8,219 flip-flops, 29 latches, 1,602 shift cycles) and
passed.

11 Checks on the release
========================

Table 9 gives the state of every sign-off check and of the project's own
scripts on the final database of the eighth full pass. A clean clone built
every stage with ``make signoff`` at the flow of commit d7dc1b2; its
sign-off run failed only on the rebuilt views, and once the views that it
built had been committed (commit 259f86d), ``make gds handoff`` in the same
clone rebuilt nothing and the whole ``signoff run`` of the table ran again
on the same databases. The target scripts are those of the first run.

.. table:: Table 9. Checks on the release database

   ================  ======================================================================
   Check             Eighth full pass
   ================  ======================================================================
   lock              not applicable in the clone, which has no locked limits beside it
   size              pass
   placement         pass
   structure         pass, 29 lockup latches listed
   grid              pass
   design            pass
   bench             pass
   coverage          pass, 99.8% of lines and 99.4% of branches
   mutants           pass, 29 of 30 and 20 of 20 control
   gatesim           pass
   equiv             pass
   rtl               pass
   crossings         pass
   macros            pass
   routing           pass, 0 rule violations, opens and shorts
   drc               pass
   lvs               pass
   power             pass, 41.49 mW
   ir                pass, 1.31% VDD and 2.04% VSS
   corners           pass
   parasitics        pass
   constrained       pass
   exceptions        pass
   sdc               pass
   slack             pass, setup +26.2 ps (func, SS) and hold +8.6 ps (FF) at worst
   clocks            pass
   electrical        pass
   goals             pass (throughput, die area within the frozen outline)
   rebuilt           pass, the committed LEF and Liberty equal those built
   frozen            not applicable, nothing is frozen
   antenna           not applicable, the kit has no antenna rules
   levels            not applicable, no hardened block inside
   faults            not applicable, no fault listed
   record            written with ``--record``, not compared
   clock_insertion   pass, 310.1 ps at SS and 221.5 ps at FF at worst
   scan_shift_sim    pass, through 29 lockup latches
   four_state_sim    pass on the synthesized and the final netlist, three batches and a core reset
   idle_power        pass, 8.84%
   vt_mix            pass, no SLVT cell
   utilization       pass, 53.85% at the start, 58.57% at the end
   check_lef         pass in ``make handoff``
   ================  ======================================================================

The whole ``signoff run`` ended SIGNOFF PASS: every check passed or was not
applicable, with an empty pending list. The LVS netlist was not run through an LVS tool outside
sign-off's own check.
