Seventh full pass: macro taps sized to their pins
=================================================

1 Change against the sixth full pass
------------------------------------

The sixth full pass (runs/full_pass_6.rst, the release 1.1 candidate at
commit 5f14407) missed one target of release 1.1, total power at TT "lower
than 1.0.1", by 0.017 mW (41.959 against 41.942 mW), after two attempts. Its
section 8 put 0.12 of the clock network's 0.14 mW increase on the twenty
macro clock taps, each a copy of the leaf driver (``BUFx16f``) for one macro
pin of 25 fF, and on the merge gate's two clones that drive the write taps.
This pass is the third attempt. Its only change is in the tree stage (commit
4bfc64e): each macro pin group names its tap cell and level.

========================  ===========================  ===========================
Pin group                 Sixth pass                   This pass
========================  ===========================  ===========================
Bank ``wclk``             ``BUFx16f`` on the gate      ``BUFx4f`` on the gate
                          clone                        clone
Bank ``rclk``             ``BUFx16f`` on the leaf      ``BUFx8`` on the leaf feed
                          feed
Write-combining ``clk``   ``BUFx16f``, one level       ``BUFx4f``, two levels
                          above the leaf feed          above the leaf feed
========================  ===========================  ===========================

The choice came from six looks at the tree stage alone, each on the sixth
pass's scan-stitched database (8 threads, placement estimates; power from
OpenSTA at TT with the workload activity of ``make idle_power``, macro taps
and gate clones only). They are not part of any build; the clock-tree script
keeps their table:

=====================================  ============  ========  ============  ============
Taps: write, read, write-combining     Hold buffers  Setup SS  Taps, clones  Merge max SS
=====================================  ============  ========  ============  ============
x16f gate, x16f 0, x16f 1 (6th pass)   1,696         +3.1 ps   0.430 mW      298.6 ps
none gate, x16f 0, x16f 1              13,089        -         -             -
x8 gate, x8 0, x8 1                    1,636         +19.2 ps  0.325 mW      -
x4f gate, x4f 1, x4f 2                 1,340         +32.9 ps  0.297 mW      326.5 ps
x4f gate, x4f 0, x4f 1                 1,671         +19.7 ps  0.294 mW      308.7 ps
x4f gate, x8 0, x4f 2 (this pass)      1,409         +19.2 ps  0.308 mW      306.6 ps
=====================================  ============  ========  ============  ============

With no write taps, the gate clone drove four bank corners through long
wires, and the write pins missed hold by 166 ps (the repair then inserted
13,089 buffers and legalization failed). The read taps one level up hung on
the merge gate's own net and made the whole merge tree 29 ps later at SS.
Write-combining taps two levels up clock those macros 12 ps earlier at FF,
which their write data's hold wants.

2 Run
-----

A clean clone of commit 4bfc64e ran ``make signoff`` with
``SIGNOFF_ARGS=--record`` and an empty HOME, every OpenROAD stage at 8
threads, every stage built by make and run to its end, nothing stopped and
no database taken by hand (08:34 to 11:52 UTC, sign-off and target scripts
included).

==================  ==========  ======================================================
Stage               Time        Result
==================  ==========  ======================================================
Synthesis to scan   8 min       the sixth pass's scan-stitched database, byte for byte
stitch
Clock tree          136 s       23 lockup latches; 1,409 hold buffers (1,696 on the
                                sixth pass); setup +19.2 ps at SS, hold +9.5 ps at FF
Global route        430 s       no overflow; -18.0 ps setup at SS and -8.6 ps hold at
                                FF (global-route parasitics); 94 hold buffers (76);
                                16,139.2 um2 of cells (16,149.1)
Detailed route      2562 s      17,590, 2,658, 1,914, 66, 5, 4, 4, 0 violations
Extraction          21 s        11_droute.spef
Routed repair       91 s        before: -15.7 ps setup at SS, -13.3 ps hold at FF; 45
                                slew buffers, 164 hold buffers (187); 209 new cells,
                                411 nets with new pins; setup +13.1 ps after
Detailed route      2669 s      every wire again: 17,637, 2,504, 1,730, 34, 3, 3, 0
Extraction          21 s        13_eco_route.spef
Hold repair         71 s        before: -2.7 ps setup at SS, +6.3 ps hold at FF; no
                                hold buffer; one cell sized up took setup to +15.4 ps;
                                2 nets with new pins
Detailed route      38 min      17,637, 2,504, 1,730, 34, 3, 3, 0 violations
Route fix           1616 s      check: 810 markers; 281 signal nets routed again (0
                                router violations); check: 482 markers
Finish              67 s        extracted: setup +15.7 ps at SS and +284.1 ps at FF;
                                hold +23.0 ps at SS and +5.9 ps at FF (the flow's
                                view); 16,154.5 um2 of cells (16,165.7)
==================  ==========  ======================================================

Hold buffers over the stages: 1,409 + 94 + 164 + 0 = 1,667 (1,959 on the
sixth pass, 8,861 in 1.0.1).

3 Sign-off
----------

The sign-off run at the end of ``make signoff`` (``signoff run -j 8
--record``, 10.5 minutes) ended SIGNOFF FAIL, 26 groups passed, two failed:

- ``rebuilt`` (1 of 4): the three Liberty models of the committed views are
  those of the release 1.1 candidate; the LEF is equal. As on the sixth pass,
  this one is expected on a pass that changes timing, and is closed by
  committing the models that the run built.
- ``electrical`` (11 of 13): ``slew/func/SS`` and ``slew/shift/SS``, 4 pins
  over: ``_082626_/A`` and ``_082649_/A`` at 339.4 ps, ``_082670_/A`` at
  336.0 ps and ``_082695_/A`` at 335.2 ps against 320 ps. TT (318.7 ps) and FF
  (310.8 ps) pass; capacitance passes at every corner.

Every other group passed, among them slack (42 of 42), power, routing (0
rule violations, opens and shorts of 62,049 signal nets, 504,038 um of wire),
ir (1.58% on VDD, 2.18% on VSS), clocks, lvs, drc, equiv and gatesim. The
target scripts: 0 of 5 failed (scan shift through the 23 lockup latches, four-state,
idle 8.60%, vt_mix with no SLVT, utilization 58.77% at the end).

The four pins are the loads of one net, ``net5381``: a ``BUFx5_ASAP7_75t_R``
that placement inserted (``place5382``) at (72, 52) drives four ``NAND2x1``
inputs at (159 to 161, 35 to 56), 32.4 fF of wire and 3.7 fF of pins. The
flow's own reports show the cause:

- on the extraction of the first detailed route the routed repair's report
  (``12_eco_before_electrical.rpt``) had the four pins at 365 to 369 ps; its
  ``repair_design -slew_margin 10`` then changed other nets and left this one
  untouched (the net keeps its five pins and its driver). A run of the same
  repair on the extraction of the second route (a working copy, not a stage)
  again found 4 violations elsewhere and left the net at 340 ps. Why the
  repair passes over this net was not traced in the tool; it does not act on
  the far-end slew of this long wire;
- on the extraction of the second route the hold repair's report had them at
  336 to 340 ps, and that stage repairs setup and hold only.

The sixth pass had the same net (its placement is the same), and its worst
slew was 294 ps: the wires were routed otherwise.

The fix (commit 0a5ee84) is in both routed repairs: after the repair, each
net with a load pin over 288 ps (the 320 ps limit less the 10% margin) on
the extraction gets a ``BUFx4f`` half way from its driver to those loads.
On the extraction of this pass's second route it inserts 4 buffers (on
``net5381``, ``net5266`` and two single-load nets), for 12 pins from 288.0
to 340.1 ps. Section 8 gives the trial of this fix on this pass's databases.

4 Hold buffers of the final database
------------------------------------

``make hold_census`` on this pass's final database (SS and FF sessions, func
with the chain links and scan inputs timed), against the sixth pass:

==============================  ==========  =========  ====  ======  ======  ==========
Class                           Sixth pass  This pass  Tree  Global  Routed  Last hold
                                                             route   repair  repair
==============================  ==========  =========  ====  ======  ======  ==========
Data from input ports           1,101       1,119      1,107 12      0       0
Data between registers          412         344        185   43      116     0
Summary bank ``wdata_in``       157         2          2     0       0       0
Write-combining ``wd_in``       133         31         19    2       10      0
Chain links                     55          67         31    16      20      0
Scan inputs                     36          36         29    7       0       0
Summary bank ``raddr_in``       32          51         19    14      18      0
Summary bank ``waddr_in``       28          12         12    0       0       0
Summary bank ``ren_in``         5           5          5     0       0       0
All                             1,959       1,667      1,409 94      164     0
==============================  ==========  =========  ====  ======  ======  ==========

The write taps' earlier edge (bank write clocks 221.8 ps mean at SS, 238.9
ps on the sixth pass) takes back 155 of the banks' write-data buffers and
16 of their write-address buffers; the write-combining clocks two levels up
take back 102 on ``wd_in``. The read taps' ``BUFx8`` clocks the banks'
read side about 3 ps later (302.0 ps mean at SS), and ``raddr_in`` takes 19
more.

5 Worst paths by mode and corner
--------------------------------

From sign-off's slack check (extracted, each corner in a session of its own):

=====  ======  ==========  ==============================================================
Mode   Corner  Slack (ps)  Worst path
=====  ======  ==========  ==============================================================
func   SS      +15.7       setup: u_packer.packet_count[2] to u_packer.slot_data[2][64]
func   TT      +190.2      setup: axi_wready to ``_100627__split_12/ENA``
func   FF      +272.2      setup: axi_wready to ``_100627__split_13/ENA``
func   SS      +23.0       hold: u_prim_in.entry[329] to u_walker.walk_a[19]
func   TT      +13.1       hold: u_prim_in.entry[329] to u_walker.walk_a[19]
func   FF      +6.3        hold: u_prim_in.entry[291] to u_walker.walk_b[17]
shift  SS      +953.2      setup: u_apb_regs.cfg_stream_lines[5] to u_flush.stream_lines[5]
shift  TT      +1005.3     setup: the same path
shift  FF      +1035.7     setup: the same path
shift  SS, TT, FF          hold: as func (+23.0, +13.1, +6.3 ps)
=====  ======  ==========  ==============================================================

Setup at SS is 9.6 ps below the sixth pass (+25.3 ps), hold at FF 4.5 ps
above it (+1.8 ps). Core clock port skew 40.4 ps at SS (limit 55.6 ps);
clock slew 49.8 ps at TT at worst (limit 60 ps).

6 Clock arrivals
----------------

``make clock_insertion`` on the final database (extracted, rising edge, no
derates)::

    SS  core_clk   all         8029    196.9    261.7    319.5    122.6  u_packer.slot_data[0][96]
        core_clk   macros        20    216.2    256.6    319.1    103.0  u_merge.g_bank[4].u_sram.u_macro/rclk
        fakeram_256x128/clk               4    216.7    235.3    254.3
        fakeregfile_128x64/rclk           8    284.1    302.0    319.1
        fakeregfile_128x64/wclk           8    216.2    221.8    226.7
    PASS  clock insertion: every sink within 350 ps at SS, worst 319.5 ps
    PASS  clock insertion: every sink within 350 ps at FF, worst 229.8 ps

Insertion at SS is 9.5 ps below the sixth pass's (329.0 ps) and the mean
17 ps below (278.8 ps); the register arrival spread at SS is 122.6 ps
(116.3 ps).

Macro pin groups (the census's macro table; slack in ps with the group's
clock arrival on that path)::

    pin group                 setup SS (clk)   setup FF (clk)   hold SS (clk)   hold FF (clk)
    bank rclk: raddr_in       144.7 (257.1)    542.8 (182.7)    107.2 (326.7)   11.1 (233.0)
    bank rclk: ren_in         257.1 (273.6)    585.4 (194.9)    154.6 (299.5)   15.0 (211.2)
    bank rclk: rdata_out      383.0 (308.2)    529.2 (219.2)    202.5 (273.6)   198.8 (175.4)
    bank wclk: wdata_in       507.3 (200.2)    618.7 (132.7)    65.7 (233.5)    17.7 (152.8)
    bank wclk: waddr_in       317.3 (200.2)    659.7 (132.8)    58.4 (233.5)    19.3 (152.8)
    bank wclk: wen_in         488.6 (200.3)    674.9 (129.6)    75.0 (227.0)    22.1 (146.9)
    wcb clk: wd_in            83.3 (193.6)     504.5 (138.5)    64.0 (265.5)    10.0 (160.3)
    wcb clk: addr_in          250.1 (193.6)    641.2 (137.1)    147.8 (228.1)   61.0 (139.7)
    wcb clk: ce_in            200.8 (226.5)    605.9 (137.1)    259.0 (228.1)   107.7 (139.7)
    wcb clk: we_in            365.2 (193.6)    696.3 (118.3)    265.1 (265.5)   115.7 (139.7)

The banks' read-address pins keep +144.7 ps of setup at SS (+132.8 ps on the
sixth pass).

7 Power
-------

From sign-off's power check (TT, workload activity, sign-off's extraction):

=======================  ==========  ==========  ==========
Figure (mW)              1.0.1       Sixth pass  This pass
=======================  ==========  ==========  ==========
Total                    41.942      41.959      41.851
Macros (fixed figures)   19.624      19.624      19.624
Clock network            4.848       4.991       4.863
Sequential               7.936       8.009       8.011
Combinational            9.534       9.334       9.352
Leakage                  0.035       0.034       0.034
Wire capacitance (pF)    84.18       87.54       88.17
=======================  ==========  ==========  ==========

Total power at TT is 0.091 mW below release 1.0.1 and 0.108 mW below the
sixth pass, so the target "lower" is met by this pass. By part of the tree
(OpenSTA's instance power at TT with sign-off's TT SPEF and the workload
activity, as in section 8 of the sixth pass's record), the macro taps take
0.270 mW (0.384 mW) and the unit gates and clones 0.109 mW (0.113 mW); the
other parts are within 0.01 mW of the sixth pass. Idle power in the workload
is 1.912 mW over 22.220 mW, 8.60% (``make idle_power``).

This pass is not signed off (section 3), so its figures are not those of a
release.

8 Trial of the slew fix
-----------------------

The fix of section 3 was run on a copy of this pass's build, by hand and not
by make, 8 threads: the hold repair stage of commit 0a5ee84 on
``13_eco_route`` (4 load-slew buffers, 10 nets with new pins, setup repaired
as in section 2), then the last detailed route (0 violations), the route fix
(check: 801 markers, then 439), the finish, the GDS and ``signoff run --only
electrical,slack,power,routing -j 8`` (12:26 to 13:59 UTC)::

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  power        4 of 4 items passed
    PASS  routing      6 of 6 items passed
    SIGNOFF PARTIAL vanikoro_bin (not signed off): 4 passed

The worst slew at SS is 284.2 ps (a chain link's SI pin) against 320 ps.
Setup +17.7 ps at SS, hold +7.7 ps at FF, total power 41.855 mW at TT,
504,067 um of wire. The whole sign-off, the census and the target scripts
were not run on this copy, and the first routed repair's part of the fix
(10 buffers on the first route's extraction, seen on a working copy) has
not been routed; a full pass of the head from a clean clone is still needed.

9 Open
------

- The electrical failure of section 3: the fix is committed and passed on
  the trial of section 8; it needs a full pass from a clean clone, then the
  views and the release run.
- Hold at FF +6.3 ps, setup at SS +15.7 ps (packer slot data).
- The input-port class (1,119 buffers) has no fix.
- The routed repairs route every wire again (three detailed routes of 38 to
  45 minutes).
- 482 markers of the router's whole-block check stay on the final database;
  sign-off's routing check finds none.
