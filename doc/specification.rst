.. ======================================================================
.. specification.rst  Bateleur-RFE front end specification
.. ======================================================================

##############################################
Bateleur-RFE raw decode and demosaic front end
##############################################

1. Design
=========

Bateleur-RFE decodes compressed Bayer raw frames and demosaics them for the
ISP of a phone camera SoC. It is built in ASAP7 at 1.0 GHz as two levels. The
tile (``rfe_tile``) is hardened once and placed eight times. The top
(``rfe_top``) holds the eight tiles, sixteen halo macros, the stream splitter,
the output streams and the register ring.

The rates follow from the frame. 200 MP at 30 frames per second, merged four
frames deep, is 120 frames a second or 24.0 Gpx/s. A tile receives
256 x 1,532 = 392,192 blocks a frame, so the frame rate needs one block per
21.25 cycles per tile. The tile is built for one 64-pixel block every 20
cycles, a margin of 6%.

The sizes used below are collected in the following table.

=====================  ====================  =====================================
Quantity               Value                 Origin
=====================  ====================  =====================================
Block                  8 x 8                 Bayer samples, 10 bits each
Plane                  4 x 4                 one colour of a block, raster order
Frame                  2,041 x 1,532 blocks  16,328 x 12,256 pixels
Stripe width ``W``     256                   block columns a tile receives
Stripe overlap         1                     block column shared by neighbours
Longest codeword       24 bits               escape prefix 14 plus 10 raw bits
Longest block          1,600 bits            25 tile beats, header limit
Tile beat              64 bits               ``blk_in_data``
Link beat              256 bits              ``s_axis_tdata``
Halo word              160 bits              two sample rows of one block column
Pixel beat             120 bits              four RGB pixels of 30 bits
=====================  ====================  =====================================

2. Frame, stripes and blocks
============================

2.1 Stripes
-----------

The frame is cut into eight vertical stripes. Tile ``t`` receives the block
columns ``(W-1)t`` to ``(W-1)t + W-1``, so neighbouring tiles both receive one
shared column. Where the enabled tiles have different widths, a tile's first
column is the sum of ``W - 1`` over the enabled tiles before it. Blocks of a stripe arrive in raster order: a whole block row of
the stripe, then the next. The stripe width ``W`` is a register of each tile
(``STRIPE_COLS``, section 7.2). It is 256 for the full frame, and 241 and 240
on tiles 0 and 1 for 4K video (480 block columns).

2.2 Block layout
----------------

A block is one 64-bit header followed by the R, Gr, Gb and B plane codes,
bit-packed without gaps, and padded with zeros to a whole 64-bit word. Bit
``n`` of a block is bit ``n mod 64`` of its tile beat ``n div 64``. Beat 0 is
the header. The R codes start at block bit 64, the Gr codes at
``64 + LEN_R``, and so on. A block occupies
``ceil((64 + LEN_R + LEN_GR + LEN_GB + LEN_B) / 64)`` beats, at most 25 by
the header limits. Valid codes stay shorter, because the context raises ``k``
to 7 within two samples of a large residual and a codeword at ``k = 7`` has at
most 15 bits. The longest valid block found by search has 1,312 bits (21
beats) with every ``K`` forced to 0. The tile is sized for 25 beats all the
same, since a header may claim them.

Blocks of one tile follow each other without gaps, so a link beat can hold the
end of one block and the start of the next. TLAST on the link, and
``blk_in_last`` at the tile, mark the last beat of a stripe's block row.

The header fields are listed below.

=========  ===============  ===============================================
Bits       Field            Meaning
=========  ===============  ===============================================
8:0        ``LEN_R``        R plane code length in bits, 16 to 384
17:9       ``LEN_GR``       Gr plane code length in bits, 16 to 384
26:18      ``LEN_GB``       Gb plane code length in bits, 16 to 384
35:27      ``LEN_B``        B plane code length in bits, 16 to 384
38:36      ``K_R``          initial Rice parameter of R, 0 to 7
41:39      ``K_GR``         initial Rice parameter of Gr
44:42      ``K_GB``         initial Rice parameter of Gb
47:45      ``K_B``          initial Rice parameter of B
48         ``FIRST_ROW``    first block row of the frame
49         ``LAST_ROW``     last block row of the frame
50         ``FIRST_COL``    first block column of the frame
51         ``LAST_COL``     last block column of the frame
55:52      reserved         must be 0
63:56      ``SYNC``         must be 0xB7
=========  ===============  ===============================================

A header is valid when ``SYNC`` is 0xB7, the reserved bits are 0 and every
length lies from 16 to 384. ``LAST_ROW`` changes no pixel, because the two
rows below every block are mirrored (section 3.2). It is carried for the ISP's
software and ignored by the tile.

2.3 Planes and codes
--------------------

The Bayer phase is R at even row and even column, Gr at even row and odd
column, Gb at odd row and even column, and B at odd row and odd column, counted
in frame pixels. Blocks are aligned to 8 pixels, so the block-local phase is
the same. Plane sample ``i`` (0 to 15) of a plane lies at plane row
``i div 4`` and plane column ``i mod 4``, which is block row
``2(i div 4) + dy`` and block column ``2(i mod 4) + dx`` with ``(dy, dx)`` of
(0,0) for R, (0,1) for Gr, (1,0) for Gb and (1,1) for B.

Each sample ``x`` (10 bits) is coded as a DPCM residual against a prediction
``p``:

* ``p`` is 512 for sample 0, the sample to the left for plane column 1 to 3,
  and the first sample of the plane row above for plane column 0.
* The residual ``s`` is ``(x - p) mod 1024``, read as a signed value from -512
  to 511.
* The mapped value ``u`` is ``2s`` for ``s >= 0`` and ``-2s - 1`` otherwise,
  0 to 1023.

With Rice parameter ``k``, the quotient is ``q = u >> k``. For ``q < 14`` the
codeword is ``q`` one bits, a zero bit, and the ``k`` low bits of ``u``, least
significant first, ``q + 1 + k`` bits in all (at most 21). For ``q >= 14`` it
is the escape: fourteen one bits followed by the 10 bits of ``u``, least
significant first, 24 bits. A decoder therefore reads a prefix of up to 14
ones, and 14 ones always mean an escape. At ``k = 7`` a prefix of 8 to 13
ones decodes to ``u`` above 1023, which no encoder makes. Such a codeword is
not an error. The samples of its block are free, and other blocks are not
affected.

2.4 Rice parameter context
--------------------------

Each plane keeps a 10-bit context ``m``, a running mean of ``u``. It starts at
``m = 1 << K`` from the header. After each sample with mapped value ``u``:

``m' = (3m + u + 2) >> 2``

The parameter drawn from a context is ``K(m) = min(7, floor(log2(m)))`` for
``m >= 1`` and 0 for ``m = 0``. Sample ``i`` is coded with ``K`` of the context
after sample ``i - 2``. Samples 0 and 1 use the initial context, so their
parameter is the header's ``K``. The context depends on residuals only, so a
decoder can update it in the cycle after it locates a codeword, before the
sample is reconstructed (DR-4).

2.5 Length check
----------------

The decoded codewords of a plane must fill exactly its header length. A plane
whose 16 codewords end before or after ``LEN`` bits is a length error
(section 5).

3. Output grid and demosaic
===========================

3.1 Output grid
---------------

The output grid is the block grid shifted two columns left. Columns below are
stripe pixel columns (frame column minus ``8(W-1)t``). For received block
``k`` of a block row, the tile emits the pixels given in the following table.
Every block emits all 8 rows of its block row.

==========================================  ==================  ======  =====
Block                                       Stripe columns      Pixels  Beats
==========================================  ==================  ======  =====
``k`` = 0 without ``FIRST_COL``             none                0       0
``k`` = 0 with ``FIRST_COL``                0 to 5              48      12
``k`` >= 1                                  8k-2 to 8k+5        64      16
``k`` >= 1 with ``LAST_COL``                8k-2 to 8k+7        80      20
==========================================  ==================  ======  =====

A block 0 without ``FIRST_COL`` only fills the left-column carry, and its halo
word is still read and written. The neighbouring tile has already emitted its
columns. With a full frame, tile 0 emits 2,046 columns, tiles 1 to 6 emit
2,040 each and tile 7 emits 2,042, which is the frame's 16,328.

Pixels leave in raster order of each block's output region, four to a beat,
across row ends. A region of 6 or 10 columns therefore has beats that hold the
end of one row and the start of the next. ``pix_out_last`` is set on the last
beat of the last block of each block row.

3.2 Window and edges
--------------------

Each output pixel is computed from the 5 x 5 window of samples centred on it.
Samples outside the received data are replaced by mirror images that keep
the Bayer phase:

* Rows 8 and 9 of a block are rows 6 and 5 of the same block (mirrored about
  its last row). The rows below have not been received when it is output.
* Rows -1 and -2 are rows 7 and 6 of the same column in the block row above,
  taken from the halo word. For a block with ``FIRST_ROW`` they are rows 1
  and 2 of the block itself.
* Columns left of the block come from block ``k - 1`` (the carry, four
  columns of rows -2 to 7). In a block 0 with ``FIRST_COL``, columns -1 and
  -2 are columns 1 and 2.
* In a block with ``LAST_COL``, columns 8 and 9 are columns 6 and 5.

Columns 8 and 9 of other blocks are never needed, because their regions end at
column 5.

3.3 Demosaic
------------

The interpolation is gradient-corrected linear interpolation on the 5 x 5
window. With ``w(dy, dx)`` the window sample at row offset ``dy`` and column
offset ``dx``, ``P = w(0, 0)``, and sums

============  =============================================================
Name          Terms
============  =============================================================
``N4``        w(-1,0) + w(1,0) + w(0,-1) + w(0,1)
``F4``        w(-2,0) + w(2,0) + w(0,-2) + w(0,2)
``D4``        w(-1,-1) + w(-1,1) + w(1,-1) + w(1,1)
``H2``        w(0,-1) + w(0,1)
``V2``        w(-1,0) + w(1,0)
``FH2``       w(0,-2) + w(0,2)
``FV2``       w(-2,0) + w(2,0)
============  =============================================================

the missing colours are the following sums ``S``, each turned into a 10-bit
value by ``clamp((S + 8) >> 4, 0, 1023)`` with an arithmetic shift.

======================================  ===========================================
Value                                   Sum ``S``
======================================  ===========================================
G at an R or B site                     8P + 4 N4 - 2 F4
Colour of the same row at a G site      10P + 8 H2 - 2 D4 - 2 FH2 + FV2
Colour of the same column at a G site   10P + 8 V2 - 2 D4 - 2 FV2 + FH2
R at a B site, B at an R site           12P + 4 D4 - 3 F4
======================================  ===========================================

At a Gr site R is the colour of the same row and B that of the same column.
At a Gb site B is the colour of the same row and R that of the same column. A
site's own colour is ``P``.

A pixel is 30 bits, R in bits 29:20, G in 19:10 and B in 9:0. A pixel beat
holds pixel ``j`` (0 to 3, in raster order) in bits ``30j+29:30j``.

4. Tile
=======

4.1 Units
---------

Data flows through the tile's units in the order below, which is also the
order of the pipeline.

=====================  ===========================  ==========================================================
Unit                   Module                       Function
=====================  ===========================  ==========================================================
Header parser          ``rfe_header_parser``        checks headers, realigns each plane's bits into its FIFO
Plane decoders (4)     ``rfe_plane_decoder``        one sample a cycle: Rice decode, context, DPCM
Sample store           ``rfe_sample_store``         four banks, ``STORE_BLOCKS`` blocks deep
Window network         ``rfe_window_network``       5 x 5 windows for four lanes from banks, carry and halo
Demosaic lanes (4)     ``rfe_demosaic_lane``        one RGB pixel a cycle each
Halo interface         ``rfe_halo_port``            takes four halo beats a block, sends the bottom two rows
Output port            ``rfe_pixel_out``            packs pixels into beats across row ends, skid buffer
Ring node              ``rfe_ring_node``            register ring node, crossings to core_clk
Tile control           ``rfe_tile_control``         block and row counters, errors, reset register, unit gates
=====================  ===========================  ==========================================================

4.2 Header parser and plane FIFOs
---------------------------------

The parser takes one tile beat a cycle. From each valid header it computes the
bit range of every plane and passes the beats through four realigners, one for
each plane, that shift the plane's bits to start at bit 0 of a fresh 64-bit
word. Each plane FIFO receives ``ceil(LEN / 64)`` words for the block, the last
one padded with zeros, and a descriptor with ``LEN``, ``K``, the edge flags
and the block's row tag. A block therefore starts word-aligned in every plane
FIFO.

4.3 Plane decoder
-----------------

The decoder holds a bit window of two 64-bit words and a bit position. Its
pipeline has three stages.

==========  ==========================================================================
Stage       Work
==========  ==========================================================================
Locate      counts the prefix at the bit position, adds ``k + 1`` (or takes 24 for an
            escape) to the position, registers the prefix length and the 24 bits of
            the codeword
Context     forms ``u``, updates ``m`` and registers ``K(m)`` for the sample two ahead
Rebuild     forms the residual and the sample from the prediction, writes the store
==========  ==========================================================================

The locate stage is a one-cycle loop, since the next position depends on the
current codeword's length. The context stage is a second one-cycle loop,
since sample ``i + 2`` is located two cycles after sample ``i``. A decoder
that needs bits past the words of its plane reads zeros, and the length check
then fails. A substituted block (section 5) takes no bits and gives 16 zero
samples.

4.4 Sample store and bank mapping
---------------------------------

The store holds ``STORE_BLOCKS`` blocks of 64 samples in four banks of flip-flops,
each with one write and one read port. Sample (row ``r``, column ``c``) of a
block lies in bank

``b = (c + 2 (r mod 2)) mod 4``

The four decoders write sample ``i`` of their planes in one cycle. These lie in
one 2 x 2 quad at an even row and column, and the mapping sends them to the
four different banks. The window network reads four consecutive columns
``c0`` to ``c0 + 3`` (``c0`` of 0 or 4) of one row in a cycle. These also lie
in four different banks. Neither side can conflict with itself, and the two
sides use separate ports. A testbench assertion counts any cycle in which two
accesses of one side address the same bank.

``STORE_BLOCKS`` is 2 (section 10).

4.5 Window network and lanes
----------------------------

The window network keeps a strip of five sample rows by fourteen columns
(block columns -4 to 9) and walks it down the block one output row at a time.
Each row load takes one store row (two reads of four samples), four carry
samples and the edge copies of section 3.2. Rows -2 and -1 come from the halo
word, and rows 8 and 9 are copies of rows 6 and 5. In each cycle the network
hands four column-adjacent 5 x 5 windows of one row to the four lanes. A
region row of 6 or 10 columns takes two or three cycles with some lanes idle.
The output port repacks the pixels into beats across row ends.

The network starts a block as soon as the samples of its first window are in
the store. It does not wait for the whole block, because the B plane arrives
last. As the strip passes rows 6 and 7 of a block, they are sent as the
block's halo word. Columns 4 to 7 of every row, with the halo rows, become the
carry for the next block.

Each lane computes the values of section 3.3 in a four-stage pipeline.

4.6 Latency and flow control
----------------------------

Latency is counted from the cycle in which a block's last beat is accepted at
``blk_in`` to the cycle in which its first pixel beat is valid at
``pix_out``. It is at most 24 cycles for every block that emits pixels, as
long as ``pix_out_ready`` stays high. The planned stage budget is below.

======================  ======
Stage                   Cycles
======================  ======
Parser                  2
Plane FIFO              1
Decoder                 3
Store                   1
Window network          2
Lane                    4
Output register         1
Total                   14
======================  ======

Short blocks arrive faster than the lanes emit 16 beats a block. The tile
therefore holds ``blk_in_ready`` low on a block's last beat until that block
can meet 24 cycles. Earlier beats of the block are still taken, so the FIFOs
and the store keep absorbing escape bursts (DR-7).

4.7 Halo interface
------------------

The halo word of block column ``k`` is sent as four 40-bit beats. Beat ``j``
holds row ``6 + (j div 2)``, columns ``4 (j mod 2)`` to ``4 (j mod 2) + 3``,
with column ``c`` in bits ``10(c mod 4)+9:10(c mod 4)``. The tile takes
exactly one word on ``halo_rd`` for each block it processes, substituted
blocks included, and sends exactly one on ``halo_wr``. ``halo_wr_last`` marks
the last beat of the last block of a block row. After taking the last halo
word of a row, and before taking the first of the next, the tile pulses
``halo_rd_restart`` for one cycle while ``halo_rd_ready`` is low. The top then
drops a prefetched word and reads column 0 next.

5. Errors
=========

The tile recognizes the errors below. Each sets a sticky bit in ``STATUS``.

==================  ===============================================================
Error               Cause
==================  ===============================================================
Header error        invalid header (section 2.2)
Length error        a plane's codewords do not fill exactly its length
Row error           a block row with more or fewer than ``W`` blocks
==================  ===============================================================

An error aborts the block row in which it occurs. Every block carries a row
tag from the parser through the decoders. The parser discards the rest of the
aborted row's beats up to and including ``blk_in_last``, unless it has
already passed it. Blocks of the aborted row that follow the failing block,
and the blocks that a short row lacks, are replaced by substituted blocks of
zero samples. A block row always delivers exactly ``W`` blocks to the store,
the halo links and the output, so an aborted row still ends with
``pix_out_last`` and the halo column counters stay aligned. Only blocks with
the failing row tag are replaced, so a length error found after the next row
has started leaves that row intact. The block in which a length error is
found is emitted as decoded. A block with a header error is itself
substituted. Beats past the ``W``-th block of a row are discarded up to
``blk_in_last``.

The following rules complete the error handling.

* Only the first error of a row sets a sticky bit. The failing block is
  completed from its own header before the discard starts.
* A row that ends with ``blk_in_last`` inside a block is a row error, and that
  block is substituted.
* A long row counts in ``ROWS_ABORTED`` although nothing is substituted.
* A substituted block takes ``FIRST_ROW`` from the valid header of block 0 of
  its row (0 if that block is substituted too), and ``FIRST_COL`` or
  ``LAST_COL`` from the last valid header seen at block 0 or block ``W - 1``
  (for the failing row's own block ``W - 1`` this depends on timing).
  An aborted row's output therefore has the shape of a good row's.
* A wrong length that changes the block's beat count misaligns the parser, so
  the following headers usually fail too. Which sticky bits are set then
  depends on timing, and only the substitution of the row is specified. ``ROWS_ABORTED`` counts aborted rows.

6. Top
======

6.1 Units
---------

The top's units are listed below.

=======================  ===========================  ===========================================================
Unit                     Module                       Function
=======================  ===========================  ===========================================================
Stream splitter          ``rfe_stream_splitter``      two-entry input slice with registered ready, routing by
                                                      TDEST a cycle later, a one-beat buffer per tile, a parking
                                                      entry that the tiles share, and 64-bit beats per tile
Block link slices (8)    ``rfe_link_slice``           skid stage with registered ready beside each tile
Halo controllers (8)     ``rfe_halo_controller``      column counters, read prefetch, write, arbitration
Halo memory (8)          ``rfe_halo_ram``             ``fakeram_256x128`` and ``fakeram7_256x32``, 160-bit words
Output streams (8)       ``rfe_output_stream``        120-bit tile output to a 128-bit AXI4-Stream master,
                                                      two ``rfe_link_slice`` stages along the spine
Ring node                ``rfe_ring_node``            the top's node, tile enables and top status
Tile clock gates (8)     ``rfe_clock_gate``           stop a disabled, drained tile and its top units
Reset synchronizers      ``rfe_reset_sync``           asynchronous assertion, synchronous release
=======================  ===========================  ===========================================================

6.2 Input link
--------------

The DMA sends in rounds: block ``j`` of every stripe before block ``j + 1``
of any. Within a round the tiles take turns, one link beat each, so a tile
receives about one beat in eight cycles and drains it in four. Each link beat
carries ``s_axis_tdest``, the tile number. A beat waits in the splitter's
two-entry input slice until its tile's buffer accepts it. A beat whose tile's
buffer is still draining moves to a parking entry that the tiles share, and
the link then goes on while the next beats' buffers are empty. A tile that
stops accepting therefore stops the link for all eight within two beats. At
full rate the eight tiles take eight blocks per 20 cycles, which the link
carries while blocks average at most 640 bits after padding.

``s_axis_tkeep`` marks valid bytes. Null bytes are allowed only as whole
trailing 64-bit words of a TLAST beat that holds at least one valid word. The
splitter sends only the valid words to the tile and sets ``blk_in_last`` on
the last valid word. A partial word, or null words anywhere else, set
``KEEP_ERROR``, and the beat is sent as if every word were valid.

6.3 Tile enable and disable
---------------------------

Each tile has an enable bit in ``TILE_ENABLE``. The splitter keeps a state for
each tile.

=============  ====================================================================
State          Behaviour
=============  ====================================================================
Run            forwards the tile's beats
Stopping       disable requested, forwards up to the end of the current block row,
               and an enable returns to Run
Stopped        accepts and discards the tile's beats, counting them
Starting       enable requested, discards until a frame start
=============  ====================================================================

A beat is forwarded when it leaves the input slice for its tile's buffer or
the parking entry. Beats still in the input slice when the tile goes to
Stopped are discarded and counted. A disable that arrives while the splitter
is between block rows of the tile (its last forwarded beat carried TLAST, or
none was forwarded) goes from Run straight to Stopped. A tile that receives
no further beats, as the idle tiles in 4K video, therefore never waits in
Stopping.

A frame start is the first beat of a block row whose first word has ``SYNC``
0xB7 and ``FIRST_ROW`` set. The tile checks the rest of that header. An
enable takes effect only at a frame start, so a tile never starts on
mid-block data or on halo words left from before a stop.

The tile's clock gate closes only when the splitter is in Stopped, the tile's
splitter buffer, block link slice, halo controller and output stream are
empty, the tile reports ``tile_idle``, and the tile's synchronized
``ring_pending`` is low. It opens when the state leaves Stopped, while the
synchronized ``ring_pending`` is high, and at the first clock edge of a core
reset. Every valid and ready signal on the tile side is masked with the
registered gate state, so no transfer completes with a stopped tile. The
splitter buffer, block link slice, halo controller and output stream of a
tile are clocked by its gate, and the parking entry, on ``core_clk``, counts
as the buffer of the tile whose beat it holds. The slice adds one cycle
between the splitter's buffer and the tile's ``blk_in`` port, and keeps
``blk_in_ready`` off the wire down the spine.

Two tile outputs keep the gate open for the ring node's crossings (section
7.4). ``tile_idle`` is high when the tile holds no block and asserts no
valid, the core copy of its ring registers is valid, and the status held on
the ring was loaded after the tile's status last changed. The last condition
is met two status rounds after the latest of the tile becoming idle, a write
event reaching the core and the end of a core reset. ``ring_pending`` is a
``ring_clk`` register of the tile's ring node. It is high while a write on
the ring or a ring reset has not yet reached the core, and while a write
event has not yet been taken by the core. The top synchronizes it to
``core_clk`` with two stages. The gate therefore stays open after a stop, a
status clear or a core reset until the ring holds the final status, and
configuration written on the ring, status clears and status reads of a
stopped tile follow the figures of section 7.4.

6.4 Halo controller and memory
------------------------------

Each tile has 256 halo words of 160 bits: bits 127:0 in the ``fakeram_256x128``
and bits 159:128 in the ``fakeram7_256x32``, both at the block column as
address. The controller keeps a read and a write column counter. It reads word
``rc``, captures the data in the cycle after the access, and offers its four
beats on ``halo_rd``. After the fourth beat is taken it increments ``rc`` and
prefetches the next word. ``halo_rd_restart`` sets ``rc`` to 0 and drops a
prefetched word. Received ``halo_wr`` beats are collected and written to word
``wc`` in one access. ``halo_wr_last`` sets ``wc`` to 0 after that write.

A macro is enabled only in a cycle in which it is read or written, and never
while its tile is stopped. When a read and a write are due in the same cycle
the write goes first and the read follows in the next cycle. The read of
column ``c`` for one block row follows the write of column ``c`` for the row
above by a whole block row, so the order of the two never matters for data. The
prefetch of column 0 starts at once after ``halo_rd_restart``, which the
tile pulses ahead of the row's last block. Column 0 of the row above has been
written by then only when the row has at least four blocks, so the smallest
stripe width is 4.

6.5 Output streams
------------------

Each tile's pixel beat goes to its own 128-bit AXI4-Stream master through
skid buffers with registered ready along the spine. Pixel ``j`` of a beat lies
in bits ``32j+29:32j`` with bits ``32j+31:32j+30`` zero, so
``m_axis_tdata[128t+127:128t]`` is tile ``t``'s stream. ``m_axis_tlast`` is
the tile's ``pix_out_last``. A stream held not ready stops only its own tile,
and through the link, the others once their buffers fill.

7. Register ring
================

7.1 Frames
----------

The ring carries bytes on ``ring_clk`` with a valid bit and no back pressure.
It passes through the top's node, then tiles 0 to 7, and returns to the top's
``ring_out`` ports. Every node delays the ring by one register. A frame is six
consecutive valid bytes. A cycle with ``ring_in_valid`` low restarts frame
alignment.

======  ===============================================================
Byte    Contents
======  ===============================================================
0       bits 7:6 operation (01 write, 10 read, 11 done), bits 3:0 hop
1       register address
2 to 5  data, least significant byte first
======  ===============================================================

Each node forwards a frame with its hop count decreased by one, modulo 16,
and bits 5:4 of byte 0 unchanged. A node that
receives a write or read with hop 0 performs it and changes the operation to
done. A read replaces the data bytes with the register's value. The top's
node is hop 0, and tile ``t`` is hop ``t + 1``. A frame that no node takes
leaves the ring unchanged except for its hop count.

7.2 Registers
-------------

The top's node holds ``TILE_ENABLE``, ``TILE_STATE``, ``LINK_STATUS`` and the
discard counters, and each tile's node holds ``STRIPE_COLS``, ``STATUS`` and
``BLOCK_COUNT``. Their addresses and bits are given in the interface
specification, section 3.

7.3 Register access
-------------------

A write takes effect in the node's ring domain when the frame's last byte
arrives, and a read samples the register before the first data byte is
forwarded. Addresses and bits not listed read 0 and ignore writes.

7.4 Ring accesses against core traffic
--------------------------------------

Configuration written on the ring reaches the core through a toggle
synchronizer and a held bus, at most 8 ``ring_clk`` cycles after the last
byte of its frame. Software must wait that long before it sends data that
depends on the new value. Status reaches the ring the same way, as a copy
that the core refreshes continuously while its clock runs. A stopped tile's
gate closes only once the ring holds the tile's final status (section 6.3),
so a read returns a value at most 8 ``ring_clk`` cycles old. During a core
reset the ring keeps the status from before the reset. A
``TILE_ENABLE`` write reaches the splitter some core cycles after the ring
frame, so whether a disable meets the row that is being forwarded or the gap
after it is decided by the cycle in which the synchronized enable arrives,
with the outcomes of section 6.3. A ``STATUS`` clear meeting a new error of
the same kind leaves the bit set, and a ``DISCARDED_t`` clear meeting a
discarded beat leaves the counter at 1.

After a core reset the core stays down until the ring domain has seen it
down. This is a level handshake between the core's ``core_up`` register and
the ring's ``core_down_seen`` register, each passed to the other domain
through a two-stage synchronizer, so a core reset of any length is seen.
While the ring domain sees the core down, or is itself in reset, it starts no
configuration round and holds the toggle at 0. The core copy of the ring
registers becomes valid on the first capture after this handshake, which is
of a round that the ring domain started after it had seen the core leave
reset. No round is loaded at the ``ring_clk`` edge at which a ring reset
takes effect, because the load is gated by the asynchronously asserted ring
reset. A ring reset asserted before the core reset ends therefore leaves
every tile in Stopped with ``TILE_ENABLE`` 0. The splitter holds
``s_axis_tready`` low until both resets have ended and the copy is valid, so
a frame start sent right after a core reset alone is not discarded by the
reset value of the core copy of ``TILE_ENABLE``.

8. Clocks, resets and modes
===========================

8.1 Clocks and modes
--------------------

===========  ==========  ========================================
Clock        Frequency   Domain
===========  ==========  ========================================
core_clk     1.0 GHz     data path, splitter, halo, output streams
ring_clk     100 MHz     ring nodes, asynchronous to core_clk
===========  ==========  ========================================

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 100 MHz
with ``scan_en`` and ``test_mode`` at 1. Setup is signed off at SS (0.63 V,
100 C) and hold at SS and FF, with 5% OCV, 30 ps setup and 8 ps hold
uncertainty.

8.2 Resets
----------

Each domain has one active-low reset port at the top, asserted asynchronously
and released through a two-stage synchronizer. The flip-flops behind it use
synchronous reset, since no ASAP7 scan flip-flop has an asynchronous reset. The
top passes each synchronized reset to the tiles, which register it once more
before use. Every clock gate's enable includes its domain's reset, so every
flip-flop sees clock edges for the whole reset (DR-5). In ``test_mode`` the
synchronizers pass the reset ports through.

==============  ==================  ===========================================================
Reset           Minimum length      Effect of this reset alone
==============  ==================  ===========================================================
core_rst_n      16 core_clk cycles  clears every core flip-flop: blocks in flight are lost, link
                                    and tile ports are not ready, outputs are not valid, and the
                                    status registers are cleared. The configuration registers
                                    keep their values. Stopped tiles are clocked through the
                                    reset and return to Stopped with a cleared state
ring_rst_n      8 ring_clk cycles   clears the ring nodes and the configuration registers, and
                                    leaves the status registers: ``TILE_ENABLE`` becomes 0, so
                                    every tile stops at its block-row end, and ``STRIPE_COLS``
                                    returns to 256 at the next row start
==============  ==================  ===========================================================

The core length covers the synchronizer (2), the tile's reset register (1),
the clock gate's enable register (1) and latch (1), and the longest internal
handshake, with margin.
No port accepts a transfer while the logic behind it is in reset. The ring
drops frames that arrive during a ring reset or right after it (interface
specification, section 4.1).

8.3 Scan
--------

Scan chains are stitched after synthesis. A chain holds flip-flops of one
clock domain. Each top-level chain joins tile chains or the top's own
flip-flops and is at most 1,200 flip-flops long. The chain counts are in
``rfe_pkg``: ``TILE_SCAN_CHAINS`` (9: eight of core_clk and one of ring_clk) for the tile and ``TOP_SCAN_CHAINS`` (12: eleven and one) for the
top's own flip-flops. The top's scan ports are the tiles' chains followed by
its own.

9. Floorplan and power grid
===========================

The tile is a 2:1 rectangle at 56% utilization, with every pin on its long
east edge in the order of the interface specification. Its signals use M1 to
M6, and its supply pins are its M6 straps.

The top has a vertical spine. Tiles 0 to 3 stand west of it from south to
north, and tiles 4 to 7 east of it from north to south, so the ring runs round
the spine. East tiles are mirrored about the vertical axis, which keeps the
pin order. Channels between tiles are at most 12 um. Each tile's two halo
macros stand in the spine beside its halo pins. The input stream, clocks,
resets, ring and scan ports are on the south edge, and the output streams on
the north edge. The top's signals use M1 to M7, M8 and M9 carry the bump grid,
and VDD and VSS bumps each stand on a 50 um grid, offset by 25 um.

10. Budgets
===========

The budgets are listed below.

====================  ===============================================================
Item                  Budget
====================  ===============================================================
Static IR drop        2.4% at peak load: 0.4% in the tile, 2.0% above it, with the
                      halo macros at their estimated power (below)
Skew                  80 ps within a tile, 100 ps across levels
SLVT share            at most 32% of cells
Standby               an enabled idle tile draws at most 12% of its full-load cell power
4K video              two tiles: at most 18% of full-load cell power
Throughput            20 cycles per block per tile, sustained
Latency               24 cycles, last beat to first pixel
Tile ports            inputs 400 ps, outputs 450 ps, ring ports 4 ns
Top ports             stream input 500 ps, outputs 550 ps
Cells                 tile about 27,000, top about 13,000 of its own
====================  ===============================================================

The halo macros enter the top's figures through models, and figures that rest
on them are estimates. The kit's Liberty of ``fakeram_256x128`` and
``fakeram7_256x32`` holds one operating condition, typical at 0.7 V and 25 C.
The flow, sign-off and the flat timing script read it at the SS and FF
corners alike, with the macros' cell delays derated by 10% each way, so the
top's setup and hold are estimates on the paths to and from the macros. The
top's static IR drop, and with it the sum of both levels, takes each halo
macro at the estimated 2.0 mW (``fakeram_256x128``) or 0.8 mW
(``fakeram7_256x32``). The standby and 4K video budgets count standard-cell
power only, without the macros.

11. RTL freeze
==============

The RTL of both levels is frozen at commit ``34825f1``, the last commit
that changed ``rtl/``. The back end runs from clock tree to GDS and the
whole sign-off runs are made on it. A later RTL change needs a reason
from a report, a review or a failing test, and is listed with that reason
in the run records.
