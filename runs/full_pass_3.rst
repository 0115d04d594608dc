Third full pass: wide clock wires, routed repair on kept guides, hold repair after the last route
=================================================================================================

1 Changes and their causes
--------------------------

The second full pass (runs/full_pass_2.rst) left hold misses of up to
53.9 ps at FF, 491 clock sinks over the 350 ps insertion limit at SS and 58
pins over the slew limit. This pass changes the clock tree, the routed repair
and the stages after it:

==============================================  =============================================================
Change                                          Cause, from the second pass's reports
==============================================  =============================================================
Twice the width and spacing on M5 and M6 for    The flush and packer branch nets run 220 to 280 um to seven or
the 139 clock nets above the leaves             eight leaf buffers; extraction gave them 74 to 78 ps of wire
                                                delay and 245 to 261 ps slews at the far leaves, 25 to 46 ps
                                                over the tree stage's estimate
A register left on a branch net moved to the    ``u_packer.in_mask[9]`` hung on a 234 um branch net with twelve
nearest leaf buffer of that branch              leaf buffers, routed mostly on M3 and M4: 196.5 ps clock slew
Scan enable buffer tree taken down and built    The register-level gate clones all hung on their original
again after the gate clones                     gate's enable net, which left SE pins at up to 384 ps
Slew and capacitance margins of 20% in the      Routed slews came out over the limit on nets that met it there
tree and global-route repairs, 10% in the
routed repair
Routed repair keeps every unchanged net's       The pass-2 repair took up every wire and routed again from a
global route                                    fresh global route, which moved the clock arrivals that its hold
                                                repair had balanced against
Hold-only repair on the extraction of the last  Hold must be judged after the last route; the stage changes
detailed route                                  nothing, and nothing is routed, when no endpoint misses
==============================================  =============================================================

2 Incremental detailed route
----------------------------

The routed repair was first to route only the nets whose pins changed. Three
trials ran on the pass-2 routed repair database (13_eco_route) with a hold
repair of 215 buffers (816 new cells with their nets, 1,456 nets with new
pins), each detailed route in a fresh session with the guides in the
database:

===================================================  =============================================
Wires kept                                           Detailed router, first iteration
===================================================  =============================================
Every unchanged net's (73,779 nets)                  2,222,949 violations at its end;
                                                     ``checkConnectivity break`` on 9,069 nets
Those of the 9,069 broken nets also taken up         449,691 violations 30% of the way through
Only the 650 clock nets'                             37,312 violations 30% of the way through
===================================================  =============================================

A route from no wires counts 0 to 3,800 violations at the same point. The
router printed 196 lines of::

    Error2: bp.y() >= ep.y()( 80973 8055 ) ( 80973 8055 )

for zero-length path segments of its own wires as it read them back, and then
broke on nets that the repair had not touched, clock nets among them
(``_051639_``, the clock of the packer's chunk-offset registers). The same
failure came on the second pass when the route ran in the repair session
(runs/full_pass_2.rst, section 3), so it is not a matter of the session. No
setting of the router that keeps wires was found, so the clock wires cannot be
held through the reroute either. The routed repair now takes up every wire
once it has changed anything, and each net keeps its own global route: only
the changed nets get new guides, from ``global_route -start_incremental`` and
``-end_incremental`` around the repair. The detailed route then follows the
same guides as the one that the repair was timed on.

3 Run
-----

A clean clone of the repository ran the flow with an empty HOME, its build
folder inside the clone and every OpenROAD stage at 8 threads: ``make
scan_stitch`` at commit 43ef693, ``make droute`` at commit 44dea23 (the clock
tree changes), and ``make signoff`` (``SIGNOFF_ARGS=--record``) at commit
b3932ad, which changed only the stages after the detailed route. make redoes a
stage when its inputs' content changes, and no stage's inputs changed after it
ran, so the results are those of a build of commit b3932ad. The stitched
database was identical, byte for byte, to the second pass's.

==================  ======  ==========================================================
Stage               Time    Result
==================  ======  ==========================================================
Placement to        10 min  as on the second pass
scan stitch
Clock tree          128 s   254 gate clones, 1 register moved off a branch net, 139
                            nets on the wide rule, 141 scan enable buffers taken down
                            and 579 buffers inserted in 35 nets by the slew repair;
                            6,201 hold buffers (7,644 on the second pass)
Global route        866 s   no overflow; 1,900 hold buffers; +10.6 ps setup at SS,
                            -9.2 ps hold at FF (global-route parasitics)
Detailed route      2949 s  17,616, 2,437, ..., 6, 0 violations
Routed repair       162 s   on the extraction of the detailed route: -127.3 ps hold
                            at SS and -122.2 ps at FF before; 10 slew buffers, 5,411
                            hold buffers (2,655 endpoints, 10 ps margin); 8,015 nets
                            with new pins given new guides, every wire taken up
Detailed route      3319 s  18,400, ..., 5, 0 violations
Hold repair         131 s   on the extraction of that route: +36.1 ps setup at SS,
                            -5.9 ps hold at FF (167 endpoints under the 10 ps
                            margin); 103 hold buffers, 325 nets with new pins
==================  ======  ==========================================================

With the guides kept, the routed repair's hold figures held through its
reroute: the worst hold after it was -5.9 ps at FF, against -53.9 ps on the
second pass, whose repair routed again from a fresh global route.

The detailed route after the hold repair went 18,394, ..., 53, 0 violations
(15_hold_route), and the finish stage (94 s) reported on the extracted final
database, with the chain links out of timing::

    corner    setup WNS    setup TNS   hold WNS     hold TNS
    slow         0.0277        0.000     0.0373        0.000
    fast         0.2818        0.000     0.0054        0.000
    instance area (um2)             17022.2

4 Sign-off
----------

``make signoff`` ended with the whole sign-off run SIGNOFF FAIL on three
counts, none of them a miss of the design: the committed views were still
those of the second pass (rebuilt), and the pending list still held the slew
and clock-slew rows, under which nothing failed any more. Commit b64d79e
committed the views that this run built and took out those rows, and a whole
``signoff run -j 8 --record`` on the same databases (15 minutes) gave::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      4 of 4 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 29 s
    PASS  size         2 of 2 items passed, 31 s
    PASS  structure    7 of 7 items passed, 38 s
    PASS  grid         7 of 7 items passed, 42 s
    PASS  design       14 of 14 items passed, 66 s
    PASS  crossings    6 of 6 items passed, 176 s
    PASS  lvs          7 of 7 items passed, 213 s
    PASS  electrical   13 of 13 items passed, 267 s
    PASS  parasitics   3 of 3 items passed, 270 s
    PASS  corners      11 of 11 items passed, 270 s
    OPEN  slack        39 of 42 items passed, 271 s
            fail hold/shift/SS: -0.000783 ns (at least 0), scan_in[0] to u_merge.g_bank[0].forward_data[1]$_DFF_P_/SI; 1 of 17771 endpoints miss
            fail hold/shift/TT: -0.013285 ns (at least 0), scan_in[0] to u_merge.g_bank[0].forward_data[1]$_DFF_P_/SI; 3 of 17771 endpoints miss
            fail hold/shift/FF: -0.021827 ns (at least 0), scan_in[0] to u_merge.g_bank[0].forward_data[1]$_DFF_P_/SI; 7 of 17771 endpoints miss
    PASS  bench        15 of 15 items passed, 337 s
    PASS  coverage     3 of 3 items passed, 349 s
    PASS  equiv        6 of 6 items passed, 388 s
    PASS  macros       11 of 11 items passed, 467 s
    PASS  routing      6 of 6 items passed, 600 s
    PASS  constrained  19 of 19 items passed, 678 s
    PASS  clocks       16 of 16 items passed, 678 s
    PASS  exceptions   3 of 3 items passed, 678 s
    PASS  sdc          21 of 21 items passed, 679 s
    PASS  gatesim      22 of 22 items passed, 688 s
    PASS  power        4 of 4 items passed, 708 s
    PASS  drc          3 of 3 items passed, 767 s
    PASS  mutants      2 of 2 items passed, 790 s
    PASS  ir           2 of 2 items passed, 792 s
    PASS  rtl          7 of 7 items passed, 897 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN vanikoro_bin (not signed off): 27 passed; open: slack; not applicable: lock, frozen, antenna, levels, faults, record

(The lock check was not applicable in the clone, which has no locked limits
beside it.) The worst paths by mode and corner:

=====  ======  ==========  ==========  ==================================================
Mode   Corner  Setup (ns)  Hold (ns)   Worst hold endpoint
=====  ======  ==========  ==========  ==================================================
func   SS      +0.0277     +0.0373
func   TT      +0.2527     +0.0199
func   FF      +0.3083     +0.0054
shift  SS      +0.9495     -0.0008     ``u_merge.g_bank[0].forward_data[1]`` SI, from
                                       ``scan_in[0]``
shift  TT      +1.0029     -0.0133     the same
shift  FF      +1.0341     -0.0218     the same (7 endpoints, all chain heads)
=====  ======  ==========  ==========  ==================================================

Other figures of the run: power 42.70 mW on the sustained workload at TT,
19.63 mW of it in the macros and 5.32 mW in the clock network; IR drop 1.60%
(11.2 mV) on VDD and 2.58% (18.1 mV) on VSS, both at ``macro_clock_buffer_5``;
clock latency 288 ps (mean at SS), skew 163 ps, clock slew 38.4 ps at worst;
72,574 placed cells, utilization 61.9%; 498,697 um of wire.

The shift-mode misses are the paths from the scan inputs through their input
buffers to the first flop of a chain. The port delays count from the register
nearest the mean clock arrival, which the constraints pick when they are read
(``at_mean_arrival``). The routed repair stages read the constraints before
they read the extracted parasitics, so they picked a later register than
sign-off does, and timed those inputs as arriving later than sign-off does.
Reading them after the parasitics is the fix.

5 Target scripts
----------------

``make targets`` on the final database, as ``make signoff`` ran it::

    scan_shift_sim: PASS (16 chains, 8219 flops, 1602 shift cycles)
    four_state_sim: PASS (7 controls known over 400 cycles after reset, 4 unit gates open in reset)   (synthesized netlist)
    four_state_sim: PASS (7 controls known over 400 cycles after reset, 4 unit gates open in reset)   (final netlist)
    idle_power: PASS (idle 2.194 mW over workload 23.067 mW = 9.51%, limit 15%)
    vt_mix: PASS (no SLVT, RVT 78.9% LVT 21.1% of 72574 cells by count, RVT 57.3% LVT 42.7% by area)
    utilization: PASS (start 54.09%, target 54 +- 1%; end 61.93%; core 189.216 x 145.260 um)
    targets: 0 of 5 failed

The idle power script read sign-off's TT parasitics of the final database
from the second sign-off run, which had started beside it on the same
database. ``make signoff`` took 8,459 s from the detailed route on and exited
with status 2, for the sign-off verdict and the insertion miss.

6 Clock insertion: three tree designs
-------------------------------------

``scripts/clock_insertion.tcl`` on the extracted final database::

    clock      sinks      count      min     mean      max     skew  latest sink
    core_clk   all         8006    229.0    296.8    397.4    168.4  u_flush.line_data[484]$_DFFE_PP_/CLK   (SS)
    core_clk   all         8006    143.7    194.0    286.3    142.5  u_flush.line_data[484]$_DFFE_PP_/CLK   (FF)
    FAIL  clock insertion: 470 sinks over 350 ps at SS, worst 397.4 ps

The extracted path to ``u_flush.line_data[484]``: the input buffer, the
trunk to ``clock_root_1`` (52.5 ps with the wire), ``clock_free`` (23.4 ps),
the builder's root buffer ``clkbuf_0_core_clk_free`` (48.7 ps, 72 um away),
the branch buffer (34.9 ps), then 123.9 ps to the leaf buffer's output over
the 279 um branch net ``clknet_1_1_0_core_clk_free`` (eight loads), and the
gate clone (36.9 ps). The wide rule did not lower that net's resistance in the
kit's extraction: 5,684 ohm against 5,808 ohm at minimum width on the second
pass, for the same 279 um. The tree stage estimated that net at about 165 um
of wire, which is most of the 47 ps by which extraction reads the flush later.

Three designs of the tree have missed the limit:

===========================================  ===========  ===========  =============================
Tree                                         Tree stage   Extracted    Record
                                             (SS, ps)     (SS, ps)
===========================================  ===========  ===========  =============================
Hand-built root, gate clones (second pass)   374          400          runs/cts_tree_2.rst,
                                                                       runs/full_pass_2.rst
Same, with wide wires above the leaves       363          397 (final)  this record
Same, without the builder's root buffers     350          392 (first   this record
below the hand-built root, and long branch                detailed
nets split (8 root buffers removed, 7 nets                route)
split by 26 buffers)
===========================================  ===========  ===========  =============================

The third tree was routed from the same stitched database in a scratch
folder at 4 threads, through the global route (no overflow, -28.7 ps setup and
-15.2 ps hold at FF before the routed repairs) and the detailed route (0
violations). It brought the flush from 395 to 356 ps, but the packer's
chunk-offset registers from 371 to 392 ps, and took 8,133 hold buffers at the
tree stage against 6,201. It was not taken into the flow. Which of its two
changes made the packer's latest sinks 20 ps later was not traced. A split
limited to the branches that gain, and a tree-stage wire model that counts
the detours of the branch nets, are the next trials.

7 Release run
-------------

``signoff run signoff/vanikoro_bin.toml -j 8 --release`` on the same
databases and configuration as section 4 (13 minutes)::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      4 of 4 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 30 s
    PASS  placement    4 of 4 items passed, 31 s
    PASS  structure    7 of 7 items passed, 37 s
    PASS  grid         7 of 7 items passed, 45 s
    PASS  design       14 of 14 items passed, 48 s
    PASS  crossings    6 of 6 items passed, 70 s
    PASS  bench        15 of 15 items passed, 155 s
    PASS  coverage     3 of 3 items passed, 156 s
    PASS  parasitics   3 of 3 items passed, 165 s
    PASS  electrical   13 of 13 items passed, 166 s
    PASS  corners      11 of 11 items passed, 166 s
    FAIL  slack        39 of 42 items passed, 167 s
            fail hold/shift/SS: -0.000783 ns (at least 0), scan_in[0] to u_merge.g_bank[0].forward_data[1]$_DFF_P_/SI; 1 of 17771 endpoints miss [open: ...]
            fail hold/shift/TT: -0.013285 ns (at least 0), scan_in[0] to u_merge.g_bank[0].forward_data[1]$_DFF_P_/SI; 3 of 17771 endpoints miss [open: ...]
            fail hold/shift/FF: -0.021827 ns (at least 0), scan_in[0] to u_merge.g_bank[0].forward_data[1]$_DFF_P_/SI; 7 of 17771 endpoints miss [open: ...]
    PASS  macros       11 of 11 items passed, 190 s
    PASS  lvs          7 of 7 items passed, 225 s
    PASS  constrained  19 of 19 items passed, 406 s
    PASS  clocks       16 of 16 items passed, 406 s
    PASS  exceptions   3 of 3 items passed, 406 s
    PASS  sdc          21 of 21 items passed, 406 s
    PASS  power        4 of 4 items passed, 421 s
    PASS  equiv        6 of 6 items passed, 438 s
    PASS  ir           2 of 2 items passed, 579 s
    PASS  routing      6 of 6 items passed, 613 s
    PASS  rtl          7 of 7 items passed, 655 s
    PASS  gatesim      22 of 22 items passed, 666 s
    PASS  drc          3 of 3 items passed, 781 s
    PASS  mutants      2 of 2 items passed, 783 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL vanikoro_bin (not signed off): 28 passed; failed: slack; not applicable: lock, frozen, antenna, levels, faults

Under the release bars an open item fails, so the release is not signed
off. The record check compared the run's figures with runs/signoff.csv of
section 4 and found all 16 within 2%.

8 Hold repair with the constraints read after the parasitics
------------------------------------------------------------

After the release, the routed repair stage (``flow/pnr/eco.tcl``) reads the
constraints after the extracted parasitics, so that the port delays count
from the register that sign-off picks. The stage, with that order, ran as a
scripted hold repair on the release's final routed database (15_hold_route)
in a scratch folder, followed by a detailed route in a session of its own
and the finish stage; ``make`` did not run it. With the same extraction as
before, it now read -21.0 ps of hold at FF, as sign-off does, and inserted 63
hold buffers (54 endpoints under the margin, 124 nets with new pins). The
detailed route took 3,470 s to 0 violations. The finish stage reported::

    corner    setup WNS    setup TNS   hold WNS     hold TNS
    slow         0.0320        0.000     0.0365        0.000
    fast         0.2802        0.000     0.0041        0.000
    instance area (um2)             17026.8

``signoff run --only slack,clocks,electrical,parasitics`` on that database::

    PASS  electrical   13 of 13 items passed, 123 s
    PASS  parasitics   3 of 3 items passed, 123 s
    OPEN  slack        41 of 42 items passed, 123 s
            fail hold/shift/FF: -9.4e-05 ns (at least 0), scan_in[5] to u_merge.g_bank[2].forward_data[60]$_DFF_P_/SI; 1 of 17771 endpoints miss
    PASS  clocks       16 of 16 items passed, 361 s

==============================  ==========  ==========  ==========
Shift hold, extracted, ns       SS          TT          FF
==============================  ==========  ==========  ==========
Release (section 4)             -0.0008     -0.0133     -0.0218
After this hold repair          met         met         -0.0001
==============================  ==========  ==========  ==========

One scan input still misses by 0.09 ps at FF, against the repair's 10 ps
margin. The repair times SS and FF only, while sign-off picks the reference
register nearest the mean at SS, TT and FF, so the two can still pick
different registers. The other groups were not run on this database, and the
change has not yet run through a whole ``make signoff``.
