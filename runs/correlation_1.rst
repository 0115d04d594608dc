Parasitic correlation on the long nets
======================================

1 Run
-----

The study compares the flow's two parasitic estimates with the kit's
extraction on the databases of the second full pass, as held by its second
clone (run record "Second full pass: make signoff from a clean checkout",
section 8). The global-route database (10_groute) and the
detailed-route database (11_droute) hold the same netlist: 71,743 instances
and 68,133 nets in both, with equal sorted lists of instance and master names.
The extraction is the one that the routed repair stage wrote for 11_droute
(``extract_parasitics`` with the platform's ``rcx_patterns.rules``). The
timing sessions ran in OpenROAD 26Q2 at 4 threads, in the func mode at SS on
one corner.

Three parasitic sources were timed on the same netlist and placement:

* placement: ``estimate_parasitics -placement`` with the platform's
  ``setRC.tcl`` and the clock wires at the M5 figure, as the tree stage times,
* global route: ``estimate_parasitics -global_routing`` on the guides stored
  in 10_groute,
* extracted: the SPEF of 11_droute read into 11_droute.

The endpoint tables come from ``scripts/correlation_endpoints.tcl``, run with
``PNR_DIR`` and ``PNR_VIEWS`` set to the clone's build folders::

    CORR_STAGE=11_droute CORR_PARASITICS=extracted CORR_OUTPUT=extracted.tsv \
        openroad -no_init -threads 4 -exit scripts/correlation_endpoints.tcl
    CORR_STAGE=10_groute CORR_PARASITICS=global_route CORR_REFERENCE=extracted.tsv \
        CORR_OUTPUT=global_route.tsv openroad -no_init -threads 4 -exit scripts/correlation_endpoints.tcl
    CORR_STAGE=10_groute CORR_PARASITICS=placement CORR_REFERENCE=extracted.tsv \
        CORR_OUTPUT=placement.tsv openroad -no_init -threads 4 -exit scripts/correlation_endpoints.tcl

The script refuses a reference of another netlist. Given the trial database of
section 8 against the extracted table of 11_droute, it stopped with
``Error: ... holds 71743 instances and 10_groute 71775, not the same netlist``.

The net figures come from sessions outside the repository that ran
``report_checks -format full_clock_expanded -fields {slew cap fanout input_pins
net}`` to the selected endpoints under each source, wrote the two estimates
with ``estimate_parasitics -spef_file``, and listed every net's length by layer
with ``report_wire_length -net ... -verbose``, once with ``-global_route`` on
10_groute (after ``estimate_parasitics -global_routing`` had loaded the guides)
and once with ``-detailed_route`` on 11_droute. Wire capacitance and the sum of
resistances per net were read from the three SPEF files. The Steiner length of
a net is its placement-estimate capacitance divided by the signal figure of
0.1733 fF/um.

2 Results by source
-------------------

The table gives the whole-design figures of each source. A positive
difference means that the estimate is optimistic against the extraction.

====================================  ============  ============  ============
Figure                                Placement     Global route  Extracted
====================================  ============  ============  ============
Setup WNS (ps)                        +63.0         -46.7         -21.7
Setup TNS (ps)                        0             -312          -60
Slack difference, max (ps)            +235.2        +42.0         --
Slack difference, median (ps)         +4.4          -10.3         --
Endpoints over +50 / +100 / +200 ps   1,237 / 443   0 / 0 / 0     --
                                      / 71
Wire capacitance, all nets (pF)       76.5          95.2          83.8
Wire length, all nets (um)            441,000       592,797       483,188
                                      (Steiner)     (guides)      (routed)
====================================  ============  ============  ============

Of 10,087 setup endpoints, the global-route estimate is never more than 42 ps
optimistic. The placement estimate, which the placement and tree stages repair
on, is up to 235 ps optimistic. The comment on the global-route stage's setup
margin quotes a gap of 240 ps against the global-route estimate from the first
full pass. On this pass a gap of that size lies between the placement estimate
and the extraction, and the global-route stage already repairs on the better
estimate.

3 Worst endpoints
-----------------

The 50 endpoints furthest apart between the placement estimate and the
extraction are all on one path family. Each starts at
``u_flush.line_beats[0]`` (one at ``u_writer.queue_read``) and ends on
``u_writer.w_skid_data`` or ``u_writer.axi_wdata``. The table gives the worst
of them in ps. Launch is the difference in arrival at the startpoint's output
(clock and clock-to-output), capture the difference in required time, and
data the difference in delay from the startpoint's output to the endpoint.

============================  =========  =========  =====  ======  =======  ======
Endpoint                      Placement  Extracted  Diff   Launch  Capture  Data
============================  =========  =========  =====  ======  =======  ======
u_writer.axi_wdata[7]         265.5      30.3       235.2  +10.3   -2.5     -247.9
u_writer.w_skid_data[7]       308.5      74.1       234.4  +10.3   -1.1     -245.7
u_writer.axi_wdata[122]       305.1      83.7       221.4  +10.3   +3.0     -228.6
u_writer.axi_wdata[121]       304.1      83.5       220.6  +10.3   +3.3     -227.5
u_writer.axi_wdata[127]       319.5      101.3      218.2  +10.3   +3.0     -225.4
============================  =========  =========  =====  ======  =======  ======

Over the 50 the difference is 203.5 to 235.2 ps. The clock parts nearly cancel
(launch +10.5, capture -0.4 ps on average), and the data path is 224.6 ps
faster in the estimate. The full path reports, which count the data path from
the clock pin, put 166.9 ps of it in cell delay and 60.8 ps in wire delay. The
cells are slower because their loads are larger than estimated, as these
lines of the worst path show (placement first, then extracted)::

     2   10.7   87.0   66.8  430.5 ^ rebuffer13964/Y (BUFx2_ASAP7_75t_R)
     3   10.4  128.2   92.2  523.0 v _071120_/Y (NOR2x1_ASAP7_75t_R)
     3    8.5  150.6  109.9  641.7 ^ _071126_/Y (INVx1_ASAP7_75t_R)

     2   17.3  144.3   77.5  431.0 ^ rebuffer13964/Y (BUFx2_ASAP7_75t_R)
     3   21.0  256.9  159.9  592.0 v _071120_/Y (NOR2x1_ASAP7_75t_R)
     3   12.8  244.9  185.0  805.5 ^ _071126_/Y (INVx1_ASAP7_75t_R)

Between the global-route estimate and the extraction the 50 worst differences
are 25.5 to 42.0 ps. They spread over the summary banks' control
(``u_merge.g_bank``, 19), the packer's slot registers (``u_packer.slot_data``,
9), the W register and skid buffer (11) and the flush line registers (6). The
clocks are about 20 ps later at both ends in the estimate (launch +22.3,
capture +20.5 ps), and the data paths are 31.6 ps faster.

4 Worst nets
------------

Table 4 lists the nets that carry most of the difference on the worst paths:
the W beat select (the first five), the select tree of the slot-write data mux
from ``u_packer.head_slot`` (the next three), the flush control that crosses
from the west to the east summary banks (two), and two long lines from the
global-route list. Lengths are in um, capacitance in fF, resistance in ohms,
and the stage delay is the driver's cell delay plus the wire delay to the
next pin on the path, in ps. P, G and X stand for placement, global route and
extracted.

.. table:: Table 4. Nets on the worst paths

   ==========  ========  ===  ===============  ===================================  ====================  =================  ==================================
   Net         Driver    Fo   Steiner, guide,  Routed by layer                      Wire C, P / G / X     R, P / G / X       Stage delay, P / G / X
                              routed                                                (coupling in X)
   ==========  ========  ===  ===============  ===================================  ====================  =================  ==================================
   _026280_    NOR2x1_R  3    48, 95, 90       M2 5, M3 21, M4 43, M5 20            8.3 / 15.8 / 18.9     1604 / 2590 /      92+9 / 148+22 / 160+28
                                                                                    (13.8)                2717
   _026286_    INVx1_R   3    40, 65, 60       M2 20, M3 33, M4 7                   6.9 / 10.1 / 11.1     1332 / 2774 /      110+4 / 165+11 / 185+14
                                                                                    (6.4)                 2620
   net13963    BUFx2_R   2    53, 95, 94       M2 27, M3 44, M4 19, M6 2            9.2 / 15.8 / 15.8     1756 / 3500 /      67+0 / 80+1 / 78+1
                                                                                    (9.6)                 3124
   net4570     BUFx5_R   32   83, 108, 86      M2 43, M3 37, M4 7                   14.4 / 15.7 / 15.8    3114 / 5615 /      124+1 / 131+5 / 134+3
                                                                                    (7.7)                 5675
   net4569     BUFx6f_R  37   62, 92, 66       M2 23, M3 30, M4 14                  10.8 / 12.4 / 12.8    2509 / 4925 /      103+5 / 97+21 / 92+32
                                                                                    (7.1)                 4756
   net5034     BUFx5_R   12   69, 136, 121     M2 20, M3 25, M4 35, M5 41           12.0 / 21.8 / 23.1    2403 / 4464 /      83+27 / 84+58 / 80+62
                                                                                    (14.8)                4092
   net5033     BUFx5_R   24   86, 139, 123     M2 34, M3 74, M4 15                  14.9 / 21.0 / 20.7    3110 / 6307 /      107+17 / 127+37 / 126+40
                                                                                    (12.7)                5906
   net5030     BUFx5_L   37   54, 76, 54       M2 14, M3 31, M4 7, M5 2             9.3 / 10.4 / 8.4      2233 / 4426 /      94+10 / 91+22 / 87+27
                                                                                    (4.0)                 4028
   net3831     BUFx6f_R  2    108, 164, 156    M2 34, M3 7, M4 34, M5 22, M6 40,    18.7 / 27.5 / 31.3    3530 / 4097 /      50+36 / 50+61 / 50+68
                                               M7 19                                (21.9)                3625
   _022369_    INVx4_L   2    91, 143, 135     M2 44, M3 23, M4 25, M5 21, M6 22    15.8 / 23.7 / 23.3    2994 / 4526 /      41+23 / 49+54 / 53+45
                                                                                    (14.0)                3851
   net4866     BUFx2_R   2    88, 91, 88       M5 6, M6 8, M7 74                    15.3 / 13.4 / 22.1    2889 / 1494 /      70+24 / 69+11 / 89+24
                                                                                    (17.2)                1437
   net4600     BUFx2_R   2    93, 132, 128     M4 46, M5 24, M6 40, M7 16           16.1 / 22.5 / 30.6    3045 / 2389 /      76+27 / 94+30 / 111+43
                                                                                    (23.0)                2297
   ==========  ========  ===  ===============  ===================================  ====================  =================  ==================================

The W beat select starts in the channel of the west write-combining pair
(``_071120_`` at x = 72.7 um, y = 31.9 um) and reaches cells in the channel of
the east pair (x = 120 um), which drive the band under the macros. The merge's
flush control runs at y = 37 um from x = 45.6 um to x = 153.5 um and back to
x = 67.4 um. The macros block M1 to M4, so a net that crosses them at their
height must climb to M6 or turn down to the band.

5 Layers, coupling and resistance
---------------------------------

The guides and the detailed route use the layers below (all nets, um). The
guides hold more M2 and less M4 than the route, and are 23% longer.

=====  =================  =================
Layer  Guides             Routed
=====  =================  =================
M2     180,056 (30.4%)    105,577 (21.8%)
M3     203,734 (34.4%)    155,917 (32.3%)
M4     79,082 (13.3%)     96,527 (20.0%)
M5     47,071 (7.9%)      44,553 (9.2%)
M6     77,194 (13.0%)     75,189 (15.6%)
M7     5,661 (1.0%)       5,425 (1.1%)
=====  =================  =================

Capacitance per length is not the cause. Over the signal nets the extraction
gives 0.1737 fF/um, of which 58% is coupling, against 0.1733 fF/um in
``set_wire_rc -signal``, and the routed layer mix weighted with the platform's
layer figures gives 0.1727 fF/um and 29.6 ohm/um against 0.1733 and 32.3. For
nets routed at least 80% on one layer and over 20 um long, the extraction's
median lies within 7% of that layer's figure on M2 to M6 (M2 0.172, M3 0.161,
M4 0.184, M5 0.178, M6 0.182 fF/um). Only nine such nets lie on M7, at 0.163
against 0.147 fF/um. The tail lies on long upper-layer lines, where the 90th
percentile reaches 0.238 fF/um on M6 and 0.254 on M7 against 0.176 and 0.147.
Two such lines, bits of wide buses with 75% and 78% of their capacitance in
coupling (net4600, net4866), are among the global route's optimistic cases.

Resistance per length grows with fanout, because high-fanout nets stay on M2
and M3 and change layer often, while the placement estimate stays between 29
and 41 ohm/um. The table covers the signal nets over 5 um long.

========  =====  =======  =======  ==========================================
Fanout    Nets   Vias/um  M2, M3   R per um, placement / global route /
                                   extracted (ohm)
========  =====  =======  =======  ==========================================
1 to 2    8,934  0.45     36%      29.4 / 31.9 / 28.6
3 to 9    4,443  1.09     50%      32.5 / 46.4 / 42.5
10 to 24  1,742  1.79     69%      35.6 / 61.8 / 57.8
25 to 80  385    2.31     80%      40.9 / 88.5 / 68.6
========  =====  =======  =======  ==========================================

Length is the larger error. For the 1,368 nets of Steiner length 20 um or more
that have pins on both sides of a write-combining macro at its height, the
routed length is 1.20 times the Steiner length at the median and 1.74 times at
the 90th percentile, and 33% of them exceed 1.4 times. For the other 4,946
such nets the figures are 1.03, 1.15 and 3%.

6 Slot-write nets
-----------------

The 512 nets that end on the four write-combining macros' write-data pins
(``wd_in``) have fanout 1, and 458 of them are driven by ``BUFx2``. Their wire
delay agrees to within 11 ps between the global-route estimate and the
extraction (4.5 and 4.9 ps on average), and to within 18 ps with the placement
estimate. As endpoints, the pins are up to 89 ps optimistic in the placement
estimate and up to 22 ps in the global-route estimate.

The delay before these pins lies in two parts. The select of the mux that
forms the half-line write data comes from ``u_packer.head_slot`` through a
buffer tree of fanout 12 to 37 (net5034, net5033, net5030), to which the
placement estimate gives about half the extracted resistance. After the
mux, most pins are reached through a chain of hold buffers, because the
macro view asks 50 ps of hold. The 512 pins have 1,624 hold buffers before
them (3.2 on average, up to 7), and the buffer chain after the mux takes
162 ps at the median and up to 288 ps at SS. On the first global route of the
tree database, 40 of these pins failed setup, the worst ``wd_in[87]`` at
-72.0 ps (+39.7 ps in the placement estimate). Its path runs through seven
buffers after the mux, six of them hold buffers that the tree stage had placed
while the placement estimate still showed setup slack.

7 Diagnosis
-----------

The global-route estimate correlates with the extraction to within +42 ps at
every endpoint and is pessimistic at the median. Its guides pass around the
macros and count the layers and vias, so it sees what the placement estimate
misses. Its remaining optimism comes from coupling on long upper-layer bus
lines and from the wire delay of high-fanout M2 and M3 nets.

The placement estimate is up to 235 ps optimistic. The dominant cause is
length on nets that cross the write-combining block. Steiner trees run
through the macros, while the routes climb over them to M6 or turn down to the
band, at 1.4 to 1.9 times the length. These nets are driven by small cells
(``NOR2x1``, ``INVx1``, ``BUFx2``), so the extra load shows up as cell delay,
167 ps of about 228 ps on the worst path family. The second cause is the
resistance of high-fanout select nets on M2 and M3 with about two vias per
um, 1.6 to 2.1 times the estimate. Layer capacitance and average coupling are
not causes, and a better average wire figure for the placement estimate would
not help, since the routed mix gives the same figure.

The tree database shows the effect on the flow. It timed at +14.7 ps in the
placement estimate, and its first global route, run again here at the
stage's settings (6.5 minutes at 4 threads, pin access included), gave::

    worst slack max -212.36
    worst slack max 14.66

(global-route estimate, then placement estimate on the same route). The
global-route stage's setup repair found 137 endpoints under its 20 ps
margin, the summary banks' flush control (``u_merge.g_bank[5].flush_forward``
at -212.4 ps against +16.1 ps), the slot-write pins and slot registers among
them.

8 Trial: 45 ps setup margin at global route
-------------------------------------------

One change was tried: the global-route stage script of the pass, with its
setup repair margin raised from 20 to 45 ps, just above the largest optimism
of section 2. It ran from the pass's tree database in a scratch folder, at 4
threads in 12.6 minutes. No detailed route was made from it. The table gives
the stage's figures in ps, its own global-route estimate throughout.

============================  ==============  ==============
Global-route stage            Margin 20 ps    Margin 45 ps
                              (pass)          (trial)
============================  ==============  ==============
First route, setup WNS SS     -212.4          -212.4
Endpoints repaired            137             311
Buffers, resized cells        15, 29          47, 57
WNS after setup repair        +20.4           +45.5
Hold buffers                  799             799
End, setup WNS SS             -46.7           -0.9
End, setup TNS SS             -312            -1
End, hold WNS FF              -37.8           -54.2
Cell area (um2)               16,522.9        16,526.1
Overflow                      0               0
============================  ==============  ==============

Between the setup repair and the end of the stage (hold repair,
legalization and a full global route) the worst slack fell by 67 and 46 ps.
With 45 ps the stage ends within 1 ps of closure on its own estimate, for 32
more buffers and 3.2 um2. The hold at FF after the stage is 16 ps worse. Hold
is repaired again in the routed repair stage, which was not run on the
trial.

9 Proposed changes
------------------

The changes below follow from sections 7 and 8. None of them was made in the
flow.

The tree stage should time its repairs on a global route. In
``flow/pnr/cts.tcl`` the ``estimate_parasitics -placement`` that follows the
second ``read_sdc`` would become the global-route stage's opening, and the
legalization after the repairs would be wrapped as in ``flow/pnr/groute.tcl``.
The stage already sets the routing layers::

    foreach layer {M2 M3 M4 M5 M6 M7} {
        set_global_routing_layer_adjustment $layer 0.25
    }
    pin_access
    global_route -allow_congestion
    estimate_parasitics -global_routing

    # repair_design, repair_timing -setup and -hold as now

    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -allow_congestion

The setup repair would then see the 212 ps, and the hold repair's setup guard
would refuse hold chains on paths that fail on routed loads. This costs one
more global route of about 7 minutes at 4 threads.

The setup margin of the global-route stage (``groute_setup_margin`` in
``flow/pnr/groute.tcl``) should rise from 20 to 45 ps, and its comment should
give this pass's figure of 42 ps.

Two changes are not proposed. ``set_wire_rc -signal`` stays as the platform
sets it, because the routed layer mix gives the same figures. A design-wide
``repair_design -max_wire_length`` would not single out the detoured nets,
which are 40 to 108 um long as Steiner trees. A limit of 40 um would also
buffer 2,662 nets, most of them bus lines with strong drivers.

10 Not checked
--------------

Only the func mode at SS was compared, on setup. Hold, the shift mode and
the FF corner were not compared. The kit's extraction through OpenROAD is the
reference, with coupling capacitance taken to ground as ``read_spef`` does,
and no other extractor was run. The Steiner lengths are derived from the
placement estimate's capacitance. The trial of section 8 used the stage
script of the pass, before the slew and capacitance margins that its
``repair_design`` has since been given. It was not detail routed or
extracted, so its effect on the routed slack is not known, and the proposed
change to the tree stage was not run.
