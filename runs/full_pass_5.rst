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
