First placement of the synthesized netlist
==========================================

The first pass of the floorplan-to-placement stages ran on the synthesized
netlist of 91,519 cells (10,566.8 um2 of standard cells). The floorplan gave a
core of 210.816 x 162.000 um at a starting utilization of 53.97%.

Pin groups kept in the database
-------------------------------

The placement stage stopped when it placed the pins again after the first
global placement::

    [ERROR PPL-0104] Pins  scan_in[0] scan_in[10] ... scan_out[9] are assigned to multiple groups.
    Error: place.tcl, 41 PPL-0104

OpenROAD keeps the pin regions, the excluded east edge and the scan pin group
in the database, so the placement stage had added the group a second time. The
constraints are now set once, in the pin stage, and the placement stage only
calls ``place_pins``.

Scan enable left unbuffered
---------------------------

The next run completed (1,489 s in the placement stage). Setup at SS after
stitching was met by 81.2 ps, and hold at FF missed by 10.6 ps on the inputs
of the write-combining macros, which the hold repair after the clock tree
covers. Shift-mode timing then showed two faults.

With ``scan_en`` held at 1 by the shift SDC, OpenSTA passes no rising edge
through an ICG, and every register behind a gate was untimed::

    Warning: There are 17741 unconstrained endpoints.

The placed-timing script now moves the case value to the SE pins of the scan
flops in shift mode, so the gates are timed as open. Once timed, the scan
enable reached the gates 20.75 ns after the clock edge::

    _166698_/SE (ICGx1_ASAP7_75t_L)      7099.13 20751.78 -13652.65 (VIOLATED)

The functional SDC holds ``scan_en`` at 0, and the resizer passes over a
constant net, so one port buffer drove all 9,423 scan flops and 49 clock gates.
The fix is recorded in pnr_place_2.rst.

The table below gives the placed timing of this run, clocks ideal, before the
scan enable was repaired.

=====================  ==========  ==========
Mode and corner        Setup (ns)  Hold (ns)
=====================  ==========  ==========
func SS                    0.0812      0.0316
func FF                    0.3515     -0.0106
shift SS (partly)          0.9047      0.0412
shift FF (partly)          1.0067      0.0157
=====================  ==========  ==========

Nothing was routed, so no overflow from global routing and no DRC count exist
for this run.
