.. ======================================================================
.. interface.rst  Bateleur-RFE ports and registers
.. ======================================================================

####################################
Bateleur-RFE interface specification
####################################

1. Tile ports
=============

The tile's ports are listed below in the order in which they sit along the
tile's east edge, from south to north. All ports except the ring ports are
timed to ``core_clk``. Valid/ready links transfer a beat in a cycle in which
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
``tile_idle``         out    1       no block held and no valid asserted
``scan_en``           in     1       scan shift enable
``test_mode``         in     1       test mode
``scan_in``           in     TILE_SCAN_CHAINS   scan chain inputs
``scan_out``          out    TILE_SCAN_CHAINS   scan chain outputs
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
``scan_in``            in     8 TILE_SCAN_CHAINS + TOP_SCAN_CHAINS   scan inputs
``scan_out``           out    8 TILE_SCAN_CHAINS + TOP_SCAN_CHAINS   scan outputs
=====================  =====  ======  =====================================================
