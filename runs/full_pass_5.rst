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

1.2 The changes
~~~~~~~~~~~~~~~

==============================================  =============================================================
Change                                          Cause
==============================================  =============================================================
Each routed database is extracted in a session  extraction rewrites the wires of the session's database
of its own (``flow/pnr/extract.tcl``), which    (section 1.1)
writes the SPEF and saves no database; the
repair stages read that SPEF
The routed repairs keep every wire of the nets  the repair was timed on those wires, the clock nets among
they did not change; the detailed route after   them; routing every net again changed the arrivals after the
them routes the changed nets                    repair and took 52 and 42 minutes on the fourth pass
A route-fix stage (``flow/pnr/route_fix.tcl``)  the fourth pass's final database held one marker of the
runs the router's checker over the whole        router's checker (corner spacing on M3) that the router had
block after the last route, and routes the      not counted
signal nets at its markers again, up to three
rounds
==============================================  =============================================================

The checker run over a whole block also reports markers at the edges of its
own check tiles. On the example design it reported five (a corner spacing on
M2, a metal spacing and three end-of-line keep-outs on M3, at two places);
a check of a 2 um box centred on each place repeated none of them, and
routing the three nets again cleared all five from the whole-block check. The route-fix stage routes the nets of every marker
again, whether or not a box check repeats it.
