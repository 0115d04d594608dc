.. ============================================================================
.. specification.rst: Vanikoro-BIN tile binner specification
.. ============================================================================

======================================
Vanikoro-BIN Tile Binner Specification
======================================

1 Design
========

Vanikoro-BIN is the tile binner of a mobile GPU geometry front end. The GPU
has two geometry front ends, each with one binner. The block takes set-up
primitives on a 256-bit link, finds the 32x32-pixel tiles that each primitive
may touch, and appends the primitive once to a shared stream as a header and one
64-bit tile mask for each covered tile group. It also keeps per-tile summary
bitmaps with one bit per 64-primitive chunk, which tile readers use to skip
chunks that miss their tile. At the end of each batch of up to 1,024
primitives the summaries and a chunk-offset table are written to memory over
a 256-bit AXI4 write master, the summary banks are cleared, and a batch-done
handshake announces the batch.

The block is one flat level, ``vanikoro_bin``, implemented on ASAP7 with RVT
and LVT cells only. No SLVT cell is used. The core runs at 900 MHz (1.111 ns)
on ``core_clk``, and the register file runs on ``apb_pclk`` at 100 MHz,
asynchronous to the core. The synthesized block holds 52,959 logic cells and
12 SRAM macros (53,476 logic cells at RTL freeze, which set the outline of
section 11). Synthesis uses OpenROAD-flow-scripts, and the stages from
floorplan to GDS are the project's Tcl scripts.

The screen is up to 2048x2048 pixels, which is 64x64 tiles or 8x8 tile groups
of 8x8 tiles each. Group (gx, gy) has the number g = 8*gy + gx, and tile t of a
group is t = 8*r + c, where r and c are the row and column inside the group.
Tile column TC covers pixels x = 32*TC to 32*TC + 31.

Primitives enter on the north edge and pass the input buffer, the group walker
and the coverage lane. The masks then feed two paths. The stream path runs
through the stream packer and the write-combining buffer to the AXI master on
the south edge. The summary path runs through the summary merge into the
summary banks, which the flush engine reads and clears at batch end. Table 1
lists the units. Each module has the ``vbin_`` prefix and one file.

.. table:: Table 1. Units

   ===================  ===============================  ==================================================
   Unit                 Modules                          Function
   ===================  ===============================  ==================================================
   Group walker         ``vbin_prim_in``,                Two-entry skid buffer with a registered
                        ``vbin_group_walker``            ``prim_ready``. Clips the box to the screen,
                                                         walks its groups in raster order, up to LANES
                                                         groups of one primitive a cycle (section 8), and
                                                         computes the edge values at each group origin.
   Coverage lanes       ``vbin_coverage_lane`` x LANES   Four stages (section 1.1) from the group's edge
                                                         values to its 64-bit mask and empty flag.
   Stream packer        ``vbin_stream_packer``           Packets, line assembly, write-combining buffer,
                                                         line reads to the AXI master.
   Summary merge        ``vbin_summary_merge``           One read-modify-write pipeline per bank.
   Flush engine         ``vbin_flush_engine``,           Batch control, flush, done port. AXI channels and
                        ``vbin_axi_writer``              arbitration between stream and flush.
   APB register file    ``vbin_apb_regs``                Registers, reset stretch, status crossings.
   ===================  ===============================  ==================================================

1.1 Coverage lane
-----------------

A lane evaluates the three edges at the corners of the 64 tiles of one group
and takes a new group every cycle. Terms are kept in units of 32 pixels, so the
column and row terms are small multiples of A and B. Table 2 gives the four
stages.

.. table:: Table 2. Coverage lane stages

   =====  ========================================================================
   Stage  Work
   =====  ========================================================================
   S1     Odd multiples 3A, 5A, 7A, 3B, 5B and 7B of each edge
   S2     Eight column terms per edge, each a selected multiple of A added in one
          add to the edge value at the group origin (E0), and eight row terms per
          edge, each a selected multiple of B
   S3     192 corner tests, each the sign of a column term plus a row term, ANDed
          over the three edges for each of the 64 tiles
   S4     Clip to the box inside the group, 64-bit mask and empty flag
   =====  ========================================================================

The multiples are formed in a separate stage because the column-term stage
took about 1.7 ns before placement when the multiple and the 38-bit add shared
one stage. Only the column and row terms fan out, each to eight corner tests, and no
edge coefficient is broadcast to all 192 tests.

1.2 Size and LANES
------------------

LANES is a top-level parameter from 1 to 3. It was fixed after the first
synthesis at the value whose count of logic cells (the synthesized netlist
without buffers and ties) comes nearest 50,000, with the timing-driven
synthesis settings of the run record "Synthesis settings for timing closure".
Table 3 gives the counts from the run record "LANES sizing".

.. table:: Table 3. Synthesized size by LANES

   =====  ===========  =========  ===================
   LANES  Logic cells  All cells  Cell area (um2)
   =====  ===========  =========  ===================
   1      53,321       57,063     6,961.7
   2      85,073       91,553     10,850.7
   3      120,154      128,116    14,911.9
   =====  ===========  =========  ===================

One lane comes nearest, so LANES is 1. A lane takes 31,750 to 35,080 logic
cells and the rest of the block 21,570, against the 22,000 and 15,700
estimated in the Vanikoro-BIN architecture, section 3.2. The requirements tie
the throughput limit to two lanes, so the limit is restated for one lane in
section 8.

2 Primitive
===========

Triangle setup sends one primitive per transfer on the 256-bit ``prim_data``
bus. Table 4 gives its fields.

.. table:: Table 4. Primitive fields (``prim_data``)

   ============  ===================================================
   Bits          Field
   ============  ===================================================
   71:0          Edge 0
   143:72        Edge 1
   215:144       Edge 2
   221:216       First tile column
   227:222       First tile row
   233:228       Last tile column
   239:234       Last tile row
   249:240       Primitive index within the batch
   250           End of batch
   255:251       Reserved, ignored
   ============  ===================================================

Each 72-bit edge holds the signed integers A (bits 17:0), B (bits 35:18) and
C (bits 71:36). The edge function is E(x, y) = A*x + B*y + C, with x and y
in whole pixels.

Tile (TC, TR) is set in the coverage of a primitive when all of these hold:

* first column <= TC <= min(last column, SCREEN.LAST_COL),
* first row <= TR <= min(last row, SCREEN.LAST_ROW),
* for each edge, A*x + B*y + C >= 0 with x = 32*TC + (32 if A >= 0, else 0)
  and y = 32*TR + (32 if B >= 0, else 0).

The test takes the tile corner at which E is largest, so it is conservative. A
tile near a vertex can be set though no pixel of it is inside the triangle.
The sums are exact in 38-bit signed arithmetic, which holds all values for x
and y up to 2,048. A box whose first column or row lies beyond the clipped last
one covers nothing (off-screen or reversed boxes).

The walker visits the groups of the clipped box in raster order, with gy from
(first row >> 3) to (clipped last row >> 3) as the outer loop and gx from
(first column >> 3) to (clipped last column >> 3) as the inner loop. A group
whose mask is zero is empty and is not written. A primitive counts for the
order check, the chunk offsets and the end of batch, whether it covers a tile
or not.

3 Stream
========

The stream of a batch is a sequence of 64-bit words, and word w lies at byte
offset 8*w from the slot's stream base. A primitive with N non-empty groups is
written as ceil(N/8) packets, each of eight masks but the last. Each packet is
a header word followed by one to eight mask words, with the groups in walk
order. A primitive with N = 0 writes
nothing. The packets of one primitive are contiguous, and primitives appear in
arrival order. Table 5 gives the header.

.. table:: Table 5. Packet header word

   ============  =========================================================
   Bits          Field
   ============  =========================================================
   63            1 (header marker)
   62            0
   61:14         Group numbers, mask j in bits 14+6j+5 : 14+6j, j = 0 to 7
   13:11         Mask count minus one
   10            Last packet of the primitive
   9:0           Primitive index
   ============  =========================================================

Group fields that follow the last mask of a packet are zero. In a mask word,
bit t is tile t of its group.

The stream is written in whole 64-byte lines. Line L holds words 8L to 8L+7 and
is written at stream base + 64*L as one two-beat burst. Word i of a line sits
in bits 64*i+63 : 64*i of the 512-bit line. Beat 0 carries line bits 255:0
(words 0 to 3), and beat 1 carries bits 511:256 (words 4 to 7). The last line
of a batch is padded with zero words. The end offset of the stream is eight
times the number of words written before padding, in bytes.

A primitive of at most two groups takes at most three words. A batch of 1,024
such primitives therefore writes at most 3,072 words, which is 24 KB, 384 lines
or 768 beats. The largest primitive covers 64 groups and takes 72 words, so a
batch of 1,024 primitives writes at most 589,824 bytes. This bound sets the
20-bit width of ``done_bytes`` and of the chunk offsets.

The write-combining buffer holds 256 lines in four 256x128 single-port macros.
A line is striped over the four macros at one address, 16 bytes in each.
Macros 0 and 1 form pair 0 and hold beat 0 of each line, and macros 2 and 3
form pair 1 and hold beat 1. Each pair is scheduled on its own, and writes its
half line in any cycle in which it is not reading. Each macro then does one
write and one read per line. A schedule that writes all four macros together
and reads them pair by pair would hold the buffer three cycles a line. With
one lane the stream is fastest for one-group primitives, at two words a cycle
or one line in four cycles, and each pair is then busy in half of the cycles.
The buffer also absorbs AXI back-pressure. The walker is held when the buffer
cannot take the worst case still in flight from the walker and the lane.

4 Summaries and chunk offsets
=============================

The chunk of a primitive is index[9:6]. The summary of a batch is 1,024 words
of 64 bits, one for each group g and chunk k. Bit t of word (g, k) is the OR,
over the primitives of chunk k in the batch, of tile t of group g.

The words are kept in eight banks of 128 words. The bank is
b = {gy[0], gx[1:0]} and the address in the bank is
a = {k[3:0], gy[2:1], gx[2]}. Groups that are adjacent, and any two groups that
follow each other in the walk, lie in different banks, because they differ
either in gx[1:0] or in gy[0]. The first and third of three successive groups
can share a bank (in a box one group wide, for example). With three lanes the
walker then issues the later group one cycle after, at a cost of one cycle.

In memory, line a (a = 0 to 127) at summary base + 64*a holds the word a of
bank b at byte offset 8*b. Beat 0 therefore carries banks 0 to 3 and beat 1
banks 4 to 7. Word (g, k) lies at byte offset 64*a + 8*b from the summary base.
For example, group 9 (gx = 1, gy = 1) in chunk 2 has b = 5 and a = 16, and lies
at byte 1,064. The 8 KB of summaries are written in each batch, zero words
included.

Each bank is updated by a read-modify-write loop of two cycles. The address is
issued in the first cycle. In the second cycle the read word, or the word
written in the cycle before when the address is the same, is ORed with the mask
and written back. The loop runs from the macro read through the forwarding mux
and the OR to the write-port setup, and it must close in one cycle on RVT and
LVT cells. The macro model returns an unknown word when a read meets a write to
the same address, so the forwarding mux is exercised by each back-to-back hit
in the testbench.

The chunk-offset table follows the summaries in two lines, at summary base +
8,192 and + 8,256. It holds 32-bit little-endian entries. Entry k (k = 0 to 15)
sits at byte 4*k of line 0, entry 16 at byte 0 of line 1, and the other bytes
are zero. Each entry is a byte offset from the slot's stream base, and bits
31:20 are zero. The entries are set in arrival order. When a primitive of
chunk c is taken, each entry k <= c not yet set receives the current stream
offset (the place where its first packet goes or would go). At batch end each entry still
unset receives the end offset, and entry 16 is the end offset.

5 Batches
=========

A batch is the primitives from its first up to and including the one with the
end-of-batch bit. Batch n, counted from the last core reset, uses slot n mod 2.
Each slot has a stream base and a summary base.

A batch starts when a primitive is waiting and all of these hold:

* the synchronized ENABLE is 1,
* no batch, flush or AXI write is in progress (all B responses received),
* at most one finished batch is still waiting for its done handshake,
* the bank clear after core reset is finished.

At the start the core captures SCREEN, STREAM_LINES and the bases of both slots
from the register file and clears the error flags. The captured values hold
until the end of the batch.

After the end-of-batch primitive the pipeline drains. The flush then reads bank
address a = 0 to 127 in all eight banks at once, one address every two cycles,
writes each word back as zero a cycle later, and sends line a as a two-beat
burst. The two table lines follow once the stream offsets are final. The flush
sends 260 beats in all.

Stream lines and flush lines share the AXI master by bursts. The arbiter
chooses at each AW, and the flush wins when both wait. The writer records the
source of each burst in a queue when the arbiter takes the burst, and W beats
follow that queue, which is the AW order. W never switches source inside a
burst, because AXI4 pairs W beats with AWs in order. The source is recorded
before the AW handshake, so the beats of a burst can lead its AW, as AXI4
allows (a slave may wait for WVALID before it asserts AWREADY). The limits on
bursts in flight are given in the Vanikoro-BIN interface, section 3.

When all bursts of the batch have their B responses, the done payload of Table 6
is offered with ``done_valid`` and held stable until ``done_ready``.

.. table:: Table 6. Done payload

   ==================  =====  ==========================================================
   Port                Bits   Meaning
   ==================  =====  ==========================================================
   ``done_slot``       1      Slot of the batch
   ``done_bytes``      20     End offset of the stream in bytes, before padding
   ``done_order``      1      A primitive index did not increase within the batch
   ``done_overflow``   1      A stream line was dropped
   ``done_axi_error``  1      A B response of the batch was not OKAY
   ==================  =====  ==========================================================

The done handshake also releases the slot. The consumer may read the slot's
stream, summaries and table while ``done_valid`` is held, and the next batch
for that slot cannot start until the handshake completes. At most one finished
batch waits behind a pending done. The batch count in STATUS counts completed
done handshakes.

A batch holds at most 1,024 primitives by use. The setup unit must end a batch
by then, because the index has ten bits. A longer batch repeats an index and
sets ``done_order``, and its offsets and byte count are not specified.

6 Errors
========

Errors are recorded in the done payload and never stop the block. Table 7
lists them.

.. table:: Table 7. Errors

   =====================  ===================================  ====================================================
   Error                  Cause                                Effect
   =====================  ===================================  ====================================================
   Index order            Index not greater than the index     ``done_order`` set. Processing is unchanged.
                          of the previous primitive in the
                          batch
   Stream overflow        Line L with L >= STREAM_LINES        Line not written, ``done_overflow`` set. Offsets,
                                                               summaries and ``done_bytes`` are as if it had
                                                               been written.
   AXI error              ``axi_bresp`` other than OKAY         ``done_axi_error`` set. The batch completes.
   APB access error       Unmapped address, or a write to      ``apb_pslverr`` asserted. Read data 0, write
                          STATUS                               ignored.
   =====================  ===================================  ====================================================

7 Registers
===========

The register file is a 32-bit APB completer with zero wait states. Table 8
gives the map. Unused bits read 0.

.. table:: Table 8. Register map

   =======  =================  ======  ===========================================  ==========
   Offset   Name               Access  Fields                                       Reset
   =======  =================  ======  ===========================================  ==========
   0x000    CTRL               RW      [0] ENABLE                                   0x00000000
   0x004    STATUS             RO      [0] IDLE, [31:16] BATCHES                    core state
   0x008    SCREEN             RW      [5:0] LAST_COL, [13:8] LAST_ROW (tiles - 1)  0x00003F3F
   0x00C    STREAM_LINES       RW      [15:0] stream size of a slot in lines        0x00000000
   0x010    STREAM_BASE0_LO    RW      [31:6] address bits 31:6                     0x00000000
   0x014    STREAM_BASE0_HI    RW      [7:0] address bits 39:32                     0x00000000
   0x018    STREAM_BASE1_LO    RW      [31:6] address bits 31:6                     0x00000000
   0x01C    STREAM_BASE1_HI    RW      [7:0] address bits 39:32                     0x00000000
   0x020    SUMMARY_BASE0_LO   RW      [31:6] address bits 31:6                     0x00000000
   0x024    SUMMARY_BASE0_HI   RW      [7:0] address bits 39:32                     0x00000000
   0x028    SUMMARY_BASE1_LO   RW      [31:6] address bits 31:6                     0x00000000
   0x02C    SUMMARY_BASE1_HI   RW      [7:0] address bits 39:32                     0x00000000
   =======  =================  ======  ===========================================  ==========

Bases are 64-byte aligned, so bits 5:0 of the LO registers read 0. The stream
region of slot s is STREAM_LINES lines from STREAM_BASEs, and its summary
region is 8,320 bytes from SUMMARY_BASEs. Software must keep the stream and
summary regions of each slot apart. Where the regions of the two slots overlap,
memory holds the later batch's data (interface, Table 3).

IDLE is a disable acknowledgement. It reads 1 when the synchronized ENABLE in
the core is 0 and no batch, flush or AXI write is in progress, and it reads 0
during enabled operation, apart from a window after a core reset (interface,
section 5). A finished batch that only waits for its done
handshake does not hold IDLE at 0. BATCHES is the number of completed done
handshakes since core reset, modulo 65,536, and it crosses to the APB domain in
Gray code. Both fields pass two-flop synchronizers, so a read shows the core
state of two to three pclk periods earlier.

Software changes SCREEN, STREAM_LINES and the bases only while ENABLE is 0 and
IDLE reads 1. A write made while the block is enabled does not affect the batch
in progress. It is captured at a later batch start if it completed at least two
pclk periods before that start, and the captured value is undefined otherwise.

8 Throughput
============

With one lane the walker issues one group a cycle, which is the sustained rate
of the block. A primitive takes one cycle for each group of its clipped box and
at least one cycle, so only single-group primitives pass at one primitive a
cycle. With two or three lanes the walker issues in each cycle the next groups
of one primitive in walk order, up to LANES of them, and stops before a group
whose bank an earlier group of that cycle uses; a primitive takes at least one
cycle.

The throughput figure is the mean number of core cycles per batch over the
last four of at least eight batches. Each batch holds 1,024 primitives of two
groups each, the AXI slave is always ready with B at once, and the done
payload is accepted at once. The testbench prints the figure as
``FIGURE batch_cycles N``. Table 9 derives the limit for one lane.

.. table:: Table 9. Batch budget, one lane

   ===========================================  ===============  =====================
   Item                                         Cycles           Load
   ===========================================  ===============  =====================
   Primitive walk, two cycles a primitive       2,048            one group a cycle
   Stream, 384 lines of 2 beats                 768 beats        38% of the W bus
   Write-combining pair, 384 writes and reads   768 per pair     3 of 8 cycles
   Flush, 128 summary and 2 table lines         260              one beat a cycle
   Drain, last B, done and next start           40 at most       remainder
   Batch                                        2,348            limit
   ===========================================  ===============  =====================

The flush and the cycles around it must stall the walker for at most 300
cycles. The workload run of the sign-off bench check measured 2,325 cycles per
batch, 23 below the limit. With two or three lanes a primitive of up to two
groups takes one cycle, and the limit is 1,324 cycles (one primitive a cycle
and a flush of at most 300). The block has one lane, so the sign-off limit is
the one-lane rate, 2,348 cycles. The next batch waits for the last B response
of the one before, so the latency of a real fabric adds to the batch time once
per batch.

9 Memories
==========

Table 10 lists the macros. Each is instantiated only inside its wrapper. The
kit ships no usable simulation model for either macro, so the project's models
have the LEF's pins and a read latency of one cycle.

.. table:: Table 10. Macros

   ========================  =======================  =====  ========  ==============  =====================  =========
   Use                       Macro                    Count  Words x   Size (um)       Ports                  IR power
                                                             bits
   ========================  =======================  =====  ========  ==============  =====================  =========
   Write-combining buffer    ``fakeram_256x128``      4      256x128   16.72 x 84.0    one, read or write     2.5 mW
   Summary banks             ``fakeregfile_128x64``   8      128x64    8.36 x 33.6     one read, one write,   1.2 mW
                                                                                       both on ``core_clk``
   ========================  =======================  =====  ========  ==============  =====================  =========

The wrappers are ``vbin_sram_wcb`` and ``vbin_sram_summary``. The timing views
of both macros are typical only (0.7 V, 25 C), so sign-off derates them by 10%,
and figures that rest on them are estimates.

The requirements take each macro at a fixed power for the IR-drop analysis,
which is 4 x 2.5 mW + 8 x 1.2 mW = 19.6 mW for the twelve macros. Sign-off adds
these figures to each instance, so they must be the whole macro power. The
kit's views carry further power. Each macro clock pin is charged 1.345 pJ
an edge, which is 2.42 mW a pin at 900 MHz and 48 mW for the 20 clock pins
(one on each buffer macro, ``rclk`` and ``wclk`` on each bank). The data pins
add about 0.013 pJ a toggle, and the leakage is 0.129 mW a macro. The flow
therefore derives both macros' Liberty views at build time with every
``internal_power`` group and the leakage removed, and names them as the
sign-off macro views. The derived views are run-time copies outside the
repository, written by a committed script. The power run must report
``macro_power_mw`` of 19.6.

10 Clocks, resets and test
==========================

10.1 Modes and constraints
--------------------------

Table 11 gives the two modes. Setup uncertainty is 33 ps and hold uncertainty
8 ps for both clocks in both modes. Setup and hold are checked at SS (0.63 V,
100 C) and FF, with 5% OCV, and power and IR drop at TT.

.. table:: Table 11. Modes

   ======  ==========  ======================================  ============
   Mode    core_clk    apb_pclk                                Case
   ======  ==========  ======================================  ============
   func    1.111 ns    10 ns, asynchronous to core_clk         scan_en = 0
   shift   10 ns       10 ns                                   scan_en = 1
   ======  ==========  ======================================  ============

Table 12 gives the port budgets in the func mode. Each input is driven by
``BUFx4_ASAP7_75t_R`` and each output is loaded with 10 fF, about 50 um of wire
and a few pins. In the shift mode each port is held to 40% of the 10 ns
period.

.. table:: Table 12. Port budgets, func mode

   ====================  ==========  ============  ============  =======================================
   Interface             Clock       Input delay   Output delay  Reason
   ====================  ==========  ============  ============  =======================================
   ``prim_*``            core_clk    445 ps        445 ps        Setup unit adjoins
   ``axi_*``             core_clk    555 ps        555 ps        L2 crossbar is across the GPU
   ``done_*``            core_clk    555 ps        555 ps        Held to the AXI master's budget
   ``apb_*``             apb_pclk    4 ns          4 ns          Requirements
   ``scan_*``            both        40%           40%           Of the clock period
   ====================  ==========  ============  ============  =======================================

The requirements give the done handshake no budget, so it takes the AXI
master's 555 ps, half the core period. A port register therefore has 666 ps of
the period inside the block on the primitive link and 556 ps on AXI and done.

The configuration registers cross to the core as a quasi-static bus. They are
sampled into core registers only by the capture strobe of a batch start, which
is derived from the synchronized ENABLE. IDLE returns through a two-flop
synchronizer and BATCHES through a Gray-coded two-flop synchronizer. Each
crossing is bounded in the constraints with a written reason.

10.2 Resets
-----------

Each domain has an asynchronous reset, which passes a two-flop reset
synchronizer in that domain (``vbin_reset_sync``). The synchronized reset
asserts at once and releases on the second clock edge. The two flip-flops of
each synchronizer are set asynchronously while the reset port is low, and they
are the only flip-flops with an asynchronous input. The other flip-flops that
have a reset reset synchronously, because no ASAP7 scan flip-flop has an
asynchronous reset. A flip-flop without a reset holds data that is read only
behind a valid flag that resets or after a batch start, so no value that reset
leaves unknown reaches a clock-gate enable or a control output; the four-state
simulation runs two batches after reset to check this. Each unit clock gate is forced open while the domain's synchronized
reset is asserted, so that the reset reaches the flip-flops behind it.

A core reset alone (``core_rst_n``) returns all core state to reset. The batch
in progress and any pending done are abandoned, and the batch count returns to
0, so the next batch uses slot 0. After release the merge clears all eight
banks in 128 cycles, and ``prim_ready`` stays low until the clear is done. The
APB registers keep their values. The AXI fabric port of this master, the setup
unit and the done consumer are reset with ``core_rst_n``, so the first
primitive after a core reset starts a new batch.

An APB reset alone (``apb_presetn``) clears CTRL.ENABLE with the synchronized
reset. The other registers are cleared by a stretched reset, which asserts two
pclk cycles after the synchronized reset and releases two pclk cycles after
it. CTRL.ENABLE clears on the first rising edge of ``apb_pclk`` after
``apb_presetn`` falls, and the core sees it low within one pclk period and
three core cycles (13.3 ns) of the fall. The other registers change two pclk
periods after ENABLE, so no batch captures default or half-cleared bases. A batch in progress finishes with its captured
configuration, and no new batch starts while ENABLE is 0. ``apb_pready`` is low
while either reset is asserted, so an access in the first cycles after
``apb_presetn`` rises waits and then completes. STATUS shows the core state
again once the reset ends.

No port accepts a transfer while the logic behind it is in reset.

10.3 Clock gating and insertion delay
-------------------------------------

Clocks are gated at two levels. Each unit branch of the core (the lane, the
walker, the packer and the merge) has one clock gate near the root of the tree,
which the unit's activity opens. The gate is ``ICGx8DC_ASAP7_75t_L`` behind
``vbin_clock_gate``, with its test enable on ``scan_en``. Below them synthesis
inserts register-level gates (``ICGx1_ASAP7_75t_L``) for groups of four
flip-flops or more, 44 in the one-lane netlist. With no primitives only the
input buffer, the control state machines and the APB domain are clocked, which
is how the idle target of 15% is to be met. The root gating follows the gated
domain buffers described in "Pentium 4 (Part 1): The Clock Factory" (notes
from ISSCC 2001).

Insertion delay from ``core_clk`` to each register and macro clock pin must be
350 ps or less at SS and FF. It is budgeted as about 80 ps from the west pin to
the root gates at the centre and 270 ps below them. The 80 ps cover the input
buffer, about 100 um of wire on M5 and M6, and the root gate. The kit's SS
Liberty gives ``ICGx8DC_ASAP7_75t_L`` a CLK to GCLK rise of about 35 ps (40 ps
input slew, 23 fF load). An RVT gate (``ICGx1_ASAP7_75t_R``) takes 56 to 93 ps
at SS with slow edges, and with a tree of RVT buffers the insertion would come
to 360 to 400 ps. The clock buffers are therefore LVT, and the tree is routed on
M5 and M6.

The tree stage builds the top of the tree itself, since the tree builder, given
the whole clock, pads every branch to the deepest path through both gate
levels (467 ps at SS on the first full pass). An input buffer
(``BUFx16f_ASAP7_75t_L``) at the west pin drives two root buffers at the centre
of the logic, just north of the write-combining macros, and the five unit gates
(the merge gate has a clone for the east banks) stand beside them, shared
between the two root nets. A third buffer there drives the registers that no
unit gate serves, and a branch of two more buffers runs down the channel of
the west write-combining pair to the W register in the band under the macros.
These cells are fixed before the tree builder runs, which then builds one tree
for each unit gate's net, for that free branch and for ``apb_pclk``.

Of each ``core_clk`` tree the builder's leaf clusters are kept, and the levels
above them are built again by the tree stage. The builder's branch nets ran
up to 279 um to eight leaves, 124 ps in one stage at SS on the third full
pass, and the path to the flush went west from the root and then back east.
The loads of the upper tree (the leaf buffers that drive registers or macros,
and the gate clones, whose own leaf buffers are taken out) are grouped by
place, two to four groups at a time by k-means, until a group holds at most
16 loads within 60 um. Each group gets a ``BUFx16f_ASAP7_75t_L`` at its centre;
the first level stands 0.4 of the way from there towards the unit gate or
root buffer that drives it, so that the x16 buffers drive more of the wire.

A register-level gate that serves registers spread far apart, such as the
packer's half-line slots or the input buffer's entries, is split into clones
(``ICGx4_ASAP7_75t_L``), one for each group of at most 24 registers within
30 um (width plus height), placed at the group's centre and driving it
directly. The clones have the gate's clock, enable and test enable, so the
logic is unchanged. The trials behind these choices are in the clock-tree
record of the one-lane design (runs/).

Every macro clock pin is taken off before the tree and hung afterwards on a
tap buffer of its own beside the pin (``macro_clock_buffer_N``), scheduled by
pin group as Table 13 gives. An SRAM input needs 50 ps of hold at every
corner, and the registers that write the macros are clocked before the leaf
level, so a write clock that hangs on the leaf level costs buffers on every
data bit (2,940 on the summary banks' write data alone in release 1.0.1, the
hold census in runs/). A summary bank's read and write clocks have taps of
their own, so that the write clock moves earlier while the read clock, whose
read-address paths are the design's worst setup paths, stays where it was.

.. table:: Table 13. Macro clock taps

   ==========================  ==========================  =============  ===========================================
   Pin group                   Tap driven from             Tap cell       Reason
   ==========================  ==========================  =============  ===========================================
   Summary bank ``rclk``       the net that feeds the      ``BUFx8``      read-address setup (the worst setup paths
                               nearest register's leaf                    of release 1.0.1)
   Summary bank ``wclk``       a clone of the merge gate   ``BUFx4f``     write data, address and enable hold
                               at the root, one for each
                               side (``..._macro``)
   Write-combining ``clk``     two levels above the        ``BUFx4f``     write data hold; its address setup keeps
                               nearest register's leaf                    its margin
   ==========================  ==========================  =============  ===========================================

Each tap drives one macro pin of 25 fF beside it, so it is sized to that
pin: on the sixth full pass every tap copied the leaf driver
(``BUFx16f``), and the twenty taps took 0.38 mW at TT, about 9 uW each
inside the cell (runs/). The choice of cell and level was made at the tree stage (the
clock-tree script gives the looks): hanging the bank write pins on the gate
clone without taps made the write clocks so late that those pins missed
hold by 166 ps, and read taps one level up loaded the merge gate's own net
and made the whole merge tree 29 ps later at SS.

Hung on the merge gate's own net, the write taps' wires to the bank corners
slowed the gate's output edge, and the whole merge tree came 37 ps later at
FF at the tree stage, so the write clocks get a gate clone of their own.
Table 14 gives each pin group's arrival (the insertion script, extracted, no
derates) and the worst setup and hold slack of the paths into the group's
pins, at SS and FF, on the database of the release 1.1 candidate, which was
built with the earlier taps (``BUFx16f``, write-combining taps one level
above the leaf feed; ``make hold_census``, the record of the sixth full pass
in runs/). For the taps of Table 13 the records of the seventh and eighth
full passes give the arrivals; on the eighth (release 1.1) the read clocks
lie at 283.2 to 310.1 ps at SS, the write clocks at 214.0 to 227.4 ps and
the write-combining clocks at 207.8 to 211.5 ps. Every run reports them
again.

.. table:: Table 14. Macro clock arrivals and worst slack, release 1.1 (ps)

   ===========================  ==============  ==============  ==============  ==============
   Pin group                    Arrival SS      Arrival FF      Setup SS / FF   Hold SS / FF
                                (min to max)    (min to max)
   ===========================  ==============  ==============  ==============  ==============
   Bank ``rclk``: ``raddr_in``  293.8 to 304.5  211.2 to 227.1  132.8 / 530.9   96.9 / 8.9
   Bank ``rclk``: ``ren_in``                                    218.3 / 552.2   166.6 / 17.9
   Bank ``wclk``: ``wdata_in``  235.4 to 242.6  166.3 to 176.3  509.8 / 648.3   70.9 / 10.3
   Bank ``wclk``: ``waddr_in``                                  316.4 / 649.6   77.0 / 15.7
   Bank ``wclk``: ``wen_in``                                    496.9 / 691.1   78.3 / 13.0
   Write-combining ``clk``:     246.1 to 276.5  160.5 to 180.7  29.1 / 440.5    72.3 / 8.5
   ``wd_in``
   Write-combining ``clk``:                                     278.0 / 649.1   121.7 / 38.5
   ``addr_in``
   Write-combining ``clk``:                                     161.0 / 595.4   251.6 / 96.2
   ``ce_in``
   Write-combining ``clk``:                                     361.4 / 702.2   263.4 / 112.8
   ``we_in``
   ===========================  ==============  ==============  ==============  ==============

The banks' write clocks come about 60 ps before their read clocks, as
scheduled. The read-address paths keep 132.8 ps of setup at SS, and the
write-combining macros' write data 29.1 ps, which pays for the 56 ps by
which their clock leads the packer's registers.

After the tree is built, a register that the builder left on a branch net is
moved to the nearest leaf buffer of that branch, and every clock net above the
leaves is given twice the minimum width and spacing on M5 and M6. The kit's
extraction gives those nets the same resistance as minimum-width wires, so
the rule gains only the coupling of the wider spacing. On the third full pass,
with the builder's upper tree, extraction read the flush branch 47 ps slower
than the tree stage: its widest branch net routed 279 um, where the stage's
estimate held about 165 um of wire. With the rebuilt upper tree the fourth
full pass read the worst sink at 306.5 ps at the tree stage and 300.6 ps on
the extraction of the first detailed route (SS, no derates). The records of
the clock tree and of the fourth full pass (runs/) give the figures.

10.4 Scan
---------

Every flip-flop except the four of the reset synchronizers is replaced by its
SDFH scan version before placement, and the chains are stitched after
placement. There are 16 chains, 15 in the core domain and one in the APB
domain, so no chain crosses clocks. No chain ends on the first stage of a
synchronizer.

The core chains follow the clock tree. Placement already knows the branch that
the tree stage will give each flip-flop: the unit gate or root branch above it
(the merge gate's east clone for the merge registers east of the core's
middle, and the south branch for the free registers under the write-combining
macros) and the register-level gate that drives it. The core flip-flops are
taken root by root from west to east, within a root gate group by gate group,
each time to the nearest group, and within a group from each flip-flop to the
nearest one. The sequence is then cut into 15 chains of equal length. A link
crosses roots only where one root's run meets the next one's, or where the
tree stage, after legalization, puts a flip-flop near the south branch's edge
on the other side of it.

Within one root the leaf groups still differ by 20 to 50 ps at FF. Once the
tree is built, the tree stage therefore orders each run of a chain under one
root by the arrival of its leaf groups, from the latest to the earliest, and
keeps the order of place within a group. A link then has its capture clock
no later than its launch clock, apart from a group's own spread. The last
flip-flop of each chain stays last. The tree stage writes the final order to
``build/pnr/scan_chains_ordered.txt``, which the scan shift simulation reads.

Each link that still joins two roots gets a lockup latch at the tree stage
(``scan_lockup_N``, ``DLLx1_ASAP7_75t_R``, open while its clock is low). The
latch is clocked from the launch flip-flop's own leaf net and placed beside
it, after the tree is built, so that no regrouping moves it. Data launched at
a rising edge then holds at the capture flip-flop until the falling edge. A
latch on the capture side would not help a link whose capture clock is the
earlier one. In the functional mode the latch's D pin is an ordinary timing
endpoint, and its output reaches only an SI pin, which that mode does not
time. The tree stage lists the latches with their launch and capture roots in
``build/pnr/scan_lockups.txt``, and the scan shift simulation on the final
netlist shifts every chain through them. Every repair stage times the chain
links for hold together with the functional paths. Table 15 gives the chains.

.. table:: Table 15. Scan chains

   ========  ==========  ==========================================
   Chains    Clock       Flip-flops per chain
   ========  ==========  ==========================================
   0 to 14   core_clk    532, or 533 on four of them (7,984 in all)
   15        apb_pclk    235
   ========  ==========  ==========================================

An SDFH flip-flop has only an inverted output (QN), which drives the scan input
of the next flip-flop, so the data inverts at each flip-flop along a chain.
Shift patterns must allow for this.

11 Floorplan
============

The outline is a rectangle at 1.3:1, wider than tall, with a starting
utilization of 54%. The core area is the standard-cell area of the synthesized
netlist plus the macro area (LEF outlines), divided by 0.54. The floorplan
stage rounds the width to whole 0.432 um steps and the height to whole 0.54 um
row pairs. Table 16 derives the outline from the netlist synthesized at RTL
freeze, as the floorplan stage reported it. The outline is fixed since then:
the floorplan stage sets this core and reports what the rule gives for the
current netlist, whose 6,935.4 um2 of cells fill 53.85% of it.

.. table:: Table 16. Outline

   ============================================  ======================
   Item                                          Value
   ============================================  ======================
   Standard cells, synthesized at RTL freeze     7,002.1 um2
   Write-combining macros, 4 x 16.72 x 84.0      5,617.9 um2
   Summary banks, 8 x 8.36 x 33.6                2,247.2 um2
   Cells and macros                              14,867.2 um2
   Core at 54%                                   27,532 um2
   Core width, sqrt(27,532 x 1.3), rounded       189.216 um
   Core height, rounded                          145.260 um
   Aspect                                        1.3026
   Starting utilization                          54.09%
   Core-to-die margin                            4.32 um
   Die                                           197.856 x 153.900 um
   ============================================  ======================

The margin is twice 2.16 um, which is the least common multiple of the row
height (0.27 um), the followpin pitch (0.54 um) and the M4 track pitch
(0.048 um). Rows, rails and macro pins then stay on their grids with a macro
placed on the south edge of the core.

Table 17 gives the pins by edge. North and south pins are on M5 and west pins
on M4, both at a 48 nm pitch. The south pins are kept between the two summary
groups and the west pins above the south-west group, so that no pin sits
behind a macro. The ``scan_in`` and ``scan_out`` pins of each chain are placed
side by side, in chain order.

.. table:: Table 17. Pins by edge

   ======  ====================================================  =====  ==================  ==============
   Edge    Ports                                                 Pins   Span (um)           Tracks per pin
   ======  ====================================================  =====  ==================  ==============
   North   ``prim_*``                                            258    0 to 197.856        16
   South   ``axi_*``                                             313    34.280 to 163.296   8.6
   West    ``apb_*``, ``done_*``, ``scan_*``, clocks and resets  144    78.000 to 153.900   11
   East    none                                                  0
   ======  ====================================================  =====  ==================  ==============

The macros sit on the south side, where their data leaves the block. Both
masters carry every signal pin on their west edge (M4). R0 keeps the pins on
the west side and MY turns them east, so each facing pair is one MY and one R0
macro with a channel between them. The write-combining macros stand in the
south centre as two facing pairs, pair 0 west of pair 1, so that the 256-bit
line reads run straight down to the W register at the south pins. The summary
banks stand at the south-west (banks 0 to 3) and south-east (banks 4 to 7)
corners, each corner a stack of two facing pairs. A write-combining channel is
at least 14.688 um wide and a summary channel at least 10.8 um, and every macro
has a 2.16 um halo. Table 18 gives the placement made by the macro stage of
the flow. The write-combining macros stand one band (17.28 um) above the
core's bottom edge, which keeps rows under them for the AXI port registers
and the routes to the south pins, and reach 105.60 um from the south edge of
the die. The lane fills the north half.

.. table:: Table 18. Macro placement, lower-left corner in die coordinates

   ==========================================  ===========  ==================  ==========
   Macros                                      Orientation  x (um)              y (um)
   ==========================================  ===========  ==================  ==========
   Write-combining, pair 0, macro 0            MY           48.384              21.600
   Write-combining, pair 0, macro 1            R0           79.920              21.600
   Write-combining, pair 1, macro 2            MY           101.088             21.600
   Write-combining, pair 1, macro 3            R0           132.624             21.600
   Summary banks 0 and 1                       MY, R0       4.320, 23.760       4.320
   Summary banks 2 and 3                       MY, R0       4.320, 23.760       42.240
   Summary banks 4 and 5                       MY, R0       165.456, 184.896    4.320
   Summary banks 6 and 7                       MY, R0       165.456, 184.896    42.240
   ==========================================  ===========  ==================  ==========

::

                    north: prim_valid, prim_ready, prim_data
       +------------------------------------------------------------+
       |                          lane 0                            |
       |                 [W  W]   [W  W]                            |
     w |                 [W  W]   [W  W]                            |
     e | [S|S]           [W  W]   [W  W]                      [S|S] |
     s | [S|S]           [W  W]   [W  W]                      [S|S] |
     t | [S|S]            AXI port band                       [S|S] |
       +------------------------------------------------------------+
                    south: axi_*                        east: no pins

Power is carried by followpins on M1 and M2, straps on M5 and M6, and a mesh on
M7, M8 and M9. Signals route on M1 to M7 only. A macro grid reaches the M4
supply pins of each macro. The IR drop is judged with the supply fed at bumps
on M9, 50 um apart for each rail, each modelled as several source points across
its pad. The limit is 3% per rail, or 21 mV at the TT supply of 0.7 V.

The straps are 0.12 um wide on M5 and 0.288 um on M6, a pair every 5.4 um;
0.544 um on M7, a pair every 10.8 um; and 1.6 um on M8 and M9, also a pair
every 10.8 um. M8 and M9 carry no signal, so their density costs no routing.
With the M8 and M9 pairs 21.6 um apart the first full pass dropped 3.27% on
VSS (22.9 mV), over the limit, and 1.37% on VDD.

The bumps are placed as a chip's bump array would lie over the block: a 50 um
grid for each rail, VDD at (25 + 50i, 25 + 50j) um from the die's corner and
VSS offset by half a pitch in both directions, so that the nearest bump of the
other rail is 35 um away. Each bump is a 16 um pad that lands on the nearest
M9 strap of its rail (within 11 um) and feeds it at three points 6 um apart.
On this die that gives twelve VDD bumps and six VSS bumps, which is the worse
case for VSS that the block is judged in. ``scripts/bump_sources.tcl`` writes
the points into the sign-off configuration from the power-grid database.

12 Targets
==========

Table 19 lists the targets. Sign-off measures the first four, and the project's
scripts measure the rest.

.. table:: Table 19. Targets

   =================================================  =============================  ============================================
   Target                                             Limit                          Measured on
   =================================================  =============================  ============================================
   Setup and hold, func and shift                     met at SS and FF               routed database with parasitics
   Throughput (``bench_batch_cycles``)                2,348 at most with one lane    workload run of the testbench
   IR drop                                            3% per rail                    routed database, macros as in section 9
   Standard cells                                     100,000 at most                final netlist
   Idle over workload standard-cell power             15% at most                    final netlist with SPEF at TT
   Clock insertion delay                              350 ps at most                 routed database, SS and FF
   SLVT instances                                     none                           final netlist
   Utilization, aspect, pin sides, macro              as in section 11               placed database and flow settings
   orientation, scan chains, routing layers
   =================================================  =============================  ============================================

13 Verification status
======================

Table 20 gives the runs made so far and their results. The routed figures
come from the eighth full pass (release 1.1), a clean clone built with
``make signoff`` and judged by a whole sign-off run (the record of the eighth
full pass in runs/).

.. table:: Table 20. Runs and results

   ============================================  ======================  ==================================================
   Run                                           Input                   Result
   ============================================  ======================  ==================================================
   Sign-off bench check, eleven testbench runs   RTL                     All passed
   Workload run (``bench_batch_cycles``)         RTL                     2,325 cycles
   Sign-off coverage check                       RTL                     99.8% of lines and 99.4% of branches, against
                                                                         at least 90%
   Sign-off mutants check                        RTL                     29 of 30 and 20 of 20 control mutants caught;
                                                                         the survivor proved equivalent
   Equivalence, gate-level simulation            Final netlist           Passed
   Four-state simulation                         Synthesized and final   No control output unknown in 1,978 cycles after
                                                 netlists                reset (three batches done, one abandoned by a
                                                                         core reset), every unit gate clocked in reset
   Scan shift simulation                         Final database          16 chains through 29 lockup latches, passed
   Placed timing, func at SS, ideal clocks       Placed database         +11.6 ps setup
   Clock insertion delay                         Final database,         171.1 to 310.1 ps at SS (none over 350),
                                                 extracted               221.5 ps at FF at worst
   Setup, both modes, SS, TT and FF              Final database,         +26.2 ps (func, SS) at worst
                                                 extracted
   Hold, func, SS, TT and FF                     Final database,         +8.6 ps (FF) at worst
                                                 extracted
   Hold, shift, SS, TT and FF                    Final database,         +8.6 ps (FF) at worst
                                                 extracted
   Slew, capacitance, clock slew                 Final database          Passed (clock slew 50.4 ps at TT at worst)
   Power, sustained workload, TT                 Final database          41.49 mW, of which 19.62 mW in the macros
   Static IR drop, TT                            Final database          1.31% on VDD, 2.04% on VSS
   Routing rules, DRC, LVS                       Final database, GDS     Passed
   Idle over workload cell power                 Final database, TT      8.84% (1.932 over 21.858 mW)
   Vt mix, utilization                           Final database          No SLVT; RVT 73.1%, LVT 26.9% by count; 58.57%
   ============================================  ======================  ==================================================

After each detailed route, the parasitics are extracted in a session of
their own, which saves no database, and the routed repair stages read them:
a database saved after extraction reads back broken in the detailed router.
Once a repair has changed anything, it takes up every wire and the router
routes again on the same global routes; with the unchanged wires kept, the
router stopped on pins without an access point (DRT-1231). After the last
route, the route-fix stage runs the router's checker over the whole block and
routes the signal nets at its markers again (265 nets on the eighth pass).
Every repair stage times the same hold checks, chain links and scan inputs
included, with one 10 ps margin; on the eighth pass the hold buffers came
1,374 from the tree stage, 287 from global route, 63 from the routed repair
and none from the hold repair after the last route. The record of the eighth
full pass (runs/) gives the figures.
