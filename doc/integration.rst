.. ======================================================================
.. integration.rst  Notes for chip integration
.. ======================================================================

###############################
Bateleur-RFE integration notes
###############################

1. Block
========

``rfe_top`` is delivered as one hard macro in ASAP7 with its eight
``rfe_tile`` instances and sixteen halo macros inside. Its ports are listed in
the interface specification, section 2. Every port is timed to ``core_clk``
except the ring ports and the scan ports of the ``ring_clk`` chains, which are
timed to ``ring_clk``. Those chains are the last of each tile and the top's
last (``scan_in`` and ``scan_out`` bits ``9t + 8`` for tile ``t``, and bit 83).

2. Clocks and resets
====================

``core_clk`` runs at 1.0 GHz and ``ring_clk`` at 100 MHz, with no phase
relation. In scan shift both run at 100 MHz with ``scan_en`` and
``test_mode`` at 1. Both resets are active low and may be asserted at any
time. They are synchronized inside the block and must be held for at least
16 ``core_clk`` and 8 ``ring_clk`` cycles. The block accepts nothing on
``s_axis`` until both resets have ended and the ring registers have reached
the core, at most 10 ``ring_clk`` cycles after the later of the two resets
ends.

``scan_out`` is sampled only in scan shift, with ``scan_en`` at 1 and the
clocks at 100 MHz. In functional mode it carries the last flop of each chain
and is timed for hold only: a receiver must not sample it then.

3. Bring-up
===========

The ring comes up with every tile disabled. A typical start of a frame is:

1. Write ``STRIPE_COLS`` of every tile that will run (hop ``t + 1``), then
   wait at least 8 ``ring_clk`` cycles.
2. Write ``TILE_ENABLE`` (hop 0) with a bit for every such tile.
3. Start the DMA at a frame start. Each tile begins at the first block row
   whose first header has ``FIRST_ROW`` set, and discards beats sent to it
   before that.

A tile is stopped by clearing its enable bit. It stops at the end of the block
row being forwarded to it, and its clock is then gated once its buffers have
drained and its ring node has caught up. Beats sent to a stopped tile are
accepted and counted in ``DISCARDED_t``, so a stopped tile never stalls the
link.

4. Stream format
================

The DMA must send each tile's blocks contiguously, padded to 64 bits, with
TLAST on the last beat of each stripe block row, and interleave the tiles one
link beat at a time within each round of blocks (specification section 6.2).
Null words are allowed only at the end of a TLAST beat that holds at least one
valid word, and must be marked in ``s_axis_tkeep`` by whole 64-bit words. A
tile that is not ready stops the link for all tiles, so the ISP must keep
every enabled output stream moving. At full rate blocks must average at most
640 bits on the link.

5. Physical views
=================

The views are rebuilt by ``make`` into ``build/`` and are not kept in the
repository. The table below lists them.

================================  =============================================
View                              Made by
================================  =============================================
GDS of the tile and the top       ``make tile-final``, ``make top-final``
LEF abstract of the tile          ``make tile-final-views``
Liberty of the tile (SS, TT, FF)  ``make tile-final-views``, one corner a session
Netlists and DEF                  ``make tile-final``, ``make top-final``
SDC by mode                       ``constraints/`` (committed)
================================  =============================================

The tile's pins all lie on its east edge in the order of the interface
specification, section 1, and the east column of tiles is mirrored about the
vertical axis, which keeps that order along the spine. Supplies are VDD and
VSS, on M6 straps at the tile and on the M8 and M9 bump grid at the top.
