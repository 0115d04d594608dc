Eighth full pass: reset of stream_lines, frozen outline, load-slew repair
=========================================================================

1 Changes against the seventh full pass
---------------------------------------

The seventh full pass (runs/full_pass_7.rst, a clean clone of commit
4bfc64e) met the power target of release 1.1 but failed sign-off on four
far-end slews. This pass builds the head of ``main`` with these changes:

==========  ==============================================================
Commit      Change
==========  ==============================================================
0a5ee84     Routed repairs: a ``BUFx4f`` half way to the loads of each net
            whose load pins exceed 288 ps on the extraction (first full
            pass with it)
6060b53     RTL: ``stream_lines`` of the flush engine resets to 0 (the
            STREAM_LINES reset value); without it a four-state simulation
            with traffic saw ``prim_ready``, the AXI valids and
            ``done_valid`` unknown from the first primitive after reset
1436687     Floorplan: the core is set to the frozen outline (189.216 x
            145.260 um) instead of being sized from each netlist
d7dc1b2     Routed repairs: load-slew pins and nets reach the database
            through the timer's objects, and new buffers take free names
==========  ==============================================================

The reset changes the synthesized netlist: 52,959 logic cells and
6,935.4 um2 of standard cells (53,476 and 7,002.1 um2 at RTL freeze; ORFS
synthesis of commit f0fcc10 and of 6060b53, counted by
``flow/synth/report_synth.tcl``). The count moves by 517 logic cells for
one 16-bit reset; where the synthesis changed beyond that register was not
traced. The floorplan stage sized the
core from each netlist, and the smaller netlist gave a core 0.432 um
narrower (die 197.424 um wide), which would have missed the die-area goal
of the frozen outline; the first attempt of this pass was stopped at
placement for that, and commit 1436687 fixes the core at the frozen
outline, where this netlist starts at 53.85% utilization. Placement and
every later stage therefore differ from the sixth and seventh passes.

2 Run
-----

A clean clone of commit 6060b53 ran ``make signoff`` with
``SIGNOFF_ARGS=--record`` and an empty HOME, every OpenROAD stage at 8
threads (22:45 UTC). That run was stopped after the floorplan for the
outline (section 1). The clone was brought to commit 1436687 and
``make signoff`` run again (22:52); make rebuilt every stage from the
floorplan on, and the run stopped in the hold repair after the second route
(``Error: no pin u_flush.line_data[255]$_DFFE_PP_/SI in the database``: the
load-slew lookup by the bare name). With the fix (commit d7dc1b2) pulled,
``make signoff`` ran a third time (01:16) and rebuilt the stages from the
first routed repair on, because ``flow/pnr/eco.tcl`` changed; the stages
before it are those of the second run, whose inputs did not change. No
database was taken or edited by hand.

==================  ==========  ======================================================
Stage               Time        Result
==================  ==========  ======================================================
Synthesis           2 min       52,959 logic cells, 56,699 standard cells, 6,935.4
                                um2; setup +367.6 ps at SS, ideal clocks, no wires
Floorplan           -           core 189.216 x 145.260 um (frozen), 53.85% at start
Placement           -           62,244 instances, 7,665.1 um2; setup +11.6 ps at SS
                                (ideal clocks)
Clock tree          176 s       29 lockup latches (23 on the seventh pass); 1,374
                                hold buffers (1,409); setup +16.6 ps at SS, hold
                                +9.8 ps at FF
Global route        513 s       no overflow; before repair -93.1 ps setup at SS,
                                -10.8 ps hold; 128 slew buffers, 287 hold buffers
                                (94); after: +3.3 ps setup at SS, -6.8 ps hold at FF
                                (global-route parasitics); 16,092.4 um2 of cells
Detailed route      2879 s      17,321, 2,264, 1,592, 33, 5, 5, 0 violations
Extraction          25 s        11_droute.spef
Routed repair       123 s       before: +31.6 ps setup at SS, -8.4 ps hold at FF; 17
                                slew buffers, 63 hold buffers (164), 1 load-slew
                                buffer (``net4729``, 6 loads over 288 ps); 81 new
                                cells, 165 nets with new pins
Detailed route      3343 s      every wire again: 17,373, 2,298, 1,654, 36, 3, 3, 0
Extraction          27 s        13_eco_route.spef
Hold repair         82 s        before: +33.0 ps setup at SS, +8.2 ps hold at FF; no
                                hold buffer; 1 load-slew buffer (``_04839_``, the
                                chain link into ``u_flush.line_data[255]`` at
                                289.7 ps); 2 nets with new pins
Detailed route      about 50    17,299, 2,398, 1,719, 56, 0 violations
                    min
Route fix           about 35    check: 640 markers; 265 signal nets routed again (0
                    min         router violations); check: 362 markers
Finish              110 s       extracted: setup +26.2 ps at SS and +296.4 ps at FF;
                                hold +27.8 ps at SS and +8.6 ps at FF (the flow's
                                view); 16,098.5 um2 of cells (16,154.5)
==================  ==========  ======================================================

Hold buffers over the stages: 1,374 + 287 + 63 + 0 = 1,724 (1,667 on the
seventh pass, 1,959 on the sixth, 8,861 in 1.0.1). Load-slew buffers: 2.

3 Sign-off
----------

The sign-off run at the end of ``make signoff`` (``signoff run -j 8
--record``, 17 minutes) ended SIGNOFF FAIL, 27 groups passed, one failed:
``rebuilt`` (0 of 4), the LEF and the three Liberty models committed being
those of the release 1.1 candidate. The LEF differs in pin positions: the
edges, layers and regions are unchanged, and the pin placer put some pins
elsewhere within their regions (the abstract's pin table is in the
integration notes, section 3). The views that this run built were committed
(commit 259f86d). In the same clone, at that commit, ``make gds handoff``
rebuilt nothing and found the four views equal to the committed ones, and the
whole ``signoff run -j 8 --record`` on the same databases ended as section 9
gives.

Electrical passed at every corner: worst slew 287 ps at SS
(``u_flush.line_data[194]`` D pin) against 320 ps, worst capacitance 18.1 fF
at FF against 23.0 fF. The far-end slew repair acted on two nets (section
2). Routing: 0 rule violations, opens and shorts of 61,594 signal nets,
482,360 um of wire. IR: 1.31% on VDD, 2.04% on VSS. The target scripts: 0 of
5 failed (scan shift through the 29 lockup latches, 16 chains and 8,219
flops; four-state on the synthesized and final netlists; idle 8.84%; vt_mix
with no SLVT cell; utilization 53.85% at the start and 58.57% at the end).

4 Hold buffers
--------------

By stage as in section 2. ``make hold_census`` was not run on this pass, so
the classes by endpoint are not given; those of the seventh pass are in
runs/full_pass_7.rst, section 4.

5 Worst paths by mode and corner
--------------------------------

From sign-off's slack check (extracted, each corner in a session of its own):

=====  ======  ==========  ==============================================================
Mode   Corner  Slack (ps)  Worst path
=====  ======  ==========  ==============================================================
func   SS      +26.2       setup: u_packer.packet_count[2] to ``_99482__split_3/ENA``
func   TT      +222.9      setup: axi_wready to ``_99501__split_15/ENA``
func   FF      +293.5      setup: axi_wready to ``_99501__split_15/ENA``
func   SS      +27.8       hold: u_prim_in.entry[416] to u_walker.walk_a[52]
func   TT      +16.3       hold: u_prim_in.entry[416] to u_walker.walk_a[52]
func   FF      +8.6        hold: u_flush.read_line[5] to bank 3 ``raddr_in[5]``
shift  SS      +934.7      setup: u_apb_regs.cfg_stream_lines[3] to u_flush.stream_lines[3]
shift  TT      +992.2      setup: the same path
shift  FF      +1023.4     setup: the same path
shift  SS, TT, FF          hold: as func (+27.8, +16.3, +8.6 ps)
=====  ======  ==========  ==============================================================

Setup at SS is 10.5 ps above the seventh pass (+15.7 ps), hold at FF 2.3 ps
above it (+6.3 ps). Core clock port skew 45.6 ps at SS (limit 55.6 ps);
clock slew 50.4 ps at TT at worst (limit 60 ps); clock skew 135.1 ps at SS.

6 Clock arrivals
----------------

``make clock_insertion`` on the final database (extracted, rising edge, no
derates)::

    SS  core_clk   all         8035    171.1    255.8    310.1    138.9  u_merge.g_bank[6].u_sram.u_macro/rclk
        core_clk   registers   8015    171.1    255.8    306.6    135.5  u_flush.line_data[351]
        fakeram_256x128/clk               4    207.8    209.7    211.5
        fakeregfile_128x64/rclk           8    283.2    295.3    310.1
        fakeregfile_128x64/wclk           8    214.0    221.2    227.4
    FF  core_clk   all         8035    115.0    166.2    221.5    106.5  u_merge.g_bank[6].u_sram.u_macro/rclk
    PASS  clock insertion: every sink within 350 ps at SS, worst 310.1 ps
    PASS  clock insertion: every sink within 350 ps at FF, worst 221.5 ps

Insertion at SS is 9.4 ps below the seventh pass's (319.5 ps); the register
arrival spread at SS is 135.5 ps (122.6 ps on the seventh pass). The macro
pin groups' slack was not tabled on this pass (``make hold_census`` not run).

7 Power
-------

From sign-off's power check (TT, workload activity, sign-off's extraction):

=======================  ==========  ==========  ==========
Figure (mW)              1.0.1       Sixth pass  This pass
=======================  ==========  ==========  ==========
Total                    41.942      41.959      41.489
Macros (fixed figures)   19.624      19.624      19.624
Clock network            4.848       4.991       4.691
Sequential               7.936       8.009       8.033
Combinational            9.534       9.334       9.142
Leakage                  0.035       0.034       0.035
Wire capacitance (pF)    84.18       87.54       83.40
=======================  ==========  ==========  ==========

Total power at TT is 0.453 mW below release 1.0.1, so the target "lower" is
met. Idle power in the workload is 1.932 mW over 21.858 mW, 8.84%
(``make idle_power``).

8 Four-state simulation
-----------------------

``make four_state_sim`` (``scripts/four_state_sim.sv`` of commit 178a5ba):
both resets, then the configuration over APB, two batches of five mixed
primitives, a third batch abandoned by a 10-cycle core reset after two
primitives, and a fourth batch, with AWREADY low in one cycle in five and
WREADY in one in three. The seven control outputs are sampled in every core
cycle.

==========================================  ============================================================
Netlist                                     Result
==========================================  ============================================================
Synthesized, commit f0fcc10 (no reset of    FAIL: ``prim_ready`` unknown from 437.0 ns, ``axi_awvalid``
``stream_lines``), by hand                  and ``axi_wvalid`` from 451.5 ns; no batch done
Synthesized, this pass                      PASS: 1,978 cycles, 17 primitives taken, 3 of 3 batches done
Final, this pass                            PASS: the same figures
Synthesized, this pass, lost-reset case     FAIL as it should: ``UNKNOWN done_valid`` at 73.4 ns
(``done_valid`` flop kept from reset), by
hand
==========================================  ============================================================

In the same simulation of the synthesized netlist, with monitors added by
hand (not committed), ``axi_bready`` rose on the third rising edge of
``core_clk`` after ``core_rst_n`` rose, ``prim_ready`` on the 131st, and
``done_valid`` on the second edge after the last B response. Icarus Verilog
13 does not elaborate the group walker's RTL, so the simulation runs on
netlists only.

9 Whole sign-off with the committed views
-----------------------------------------

In the clone at commit 259f86d (the views of this pass), ``make gds
handoff`` rebuilt nothing (``views/vanikoro_bin.lef: equal`` and the three
Liberty models equal), and ``signoff run signoff/vanikoro_bin.toml -j 8
--record`` on the same databases (04:21 to 04:39 UTC) ended::

    SIGNOFF PASS vanikoro_bin: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

It wrote runs/signoff.csv. The lock is not applicable in the clone, which has
no locked limits beside it; the release run of section 10 compares them.

10 Release run
--------------

From the repository, with its locked limits and ``build`` pointing at the
clone's build, ``signoff run signoff/vanikoro_bin.toml --release -j 8`` on
the same databases (04:40 to 04:57 UTC) ended::

    SIGNOFF PASS vanikoro_bin: 30 passed; not applicable: frozen, antenna, levels, faults

The lock and the record (runs/signoff.csv against this run's figures) are
among the 30.

11 Open
-------

- Hold at FF +8.6 ps on a bank read-address pin; the input-port class of
  hold buffers has no fix; the worst setup path (+26.2 ps) is the packer's
  gate-clone enable.
- The routed repairs route every wire again (two routes of 50 and 56
  minutes); the router's whole-block check leaves 362 markers (sign-off's
  routing check finds none).
- ``scan_out[0]``, ``[10]``, ``[11]`` and ``[13]`` reach 362 to 449 ps of slew
  at SS on the second route's extraction; no limit applies to output ports.
- ``make hold_census`` was not run, so this pass's hold buffers are not
  classed by endpoint and the macro pin groups' slack is not tabled.
