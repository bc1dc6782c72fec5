.. ======================================================================
.. interface.rst  Bateleur-RFE ports and registers
.. ======================================================================

####################################
Bateleur-RFE interface specification
####################################

1. Tile ports
=============

The tile's ports are listed below in the order in which they sit along the
tile's east edge, from south to north. The ring ports, ``ring_rst_n``,
``ring_pending`` and the scan ports of the last chain, which holds the
``ring_clk`` flip-flops, are timed to ``ring_clk``, and every other port to
``core_clk``. Valid/ready links transfer a beat in a cycle in which
both are high. A valid beat stays unchanged until it is taken.

====================  =====  ======  =====================================================
Port                  Dir    Width   Function
====================  =====  ======  =====================================================
``ring_in_data``      in     8       ring byte from the previous node (``ring_clk``)
``ring_in_valid``     in     1       ring byte valid (``ring_clk``)
``blk_in_data``       in     64      compressed block beat
``blk_in_valid``      in     1       beat valid
``blk_in_last``       in     1       last beat of a stripe block row
``blk_in_ready``      out    1       beat accepted
``core_clk``          in     1       gated core clock
``core_rst_n``        in     1       core reset, synchronized by the top
``ring_clk``          in     1       ring clock
``ring_rst_n``        in     1       ring reset, synchronized by the top
``halo_rd_data``      in     40      halo beat of the block row above
``halo_rd_valid``     in     1       halo beat valid
``halo_rd_ready``     out    1       halo beat accepted
``halo_rd_restart``   out    1       next halo word read is column 0
``halo_wr_data``      out    40      halo beat of the block's bottom rows
``halo_wr_valid``     out    1       halo beat valid
``halo_wr_last``      out    1       last beat of the last block of a row
``halo_wr_ready``     in     1       halo beat accepted
``pix_out_data``      out    120     four RGB pixels
``pix_out_valid``     out    1       pixel beat valid
``pix_out_last``      out    1       last beat of a block row
``pix_out_ready``     in     1       pixel beat accepted
``tile_idle``         out    1       no block held, no valid asserted, ring node caught up
                                     (specification section 6.3)
``ring_pending``      out    1       ring write or ring reset not yet taken by the core
                                     (``ring_clk``, specification section 6.3)
``scan_en``           in     1       scan shift enable
``test_mode``         in     1       test mode
``scan_in``           in     9       scan chain inputs, ``TILE_SCAN_CHAINS``
``scan_out``          out    9       scan chain outputs
``ring_out_data``     out    8       ring byte to the next node (``ring_clk``)
``ring_out_valid``    out    1       ring byte valid (``ring_clk``)
====================  =====  ======  =====================================================

2. Top ports
============

The top's ports are listed below.

=====================  =====  ======  =====================================================
Port                   Dir    Width   Function
=====================  =====  ======  =====================================================
``s_axis_tdata``       in     256     link beat from the DMA
``s_axis_tkeep``       in     32      valid bytes, whole trailing words null on TLAST only
``s_axis_tvalid``      in     1       link beat valid
``s_axis_tready``      out    1       link beat accepted (registered)
``s_axis_tlast``       in     1       last beat of a stripe block row
``s_axis_tdest``       in     3       tile number
``m_axis_tdata``       out    1024    eight 128-bit pixel streams
``m_axis_tvalid``      out    8       stream valid
``m_axis_tready``      in     8       stream ready
``m_axis_tlast``       out    8       last beat of a tile's block row
``ring_in_data``       in     8       ring byte
``ring_in_valid``      in     1       ring byte valid
``ring_out_data``      out    8       ring byte after the last tile
``ring_out_valid``     out    1       ring byte valid
``core_clk``           in     1       core clock, 1.0 GHz
``core_rst_n``         in     1       core reset, asynchronous assertion
``ring_clk``           in     1       ring clock, 100 MHz
``ring_rst_n``         in     1       ring reset, asynchronous assertion
``scan_en``            in     1       scan shift enable
``test_mode``          in     1       test mode
``scan_in``            in     84      tiles' chains (9 each), then the top's 12
``scan_out``           out    84      scan outputs in the same order
=====================  =====  ======  =====================================================

3. Registers
============

The registers are reached over the ring (specification section 7). The top's
node is hop 0, and tile ``t``'s node is hop ``t + 1``. Addresses and bits not
listed read 0 and ignore writes. RW1C bits are cleared by writing 1.

The top's registers are listed below.

=========  ===============  ======  =========================================================
Address    Name             Access  Contents
=========  ===============  ======  =========================================================
0x00       ``TILE_ENABLE``  RW      bits 7:0, enable of each tile, reset 0
0x01       ``TILE_STATE``   RO      bits 7:0 clock gate open, bits 15:8 splitter in Run
0x02       ``LINK_STATUS``  RW1C    bit 0 ``KEEP_ERROR``
0x08 + t   ``DISCARDED_t``  RO      link beats discarded for tile ``t``, saturating at
                                    2^32 - 1, cleared by any write
=========  ===============  ======  =========================================================

Each tile's registers are listed below.

=========  ===============  ======  =========================================================
Address    Name             Access  Contents
=========  ===============  ======  =========================================================
0x00       ``STRIPE_COLS``  RW      bits 8:0, ``W``, reset 256. Values below 4 act as 4 and
                                    above 256 as 256, taken by the core at a block-row start
0x01       ``STATUS``       RW1C    bit 0 header error, bit 1 length error, bit 2 row error;
                                    bits 15:8 ``ROWS_ABORTED`` (saturating at 255), cleared
                                    by a write with bit 8 set
0x02       ``BLOCK_COUNT``  RO      blocks completed by the window network, substituted
                                    blocks and a block 0 without ``FIRST_COL`` included,
                                    32 bits, wrapping
=========  ===============  ======  =========================================================

The ring reset clears the configuration registers, ``TILE_ENABLE`` and
``STRIPE_COLS``. ``STATUS``, ``BLOCK_COUNT``, ``LINK_STATUS`` and
``DISCARDED_t`` hold core state, so a core reset clears them and a ring reset
alone leaves them.

4. Transfers
============

4.1 Handshakes
--------------

A beat is transferred in a cycle in which valid and ready are both high.
Valid never waits for ready, and a valid beat stays unchanged until it is
taken. No port accepts a transfer while the logic behind it is in reset, so
every ready and valid of the tile and the top is low from the second
``core_clk`` edge of a core reset until the reset has been released and the
core copy of the ring registers is valid again (specification section 7.4).
The tile's port timing is given by the budgets of specification section 10,
counted from the mean clock arrival at the tile's registers.

The figures that verification needs are listed below.

===============================================  ==============================================
Figure                                           Value
===============================================  ==============================================
Latency, last ``blk_in`` beat to first pixel     at most 24 cycles, no stalls
Sustained rate                                   at most 20 cycles a block
Configuration write to its use in the core       at most 8 ``ring_clk`` cycles
Age of a status value read on the ring           at most 8 ``ring_clk`` cycles
``tile_idle`` after the last transfer            at most 7 ``ring_clk`` cycles (two status rounds)
Core reset, minimum                              16 ``core_clk`` cycles
Ring reset, minimum                              8 ``ring_clk`` cycles
``s_axis_tready`` after the later reset ends     at most 10 ``ring_clk`` cycles
Ring frame after the top's ``ring_rst_n`` rises  taken if its first byte arrives on the fourth
                                                 ``ring_clk`` edge or later, dropped if earlier
===============================================  ==============================================

4.2 Requests that meet
----------------------

The table below gives the outcome wherever two requests can meet on one
address or resource.

=================================================  ===============================================================
Requests                                           Outcome
=================================================  ===============================================================
Halo read and halo write of one macro in a cycle   the write goes first, the read follows in the next cycle
Halo read of column ``c``, write of column ``c``   the write of a row precedes the read of the next row by a
                                                   whole block row (at least four blocks), so order is free
Decoder writes and window network reads of the     separate ports, and each side's four accesses hit four
sample store                                       different banks (specification section 4.4), so order is free
Two decoders' writes in one cycle                  one 2 x 2 quad, four different banks
Ring write and core use of ``STRIPE_COLS``         the core takes the value at the next block-row start after it
                                                   arrives; a row already started keeps the old width
Ring write of ``TILE_ENABLE`` against a block      a disable stops the tile at the end of the row being forwarded,
in flight                                          or at once between rows; an enable takes effect at the next
                                                   frame start
Beats for a stopped or starting tile               accepted, discarded and counted in ``DISCARDED_t``
Clear of ``DISCARDED_t`` and a discarded beat      the counter reads 1
Clear of a ``STATUS`` bit and a new error          the bit stays set
Clear of ``KEEP_ERROR`` and a new keep error       the bit stays set
Core reset during a ring frame                     the ring frame completes; a write reaches the core after the
                                                   reset, a read returns the ring-domain copy
Ring reset during a ring frame                     the frame is dropped, and frames restart after an idle cycle
Core reset and ring reset together                 every tile is left in Stopped with ``TILE_ENABLE`` 0
Ring write to a tile whose clock gate is closed    the gate opens until the write has reached the core and the
                                                   ring holds the tile's status, so the figures of section 4.1
                                                   hold (specification section 6.3)
Length error found after ``blk_in_last``           only blocks with the failing row tag are replaced; the next row
                                                   is kept (specification section 5)
=================================================  ===============================================================
