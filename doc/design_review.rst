.. ============================================================================
.. design_review.rst: Vanikoro-BIN design review findings and coverage
.. ============================================================================

======================================
Vanikoro-BIN Tile Binner Design Review
======================================

1 Review findings
=================

The plan of Vanikoro-BIN was reviewed before design work in three independent
passes, each given only the requirements and the plan. The passes looked for
faults in ordinary operation, in limits, errors and mode changes, and in the
budgets. Nine faults were shown with a failing case, and the plan was fixed as
Table 1 states. A status of passed means that the covering run was made and
passed, and planned that it has not been made yet.

.. list-table:: Table 1. Findings of the Vanikoro-BIN design review
   :header-rows: 1
   :widths: 4 30 7 30 22 7

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - 1
     - The last stream line has its AW accepted and one beat unsent when the
       first flush line is ready. With the flush given priority on W, its beat
       leaves as the stream line's second beat, and each later beat is one
       place off with WLAST on the wrong beats.
     - High
     - Stream and flush are arbitrated per burst at AW. The writer records the
       source of each burst in a queue when its arbiter takes the burst, and W
       beats follow that queue without switching inside a burst. W beats may
       therefore lead their AW, which AXI4 allows.
     - ``+test=backpressure`` (wready stalls around batch ends, slave model
       checks each burst against its AW and WLAST), ``+test=random`` with
       seeds 1 and 2
     - passed
   * - 2
     - 1,024 two-group primitives write 384 lines. Writing all four buffer
       macros at once and reading the pairs in turn holds the buffer three
       cycles a line, or 1,152 cycles a batch. The backlog grows by about 64
       lines a batch, the buffer fills after about four batches, and a batch
       then takes about 1,420 cycles against 1,324.
     - High
     - Each macro pair holds one beat of each line and is scheduled
       separately, so each macro does one write and one read per line.
     - ``+test=workload``, eight batches, 2,325 cycles a batch over the last
       four
     - passed
   * - 3
     - At power-up or after scan shift, a lane's activity register is cleared
       by reset and its clock branch gets no edge for the rest of reset. The
       stage valid flags keep random values and push masks of no primitive
       when the gate first opens.
     - High
     - Each unit clock gate is forced open while its domain's synchronized
       reset is asserted.
     - Four-state simulation of the synthesized netlist (no control output
       unknown after reset and through batches and a core reset, every unit
       gate clocked during reset)
     - passed
   * - 4
     - The fabric holds an accepted AW with one beat unsent and three B
       responses owed when ``core_rst_n`` falls. After reset the first new beat
       completes the old burst, later lines land a beat off, done never rises,
       and stale B responses count against the new batch.
     - High
     - ``core_rst_n`` is the AXI interface reset, and the integration resets
       the fabric port with it, as the integration notes state.
     - ``+test=core_reset`` (reset mid-burst and mid-flush with the slave model
       on the same reset, a primitive offered in the first cycle after reset,
       the next batch checked in full)
     - passed
   * - 5
     - Software clears and sets ENABLE within one batch and rewrites a slot
       base and the screen size in between. A capture on the rise of ENABLE
       splits the batch between two buffers and two screens.
     - High
     - The core captures the configuration only at a batch boundary with no
       batch, flush or write in progress. IDLE returns to the APB domain, and
       software changes the configuration only while disabled and idle.
     - ``+test=registers`` (registers rewritten mid-batch, the batch completes
       with the old configuration and a later one uses the new)
     - passed
   * - 6
     - ``apb_presetn`` rises just after a pclk edge, and the reset synchronizer
       holds the registers in reset for two more edges. A write in those cycles
       completes with ``apb_pready`` high and is overwritten by the reset.
     - High
     - ``apb_pready`` comes from a register held low while the synchronized APB
       reset or its stretch is asserted.
     - ``+test=apb_reset`` (write in the first cycle after ``apb_presetn``
       rises, then read back)
     - passed
   * - 7
     - The kit's macro views charge 1.345 pJ on each edge of each clock pin,
       2.4 mW a pin at 900 MHz and 48 mW for the twelve macros, on top of the
       stated 19.6 mW. A corner group of banks would draw about 24 mW in
       30 x 70 um, and the drop there exceeds 3%.
     - High
     - Derived macro views with every internal power group and the leakage
       removed are built at run time by a committed script and used as the
       sign-off macro views, so the stated figures are the whole macro power.
     - Power run of ``signoff run`` on the second full pass
       (``macro_power_mw`` of 19.62 mW, total 42.74 mW at TT) and the IR run on
       it (1.57% VDD, 2.50% VSS)
     - passed
   * - 8
     - With 15,700 cells outside the lanes, the sizing rule picks one lane for
       any lane above about 22,900 cells. One lane takes two cycles per
       two-group primitive, about 2,320 cycles a batch against 1,324.
     - Medium
     - None to the rule, which the requirements set. The sizing synthesis
       picked one lane, and the throughput limit is restated for one lane as
       2,348 cycles (2,048 for the primitives and 300 for the flush).
     - LANES sizing synthesis (run record "LANES sizing", 53,321, 85,073 and
       120,154 logic cells for one, two and three lanes), ``+test=workload``
       (2,325 cycles a batch against the specification's 2,348)
     - passed
   * - 9
     - ``ICGx1_ASAP7_75t_R`` takes 56 to 93 ps at SS with 86 to 167 ps slews.
       On top of about 300 ps for a stock tree of this size, insertion comes to
       360 to 400 ps against 350 ps.
     - Medium
     - Strong LVT root gates (``ICGx8DC_ASAP7_75t_L``), LVT clock buffers and
       the tree on M5 and M6, with about 80 ps to the root gates and 270 ps
       below them.
     - Clock tree run, with the project's insertion-delay script at SS and FF
       on every register and macro clock pin. The first full pass gave 467 ps
       at SS and 285 ps at FF, and the third 397 ps at SS, so the fix above
       was not enough. With the upper tree rebuilt by place (specification,
       section 10.3), the fifth full pass gave 189.8 to 301.4 ps at SS and
       214.1 ps at FF at worst on the extracted final database (run record of
       the fifth full pass)
     - passed

2 Further cases
===============

Four more cases were found by reading the plan after the review. Table 2 gives
each with its settlement in the specification.

.. list-table:: Table 2. Further cases
   :header-rows: 1
   :widths: 4 30 7 30 22 7

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - a
     - The done handshake announces a batch and also frees its slot. A
       consumer that accepts done at once and then reads slowly has its slot
       overwritten by the batch after next.
     - High
     - ``done_ready`` is defined as the release of the slot. The consumer
       completes the handshake when it has finished with the slot, and the
       next batch for that slot starts only after it.
     - ``+test=slow_reader`` (``done_ready`` held low across batches, payload
       stable, no write into the pending slot)
     - passed
   * - b
     - An APB reset alone clears all registers while the core still sees
       ENABLE high through its synchronizer. A batch that starts in the next
       core cycles captures default or half-cleared bases.
     - High
     - ENABLE is cleared by the synchronized APB reset, on the first pclk
       edge, and the other registers by a reset stretched two pclk cycles.
       The core sees ENABLE low within one pclk period and three core cycles
       of the fall, two pclk periods before the bases change.
     - ``+test=apb_reset``, with a sweep of the reset across a batch start
     - passed
   * - c
     - Software clears ENABLE and reads IDLE at once. An IDLE bit that meant
       only "no batch in progress" could read 1 although a batch had just
       started, and software would reprogram under it.
     - Medium
     - IDLE is a disable acknowledgement. It reads 1 only when the core's
       synchronized ENABLE is 0 and no batch, flush or AXI write is in
       progress, and it reads 0 while the block is enabled, apart from a
       window after a core reset (interface, section 5).
     - ``+test=registers``
     - passed
   * - d
     - ``core_rst_n`` is asserted in the middle of a batch while the setup unit
       keeps sending. The rest of the batch, up to its end-of-batch primitive,
       would be taken and announced as a whole batch.
     - High
     - The setup unit and the done consumer are reset with ``core_rst_n``, and
       the first primitive after a core reset starts a new batch in slot 0.
     - ``+test=core_reset``
     - passed

3 Changes after the review
==========================

Three changes to the plan were made during design work. Table 3 lists them,
and section 4 gives the review of the changed design.

.. list-table:: Table 3. Changes to the plan
   :header-rows: 1
   :widths: 30 40 30

   * - Change
     - Reason
     - Effect
   * - The coverage lane has four stages, with the odd multiples of A and B in
       a stage of their own.
     - With the multiple and the 38-bit add in one stage, the column-term
       stage took about 1.7 ns before placement.
     - One more cycle of lane latency.
   * - LANES is 1.
     - One lane is nearest 50,000 logic cells in the sizing synthesis.
     - The throughput limit is restated as 2,348 cycles (finding 8).
   * - The derived macro views drop every internal power group and the
       leakage, not only the clock-pin power.
     - The data pins (about 0.013 pJ a toggle) and the leakage (0.129 mW a
       macro) would also add to the stated figures.
     - The stated figures are the whole macro power (finding 7).

4 Review of the changed design
==============================

The changed design was reviewed in one further pass, given only the
requirements and the specification, the interface and the integration notes
as they stand after the changes of Table 3. The pass worked concrete cases
through the one-lane throughput, the buffer schedule, the flush, the reset and
enable sequences, the port budgets and the floorplan, and showed four faults.
Table 4 gives them with their outcome.

.. list-table:: Table 4. Findings of the review of the changed design
   :header-rows: 1
   :widths: 4 30 7 30 22 7

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - R1
     - With one lane a batch of 1,024 two-group primitives takes 2,048 cycles
       of walk alone, so the locked 1,324 cycles cannot be met.
     - High
     - None in the design. The sizing rule of the requirements selects one
       lane, and the limit is 2,348 cycles, the one-lane rate.
     - ``+test=workload`` (2,325 cycles)
     - passed
   * - R2
     - The write-combining macros stood flush with the south core edge, over
       about half of the AXI pin span, so the W register could not sit at the
       south pins and 163 pin routes had to pass the macros.
     - Medium
     - The write-combining macros are raised by a band of 17.28 um (64 rows),
       which keeps rows for the AXI port registers and the routes to the pins.
     - Floorplan stage, ``check_floorplan``
     - passed
   * - R3
     - The output budgets were read as counting from the clock edge at the
       port, so up to 350 ps of insertion delay would come out of the 556 ps
       left to the port registers.
     - Medium
     - None. The port delays count from the mean clock arrival at the
       registers (``at_mean_arrival``), so the insertion delay is not taken
       from the budget. The case does not hold for these constraints.
     - Sign-off ``sdc`` and ``clocks`` checks
     - wrong
   * - R4
     - A core reset clears the Gray-coded batch count in one edge, so an APB
       read that samples during the change can return a count that was never
       reached (for example 7 after 5).
     - Low
     - BATCHES is not specified for three pclk periods after ``core_rst_n``
       falls, as the interface states, and software must not read it as a
       count in that window.
     - Interface specification
     - settled

5 Review of the release 1.1 plan
================================

The plan of release 1.1 (hold, skew and area recovery on the signed-off
design) was reviewed against the requirements and the records of release
1.0.1, and five faults were shown. Table 5 gives them with their fix and
covering run, and their status from the sixth full pass (the release 1.1
candidate, commit 5f14407; its record in runs/). Release 1.1 itself comes
from the eighth full pass (its record in runs/), which built the same flow
with the macro taps sized and the far-end slew repair: 63 hold buffers in the
routed repair and none after the last route, spread 135.5 ps at SS, 29
links across roots, each with a lockup latch, all passed by the scan shift
simulation.

.. list-table:: Table 5. Findings of the review of the release 1.1 plan
   :header-rows: 1
   :widths: 4 30 7 30 22 7

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R1.1-1
     - The tree and global-route repairs timed func hold with every SI pin
       false-pathed and a 5 ps margin, and the routed repair was the first to
       time the 8,203 chain links, with 10 ps and the scan inputs 20 ps
       early. Its 3,746 buffers would return with exact parasitics.
     - High
     - Every repair stage times the same checks with one margin
       (``time_scan_hold``, 10 ps, scan inputs 20 ps early). On 1.0.1's first
       detailed route, 766 of the 773 endpoints below zero at FF were SI
       pins, and the global-route estimate read hold 0.9 ps better than
       extraction at the median.
     - Hold-recovery record, sections 1.1 and 4; sixth full pass, sections
       2 and 4: 187 hold buffers in the routed repair (3,746 in 1.0.1) and
       none after the last route (142)
     - closed
   * - R1.1-2
     - The summary banks' read-address pins are on the worst setup paths and
       their read and write clock pins shared one leaf buffer, so moving the
       bank clock earlier for the write pins' hold takes that setup margin.
     - High
     - Each macro clock pin has a tap of its own; the write clocks hang on a
       clone of the merge gate at the root, the read clocks stay at the leaf
       feed. The census reports each pin group's worst setup and hold.
     - Sixth full pass, section 7.2: bank write clocks about 60 ps before
       the read clocks; ``raddr_in`` +132.8 ps setup at SS, ``wdata_in``
       +509.8 ps; write-data hold buffers 157 (2,940)
     - closed
   * - R1.1-3
     - A fixed skew cap was ill-defined: the 111.5 ps spread is over all
       register clock pins, and the lane to packer and merge offset may carry
       setup paths.
     - Medium
     - No cap. The census tabulates worst setup and hold by unit pair with the
       clock arrivals of the worst path, before the tree changes and on each
       run; kept offsets are named with their paths.
     - Sixth full pass, section 7: spread 116.3 ps at SS; unit pairs
       tabulated and four kept offsets named with their paths
     - closed
   * - R1.1-4
     - The chains were stitched on the placed database, before the leaf
       buffers, gate clones and rebuilt upper tree exist, so they could not be
       stitched by clock branch.
     - High
     - Stitched by unit gate and register-level gate, which placement knows,
       then by place; the tree stage orders each run under one root by its
       leaf groups' arrival. Links across roots: 1,123 in 1.0.1, 23 on trial
       5's tree stage.
     - Sixth full pass: 23 links across roots; 55 chain-link hold buffers
       (3,138 in 1.0.1); scan shift simulation on the final netlist passed
     - closed
   * - R1.1-5
     - A lockup latch clocked from the capture branch is still open when data
       launched on an earlier branch arrives, and with ``scan_en`` at 0 its
       input is a new 900 MHz endpoint outside the false path to SI.
     - High
     - Each latch (``DLLx1``) is clocked from the launch flop's leaf net,
       placed beside it after the tree is built; in func its D pin is timed as
       an ordinary endpoint and its output reaches only SI.
     - Sixth full pass: shift-mode hold +1.8 ps at FF (sign-off slack);
       scan shift simulation through all 23 latches on the final netlist
       passed
     - closed
