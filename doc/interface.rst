.. ============================================================================
.. interface.rst: Vanikoro-BIN ports, registers and ordering
.. ============================================================================

==================================
Vanikoro-BIN Tile Binner Interface
==================================

1 Ports
=======

The block has five interfaces besides its clocks and resets, and each has one
name prefix. Table 1 lists the ports. Inputs are sampled on the rising edge of
the port's clock. The value in reset is the value that an output shows from the
first edge of its clock with the domain's reset asserted until the logic behind
the port is ready again. A dash marks data that is not defined while its valid
or ready signal is low. The formats, the done payload and the register map are given in
the Vanikoro-BIN specification, sections 2 to 7.

.. table:: Table 1. Ports

   ==================  ===  =====  ==========  ========  ====================================================
   Port                Dir  Bits   Clock       In reset  Function
   ==================  ===  =====  ==========  ========  ====================================================
   ``core_clk``        in   1                            Core clock, 900 MHz
   ``core_rst_n``      in   1                            Core reset, asynchronous, active low
   ``apb_pclk``        in   1                            APB clock, 100 MHz, asynchronous to ``core_clk``
   ``apb_presetn``     in   1                            APB reset, asynchronous, active low
   ``prim_valid``      in   1      core_clk              Primitive offered
   ``prim_ready``      out  1      core_clk    0         Primitive can be taken, registered
   ``prim_data``       in   256    core_clk              Primitive (specification, section 2)
   ``axi_awaddr``      out  40     core_clk    \-        Burst address, 64-byte aligned
   ``axi_awlen``       out  8      core_clk    1         Always 1 (two beats)
   ``axi_awvalid``     out  1      core_clk    0         AW valid
   ``axi_awready``     in   1      core_clk              AW ready
   ``axi_wdata``       out  256    core_clk    \-        Write data, one half line a beat
   ``axi_wlast``       out  1      core_clk    \-        Second beat of the burst
   ``axi_wvalid``      out  1      core_clk    0         W valid
   ``axi_wready``      in   1      core_clk              W ready
   ``axi_bresp``       in   2      core_clk              Write response
   ``axi_bvalid``      in   1      core_clk              B valid
   ``axi_bready``      out  1      core_clk    0         B ready
   ``done_valid``      out  1      core_clk    0         Batch done
   ``done_ready``      in   1      core_clk              Batch done accepted, slot released
   ``done_slot``       out  1      core_clk    \-        Done payload
   ``done_bytes``      out  20     core_clk    \-        Done payload
   ``done_order``      out  1      core_clk    \-        Done payload
   ``done_overflow``   out  1      core_clk    \-        Done payload
   ``done_axi_error``  out  1      core_clk    \-        Done payload
   ``apb_paddr``       in   12     apb_pclk              Byte address
   ``apb_psel``        in   1      apb_pclk              Select
   ``apb_penable``     in   1      apb_pclk              Access phase
   ``apb_pwrite``      in   1      apb_pclk              Write
   ``apb_pwdata``      in   32     apb_pclk              Write data
   ``apb_prdata``      out  32     apb_pclk    \-        Read data
   ``apb_pready``      out  1      apb_pclk    0         Ready, registered
   ``apb_pslverr``     out  1      apb_pclk    0         Access error, registered
   ``scan_en``         in   1      both                  Scan shift enable, 0 in functional mode
   ``scan_in``         in   16     both                  Scan chain inputs
   ``scan_out``        out  16     both        0         Scan chain outputs, 0 in RTL
   ==================  ===  =====  ==========  ========  ====================================================

``prim_ready`` stays 0 after a core reset until the bank clear is done.
``apb_pready`` stays 0 during the APB reset and its two-cycle stretch. The
control outputs (``prim_ready``, the AXI valid and ready outputs,
``done_valid``, ``apb_pready`` and ``apb_pslverr``) are known from the first
edge after reset, also with traffic. A four-state simulation of the
synthesized and final netlists checks this, with every flip-flop and memory
unknown at time 0, through three batches and a core reset with a batch open.

2 Primitive link
================

A primitive is transferred on the rising edge of ``core_clk`` at which
``prim_valid`` and ``prim_ready`` are both 1. The setup unit holds
``prim_valid`` and ``prim_data`` until the transfer. ``prim_ready`` comes from
a register and is 1 when the two-entry input buffer can take a primitive at the
next edge. It falls when the buffer fills, which happens when the walker is
busy or held. The walker takes one cycle for each group of a primitive's
clipped box and at least one cycle, so between flushes the link takes one
single-group primitive a cycle and one two-group primitive every two cycles.
The walker is held from the end-of-batch primitive until the next batch starts
(specification, section 5), and while the stream packer cannot take the worst
case in flight.

3 AXI4 write master
===================

Each write is a two-beat burst (``axi_awlen`` = 1) of 32-byte beats to a
64-byte aligned address, so no burst crosses a 4 KB boundary. ``axi_wlast`` is
1 on the second beat. The fields that never change are not ports, and the
Vanikoro-BIN integration notes give their values.

A batch writes three kinds of line. Stream line L goes to stream base + 64*L,
summary line a to summary base + 64*a, and the two table lines to summary base
+ 8,192 and + 8,256, all in the batch's slot. Stream lines leave in line order,
and summary lines leave in address order and then the two table lines. Stream
lines at or beyond STREAM_LINES are not written.

The W beats follow the order in which the AWs are issued, and W does not switch
to another burst before the ``axi_wlast`` beat. The writer records the source
of a burst when it takes the burst for AW, so the beats of a burst can be
offered before its AW is accepted, and a slave that waits for ``axi_wvalid``
before it asserts ``axi_awready`` works. All bursts use one ID, so B responses
return in order. An error response counts against the batch of its burst.
Table 2 gives the limits of the master.

.. table:: Table 2. AXI master limits

   ==============================================  ==========================================
   Item                                            Value
   ==============================================  ==========================================
   ``axi_bready``                                  1 from the third rising edge of
                                                   ``core_clk`` after ``core_rst_n`` rises
   Bursts taken whose beats are not all sent       5 at most
   Bursts taken that await their B response        255 at most
   ==============================================  ==========================================

A burst counts from the cycle in which the writer takes it for AW, which can
be before its AW handshake. All writes of a batch receive their B responses
before the first AW of the next batch is issued.

After a stall of ``axi_wready``, the write-combining buffer drains at the full
W rate. From the first beat after the stall, one stream beat is sent in every
``core_clk`` cycle while ``axi_awready`` and ``axi_wready`` are 1 and the
buffer holds at least two whole lines not yet sent, also while new lines are
written into it. This holds for packets of up to three masks. A packet of four
or more masks can leave a macro pair with two half lines to write in successive
cycles, and W then idles for one cycle. The rate also ends when a flush starts,
because flush bursts win the AW arbitration.

4 Done handshake
================

When all bursts of a batch have their B responses, ``done_valid`` rises with the
payload, on the second rising edge of ``core_clk`` after the last B response,
or on the edge after the previous done handshake if that comes later. ``done_valid`` and the payload stay unchanged until the rising edge
at which ``done_ready`` is 1, which completes the handshake. ``done_ready``
may be 1 before ``done_valid`` rises, and the handshake then completes on the
first edge with ``done_valid`` at 1. ``done_ready`` is ignored while
``done_valid`` is 0.

The handshake also releases the slot of the batch. Until then the consumer may
read the slot's stream, summaries and table, and the block writes nothing into
that slot. STATUS.BATCHES counts the completed handshakes.

5 APB register file
===================

The register file is an APB3 completer with zero wait states. An access has a
setup phase (``apb_psel`` = 1, ``apb_penable`` = 0) and an access phase
(``apb_penable`` = 1), and ``apb_pready`` is 1 in the access phase except while
the APB domain is in reset or its stretch. A write takes effect at the rising
edge that ends the access phase, and a read returns the register in
``apb_prdata`` during the access phase. The address is decoded on all twelve
bits, so an address that is not in the register map, including an address
that is not word-aligned, reads 0, ignores a write and asserts
``apb_pslverr``. A write to STATUS is also ignored with ``apb_pslverr``.

A register reads back its written value at once. STATUS passes synchronizers
(specification, section 7). The core sees a write to ENABLE on the second or
third rising edge of ``core_clk`` after it. The idle state changes one
``core_clk`` edge later, or on the second ``core_clk`` edge after the last B
response, and every STATUS read whose setup phase begins at or after the
second rising edge of ``apb_pclk`` that follows that ``core_clk`` edge by
0.5 ns or more shows it. IDLE therefore reads 0 in every read whose setup
phase begins at or after the second ``apb_pclk`` edge after ENABLE is written
to 1. IDLE does not wait for the done handshake of a finished batch. Every
STATUS read whose setup phase begins three pclk periods or more after the done
handshake returns the new count, and a read set up earlier returns the old or
the new count.

IDLE is not specified while ``core_rst_n`` is asserted or for three pclk
periods after it falls. BATCHES reads no specified value from ``core_rst_n``
falling until three pclk periods later, because the core reset clears several
bits of the Gray-coded count in one edge, and 0 after that until the next done
handshake.

A core reset clears the idle state. With ENABLE at 0 the idle state is set
again on the third rising edge of ``core_clk`` after ``core_rst_n`` rises, two
edges for the reset synchronizer and one for the idle register. After a core
reset of at least three pclk periods, every STATUS read whose setup phase
begins at or after the second rising edge of ``apb_pclk`` that follows that
``core_clk`` edge by 0.5 ns or more returns IDLE = 1, until ENABLE is written
to 1. The 0.5 ns covers the first flip-flop of the synchronizer. With ENABLE
at 1, IDLE is not specified for three pclk periods after ``core_rst_n`` rises,
because the core's synchronized ENABLE restarts at 0.

6 Shared resources and ordering
===============================

Table 3 gives the outcome wherever requests meet on one address or resource,
and it states where the order is free.

.. list-table:: Table 3. Requests on one address or resource
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - Back-to-back hits on one summary word
     - Two primitives of one chunk hit the same group in successive cycles, or
       one or more cycles apart. The word written back is the OR of all masks,
       whatever the spacing. The second read meets the write of the first in the
       bank, and the forwarding mux supplies the written word in place of the
       unknown read data. Only the flushed summary shows the result.
   * - Stream lines against the flush on AXI
     - When a stream line and a flush line both wait for an AW, the flush line
       is issued first. Otherwise the interleaving of stream and flush bursts
       within a batch is free, and the table lines may leave before the last
       stream lines. Within each burst the beats are contiguous.
   * - Overlapping regions of the two slots
     - All writes of a batch are acknowledged before the next batch writes, so
       memory holds the later batch's data. Overlap between the stream and
       summary regions of one slot is a software error, and the outcome is not
       specified.
   * - APB writes to the configuration during a batch
     - The batch in progress keeps its captured configuration. The new value
       reads back at once and is captured at a later batch start if the write
       completed at least two pclk periods before that start. Otherwise the
       captured value is undefined.
   * - ENABLE cleared during a batch
     - The batch completes and its done is offered. No further batch starts,
       and ``prim_ready`` falls once the input buffer is full. IDLE reads 1 when
       the batch and its writes are complete, even while its done handshake is
       pending.
   * - ENABLE cleared and set again within one batch
     - The batch completes with the configuration captured at its start. The
       next batch captures the registers as they are at its start.
   * - ``done_ready`` held low
     - ``done_valid`` and the payload stay unchanged. The next batch (other
       slot) may start, complete and write its data, and its done waits behind
       the first. No further batch starts, so no write reaches the slot of the
       pending done, and ``prim_ready`` falls once the input buffer is full.
   * - Bank clear after core reset against the first primitive
     - The primitive waits. ``prim_ready`` rises only after the 128-cycle clear.
   * - Flush clear against the next batch
     - The next batch starts only after the last B response of the flush, so the
       zero write-back is complete before its first mask is merged.

7 Resets in mid-traffic
=======================

Table 4 gives what the ports show when each reset is asserted alone in
mid-traffic, and the outcome of an access in the first cycle after the reset
ends. The domain behaviour is given in the specification, section 10.2.

.. list-table:: Table 4. Resets in mid-traffic
   :header-rows: 1
   :widths: 24 76

   * - Event
     - Outcome at the ports
   * - ``core_rst_n`` low during a burst (AW accepted, W beats pending)
     - From the first ``core_clk`` edge with ``core_rst_n`` low,
       ``axi_awvalid``, ``axi_wvalid``, ``axi_bready``, ``done_valid`` and
       ``prim_ready`` are 0. The burst is abandoned, and the fabric port is
       reset with it, so no half burst or owed B response remains. Lines
       already written stay in memory.
   * - ``core_rst_n`` low during a flush
     - As above. The abandoned batch's summaries are partly written, and the
       banks are cleared after release.
   * - ``core_rst_n`` low with a done pending
     - ``done_valid`` falls and the handshake is lost. The done consumer is
       reset with ``core_rst_n``. BATCHES reads 0 afterwards.
   * - Primitive offered from the first cycle after ``core_rst_n`` rises
     - ``prim_ready`` stays 0 until the bank clear ends, and rises on the
       131st rising edge of ``core_clk`` after ``core_rst_n`` rises. The
       primitive is then taken and
       starts batch 0 in slot 0 with the configuration held in the APB
       registers, which the core reset does not change.
   * - APB access during a core reset
     - Completes normally. STATUS.BATCHES returns to 0, and reads no
       specified value from ``core_rst_n`` falling until three pclk periods
       later.
   * - ``apb_presetn`` low during a batch
     - ENABLE is cleared on the first pclk edge and the other registers two
       pclk cycles later.
       The batch completes with its captured configuration, and its done is
       offered. No further batch starts until ENABLE is written to 1.
   * - ``apb_presetn`` low during an APB access
     - ``apb_pready`` is 0 from the next pclk edge. The access waits, and
       completes once the stretched reset ends if the requester still holds
       it. An access whose access phase ends on the first ``apb_pclk`` edge
       after ``apb_presetn`` falls, where ``apb_pready`` is still the
       registered 1, completes there as an access made before the reset: a
       write is then cleared by the reset, and a read returns the value from
       before it.
   * - APB access in the first cycle after ``apb_presetn`` rises
     - ``apb_pready`` stays 0 until the stretched reset ends, two pclk cycles
       after the synchronized reset. The access then completes, and a written
       value reads back.
   * - ``apb_presetn`` across a batch start
     - A batch starts with the whole programmed configuration, or does not
       start. No batch captures default or half-cleared bases.
