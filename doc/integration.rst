.. ============================================================================
.. integration.rst: Vanikoro-BIN integration notes
.. ============================================================================

==========================================
Vanikoro-BIN Tile Binner Integration Notes
==========================================

1 Block
=======

Vanikoro-BIN is delivered as one hard block, ``vanikoro_bin``, on ASAP7 with
RVT and LVT cells only. Its outline, pin edges, macro placement and routing
layers are given in the Vanikoro-BIN specification, section 11, and its ports
in the Vanikoro-BIN interface.

2 Clocks and resets
===================

``core_clk`` (900 MHz) and ``apb_pclk`` (100 MHz) need no phase relation. Both
resets may be asserted asynchronously and are synchronized inside the block.

The AXI interface reset is ``core_rst_n``. The fabric port of this master must
be reset with it, because AXI4 resets both sides of an interface together, and
a fabric that keeps an accepted AW or an owed B response across a core reset
would pair them with the next batch. The setup unit and the done consumer must
also be reset with ``core_rst_n``, so that the rest of an abandoned batch is
not sent as a new one and no handshake for it is awaited.

3 AXI fields
============

Table 1 gives the AXI fields that are not ports. The integration ties them to
these values.

.. table:: Table 1. Fixed AXI fields

   =============  ==============  ==========================================
   Field          Value           Note
   =============  ==============  ==========================================
   AWSIZE         3'b101          32-byte beats
   AWBURST        2'b01           INCR
   WSTRB          all ones        Full beats only
   AWID, BID      one fixed ID    B responses in order
   AWLOCK         0               Normal access
   =============  ==============  ==========================================

AWCACHE, AWPROT, AWQOS and AWREGION are set by the integration for the GPU's
data writes, and the block does not depend on them.

4 Software and the done consumer
================================

The done consumer releases a slot by completing the done handshake, and it
completes the handshake only when it has finished with the slot's data. A
consumer that holds ``done_ready`` low stalls the block after one more batch.

Software keeps the stream and summary regions of both slots apart, changes the
configuration only while ENABLE is 0 and IDLE reads 1, and ends each batch
within 1,024 primitives.

5 Test
======

``scan_en`` is tied to 0 in functional use. The shift mode is given in the
Vanikoro-BIN specification, section 10.1, and the chains with their clocks in
section 10.4. The flip-flops of the reset synchronizers are in no chain, so
their state follows the reset ports during test.

6 Power
=======

The IR drop of the block is judged with its macros at the fixed figures of the
Vanikoro-BIN specification, section 9, and with its supply fed at points on
its M9 mesh (section 11). In a hierarchy the drop of the parent grid to those
points adds to the drop inside the block, so the two must be budgeted
together.
