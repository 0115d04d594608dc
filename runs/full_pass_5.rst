Fifth full pass: routed repairs that keep every unchanged wire, and a route-fix stage
=====================================================================================

1 Changes and their causes
--------------------------

The fourth pass (runs/full_pass_4.rst) met the clock insertion limit and
every hold check, and its whole sign-off failed on one routing marker that
the router had not counted. Its routed repairs still routed every wire again,
twice, since the router broke on wires read back from a saved database
(runs/full_pass_3.rst, section 2). This pass changes the stages after the
first detailed route only; everything up to it is the fourth pass's.

1.1 Why the router broke on read-back wires
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The repair stage extracted the routed database in its own session and saved
the database after its edits. ``extract_parasitics`` rewrites each net's
wires in memory as it orders them for extraction, and the router's patches
are lost. The router's failure follows from that step and not from the edits.
A check on the flow's installed example design (gcd, asap7 platform, routed
by the stock flow, 4 threads), with four nets' wires taken up and the router
run again on the saved database:

==============================================  ==========================================
Saved database                                  Router
==============================================  ==========================================
as the router wrote it                          0, 4, 4, ... violations, ending at 0;
                                                the four nets routed in 21 s
the same, saved after ``extract_parasitics``    ``Error: checkConnectivity break`` on
                                                ``_030_``, ``_052_``, ``_056_`` and more
                                                untouched nets, then a segmentation fault
==============================================  ==========================================

The same message on 9,069 untouched nets came from the repair stage on the
third pass.

1.2 Routing only the changed nets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the extraction moved to a session of its own (``flow/pnr/extract.tcl``,
which writes the SPEF and saves no database), the routed repair after the
first detailed route kept every wire of the nets it had not changed and
took up those of the 6,291 it had, and the detailed route then ran on
that database (commit a460950). It read the kept wires without a
connectivity error, and its first iteration ended with 4,084 violations
(17,091 for the route from no wires). In its second iteration, 25 minutes
in, it stopped::

    [ERROR DRT-1231] Pin u_lane_0.s1_a_one\[22\]$_DFF_P_/D does not have access point
    [ERROR DRT-1231] Pin u_flush.line_data\[319\]$_DFFE_PP_/SI does not have access point
    Error: droute.tcl, 26 DRT-1231

Both pins are on nets that the repair had not changed. Taking up those nets'
wires too and routing again may get through; that was not tried here, since
each attempt costs about half an hour of the release run. The routed repairs
therefore route every wire again on the kept guides, as on the fourth pass,
and read the extraction from its own session.

1.3 The changes of this pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============================================  =============================================================
Change                                          Cause
==============================================  =============================================================
Each routed database is extracted in a session  extraction rewrites the wires of the session's database
of its own; the repair stages read its SPEF     (section 1.1)
A route-fix stage (``flow/pnr/route_fix.tcl``   the fourth pass's final database held one marker of the
and ``route_fix.sh``) runs the router's         router's checker (corner spacing on M3) that the router had
checker over the whole block after the last     not counted
route, and routes the signal nets at its
markers again, keeping every other wire, for
up to three rounds; a reroute that stops on
DRT-1231 runs again with those pins' nets
==============================================  =============================================================

The checker run over a whole block also reports markers at the edges of its
own check tiles. On the example design it reported five (a corner spacing on
M2, a metal spacing and three end-of-line keep-outs on M3, at two places);
a check of a 2 um box centred on each place repeated none of them, and
routing the three nets again cleared all five from the whole-block check.
The route-fix stage routes the nets of every marker again, whether or not a
box check repeats it. On this pass's first detailed route (11_droute) the
whole-block check gave 768 markers: 511 end-of-line keep-outs, 126 metal
spacings, 59 corner spacings, 50 end-of-line spacings and 22 minimum widths.
Check and reroute in one session reached 32.6 GB at the router's pin access,
beside a 22 GB route, and the kernel stopped it for want of memory; the
checker's memory is not given back, so check and reroute each run in a
session of their own.

2 Run
-----

A clean clone of the repository ran ``make signoff`` with
``SIGNOFF_ARGS=--record``, an empty HOME and every OpenROAD stage at 8
threads. The clone was brought forward as the flow changed, and make was
started again each time; make redoes a stage when its inputs' content
changes, and no stage's inputs changed after it ran, so the results are those
of a build of commit 68bba38. The stages up to the first detailed route ran at
commit 97866f1 (the fourth pass's flow); the routed repair ran at commit
a460950 with the unchanged wires kept and stopped as in section 1.2; the
stages from the routed repair on ran at commit 8710fb4 and later, whose
changes after it touched only the route-fix stage's round count (commit
68bba38). The route-fix stage was stopped after its second check, when the
round count was lowered to one, and its working database taken as the stage's
result: these are the steps that the stage runs with one round.

==================  ==========  ======================================================
Stage               Time        Result
==================  ==========  ======================================================
Synthesis to scan   about 10    identical to the fourth pass's
stitch              min
Clock tree          118 s       4,169 hold buffers, as on the fourth pass
Global route        486 s       no overflow; -18.5 ps setup at SS and -9.8 ps hold at
                                FF (global-route parasitics); 186 slew buffers, 804
                                hold buffers
Detailed route      2622 s      17,091, ..., 0 violations (router)
Extraction          18 s        11_droute.spef
Routed repair       114 s       before: +4.3 ps setup at SS, -69.9 ps hold at SS and
                                -60.1 ps at FF; 3,746 hold buffers, 3,772 new cells,
                                6,291 nets with new pins
Detailed route      2583 s      every wire again on the kept guides: 17,354, 2,485,
                                1,706, 38, 1, 1, 0 violations
Extraction          19 s        13_eco_route.spef
Hold repair         72 s        before: +13.3 ps setup at SS, +12.9 ps hold at SS,
                                -7.3 ps at FF (scan inputs' margin included); 142 hold
                                buffers, 289 nets with new pins
Detailed route      45 min      17,449, 2,415, 1,702, 44, 2, 2, 0 violations
Route fix           37 min      check 2.5 min: 801 markers; 313 signal nets routed
                                again (31 min: 1,478, 44, 10, 0 violations); check
                                2.7 min: 441 markers
Finish              89 s        extracted: setup +10.1 ps at SS and +308.3 ps at FF;
                                hold +28.3 ps at SS and -2.1 ps at FF (the flow's view,
                                func constraints with the chain links timed); 16,663.8
                                um2 of cells
==================  ==========  ======================================================

The figures up to the hold repair are those of the fourth pass, digit for
digit: the flow up to there is the same, and runs repeat at a fixed thread
count. Hold buffers over the stages: 4,169 + 804 + 3,746 + 142 = 8,861.

3 Route fix
-----------

The whole-block check of the last detailed route gave 801 markers::

    Lef58EolKeepOut     301 M2, 171 M3, 44 M4, 18 M5
    Metal Spacing        81 M2,  34 M3,  3 M4,  5 M5
    Corner Spacing       17 M2,  35 M3, 10 M4,  2 M5
    Lef58SpacingEndOfLine 20 M2, 17 M3, 13 M4,  6 M5
    Min Width             2 M2,  20 M3,  2 M4

Among them was the fourth pass's sign-off marker, a corner spacing on M3
between ``_001440_`` and ``net6687``, with a minimum width and an end-of-line
keep-out of ``net6687`` beside it. 632 of the 801 markers have an edge within
0.02 um of a multiple of 3.99 um (7 global-route cells), the checker's tile
edges. After the 313 signal nets at the markers were routed again, the check
gave 441 markers, 338 of them on those tile edges, and none on ``_001440_`` or
``net6687``. Since the tile-edge markers come back after any route, further
rounds would not converge, and the stage now runs one round.

4 Clock insertion
-----------------

``make clock_insertion`` on the final database (extracted, rising edge, no
derates)::

    SS  clock      sinks      count      min     mean      max     skew  latest sink
        core_clk   all         8006    189.8    255.5    301.4    111.5  u_flush.line_data[358]
        core_clk   registers   7986    189.8    255.4    301.4    111.5  u_flush.line_data[358]
        core_clk   macros        20    263.4    283.2    293.8     30.5  u_merge.g_bank[2].u_sram.u_macro/rclk
        apb_pclk   all          237     99.0    101.8    105.3      6.4  u_apb_regs.cfg_stream_base1[13]
    PASS  clock insertion: every sink within 350 ps at SS, worst 301.4 ps
    PASS  clock insertion: every sink within 350 ps at FF, worst 214.1 ps

By unit at SS, the latest sinks are the flush (301.4 ps), the packer
(299.5 ps), the writer (297.0 ps) and the merge (293.8 ps, its macros); the
lane's registers come earliest (216.2 to 247.3 ps).

5 Sign-off
----------

``make signoff`` ran the whole ``signoff run -j 8 --record`` on this pass's
databases with the views of the third pass still committed: SIGNOFF FAIL,
27 groups passed and only ``rebuilt`` failed (1 of 4 items), since the
Liberty models had changed. Routing passed (0 rule violations, 0 opens of
69,085 signal nets, 0 shorts), and so did slack in both modes at every
corner. With the views of this pass committed (commit 7d8d0e2), the whole
run was made again on the same databases; its output is in section 8.

6 Worst paths by mode and corner
--------------------------------

From sign-off's slack check (extracted, each corner in a session of its own):

=====  ======  ==========  ==============================================================
Mode   Corner  Slack (ps)  Worst path
=====  ======  ==========  ==============================================================
func   SS      +10.1       setup: u_writer.queue_read[0] to u_merge.g_bank[2].flush_forward
func   TT      +216.3      setup: axi_wready to _100627__split_13/ENA (a gate clone's enable)
func   FF      +290.7      setup: axi_wready to _100627__split_13/ENA
func   SS      +28.3       hold: u_prim_in.entry[377] to u_walker.walk_c[49]
func   TT      +18.0       hold: u_prim_in.entry[377] to u_walker.walk_c[49]
func   FF      +8.2        hold: u_flush.line_data[177] to u_writer.w_skid_data[177]
shift  SS      +947.9      setup: u_apb_regs.cfg_stream_lines[5] to u_flush.stream_lines[5]
shift  TT      +1001.8     setup: the same path
shift  FF      +1033.4     setup: the same path
shift  SS      +12.5       hold: u_merge.g_bank[7].rmw_mask[32] to u_flush.line_data[504]/SI
                           (a chain link)
shift  TT      +12.3       hold: u_merge.g_bank[6].forward_data[24] to
                           u_flush.line_data[398]/SI (a chain link)
shift  FF      +8.2        hold: u_flush.line_data[177] to u_writer.w_skid_data[177]
=====  ======  ==========  ==============================================================

Outputs: setup +280.8 ps (func SS, ``axi_wdata[105]``), hold +41.5 ps (FF,
``scan_out[11]``). Clocks: port skew of core_clk 40.5 ps at SS (limit
55.6 ps), clock slew 44.3 ps at TT at worst (limit 60 ps, ``u_flush.line_data[151]``).
Electrical: no pin over its limit; the worst slew is 295.3 ps at SS
(``place3975/A``, limit 320 ps) and the worst load 18.1 fF at FF (limit
23.04 fF).

7 Targets
---------

``make targets`` on the final database (all five pass)::

    scan_shift_sim: PASS (16 chains, 8219 flops, 1602 shift cycles)
    four_state_sim: PASS (7 controls known over 400 cycles after reset, 4 unit gates open in reset)
                    (synthesized and final netlists)
    idle_power: PASS (idle 1.904 mW over workload 22.311 mW = 8.53%, limit 15%)
    vt_mix: PASS (no SLVT, RVT 77.4% LVT 22.6% of 67746 cells by count, RVT 55.7% LVT 44.3% by area)
    utilization: PASS (start 54.09%, target 54 +- 1%; end 60.63%; core 189.216 x 145.260 um)

The final database holds 72,685 cells (utilization's count, taps
included), 8,861 of them hold buffers.

8 Whole sign-off
----------------

``signoff run signoff/vanikoro_bin.toml -j 8 --record`` on the same
databases, with the views of commit 7d8d0e2 and an empty pending list
(16 minutes; the notes and the lock line, which reads not applicable in a
clone with no locked limits beside it, are left out)::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      4 of 4 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 42 s
    PASS  size         2 of 2 items passed, 46 s
    PASS  structure    7 of 7 items passed, 54 s
    PASS  grid         7 of 7 items passed, 67 s
    PASS  design       14 of 14 items passed, 91 s
    PASS  crossings    6 of 6 items passed, 174 s
    PASS  parasitics   3 of 3 items passed, 180 s
    PASS  electrical   13 of 13 items passed, 181 s
    PASS  slack        42 of 42 items passed, 186 s
    PASS  corners      11 of 11 items passed, 189 s
    PASS  macros       11 of 11 items passed, 275 s
    PASS  lvs          7 of 7 items passed, 279 s
    PASS  bench        15 of 15 items passed, 359 s
    PASS  equiv        6 of 6 items passed, 558 s
    PASS  coverage     3 of 3 items passed, 559 s
    PASS  power        4 of 4 items passed, 615 s
    PASS  routing      6 of 6 items passed, 645 s
    PASS  ir           2 of 2 items passed, 737 s
    PASS  constrained  19 of 19 items passed, 747 s
    PASS  clocks       16 of 16 items passed, 747 s
    PASS  exceptions   3 of 3 items passed, 747 s
    PASS  sdc          21 of 21 items passed, 749 s
    PASS  gatesim      22 of 22 items passed, 831 s
    PASS  drc          3 of 3 items passed, 918 s
    PASS  mutants      2 of 2 items passed, 944 s
    PASS  rtl          7 of 7 items passed, 953 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vanikoro_bin: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

``signoff lock`` in the repository compared the locked limits: LOCK PASS.
``signoff run --release`` on the same databases, with the views and pending
list of commit 2dfa933, ended::

    SIGNOFF PASS vanikoro_bin: 29 passed; not applicable: lock, frozen, antenna, levels, faults
The figures are in runs/signoff.csv. Among sign-off's notes: the DRC deck
ran on 64 of the die's 320 windows, and 39,973 markers in 15 rules that stock
blocks break too were not judged; the rtl check rests 16 of 27,519
compare points on 20,000 random cycles rather than a proof; the LVS check
traced metal and vias to the cells' pins and extracted no device, since the
kit has no LVS deck.

9 Open
------

- The scan chains are not ordered by clock branch and carry no lockup latch
  (section 6 of the fourth pass's record gives the link skews).
- The routed repairs route every wire again; keeping the unchanged wires
  stopped on DRT-1231, and taking up those pins' nets was not tried
  (section 1.2).
- The whole-block check of the final database still shows 441 markers of
  the router's checker, 338 of them on its tile edges; sign-off's routing
  check finds none.
