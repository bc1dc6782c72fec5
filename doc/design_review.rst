.. ======================================================================
.. design_review.rst  Plan review findings and their cover
.. ======================================================================

############################
Bateleur-RFE plan review
############################

1. Findings
===========

The plan was reviewed against the requirements before design work, by
working concrete cases through it. Each finding below gives its failing case,
its severity, the fix taken into the specification, and the test or run that
covers it. Test names are runs of the tile bench (``tile``) or the top bench
(``top``), and flow runs are recorded under runs/.

The findings of the first review are listed in the following table.

======  ========  ==========================================================  ===========================================================  ==================================================
Number  Severity  Failing case                                                Fix                                                          Covered by
======  ========  ==========================================================  ===========================================================  ==================================================
DR-1    high      TLAST on every block costs ceil(B/256) link beats, so a     blocks follow each other in a tile's stream, padded to 64    top workload (``bench_block_cycles`` at most 20 on
                  640-bit block takes 3 beats and eight tiles reach only      bits, TLAST marks a block row's end, and the parser finds    every tile, on a frame near 640 bits a block)
                  21.3 of 24.0 Gpx/s                                          block ends from the header lengths
DR-2    high      a half-sky, half-foliage frame sent beat by beat waits      DMA sends in block rounds, and the specification states      top stalls (mixed scene, one stream held not
                  every round on a slow tile and runs at about 23 fps         that a stalled tile stalls the link                          ready)
DR-3    high      block 0 emitting columns -2 to 5 repeats 8 columns at each  block 0 only fills the carry, a first-column block emits     tile edges, top edges, and the model's frame-level
                  seam from a wrong carry and loses the frame's last two      columns 0 to 5, a last-column block two more columns         pytest against the stripes
                  columns
DR-4    high      the Rice parameter taken after DPCM reconstruction makes    the cycle after the locate forms ``u``, updates a            tile workload throughput, placed timing of the
                  each sample wait a cycle, 32 cycles a plane                 residual-only context and registers ``k`` two ahead          decoder loops at SS
DR-5    high      a core reset with tiles gated gives them no clock edge,     every clock gate's enable includes its domain's reset,       top resets (tiles disabled during a core reset,
                  so stale state survives into the next shot                  and minimum reset lengths count ungated cycles               then enabled), four-state simulations
DR-6    high      closing the gate on a disable mid-block freezes valid       disable is a request taken at the block-row end, discarded   top ring (disable in each cycle of a block, beats
                  and ready, repeating or losing beats and writing a          beats are counted, the gate closes only when drained, and    for a disabled tile), RTL assertion on macro
                  macro of a stopped tile                                     tile-side handshakes are masked by the gate state            enables
DR-7    high      blocks of 256 bits every 8 cycles are taken faster than     the tile holds ``blk_in_ready`` on a block's last beat       tile latency (every block, trains of minimum
                  emitted, so latency grows past 46 cycles                    until the block can meet 24 cycles                           blocks), ``bench_latency_cycles``
DR-8    medium    ``s_axis_tready`` from TDEST has -80 ps before any logic,   two-entry input slice with registered ready, TDEST routed    signoff timing of the top in func mode, flat timing
                  and ``m_axis_tready`` must cross 400 um in 400 ps           a cycle later, skid buffers with registered ready            script
DR-9    medium    1,200-flop chains do not fit 16 top chains at about         chain counts set from the first synthesis, at most 1,200     scan shift simulation, CI floorplan and scan check
                  22,000 flops                                                flops a top-level chain
DR-10   medium    a wrong plane length shifts every later block of the        a mismatch sets a sticky bit, the row is aborted and its     tile errors
                  stripe and a starved decoder never lets the tile idle       remaining blocks are substituted
DR-11   medium    six disabled tiles' top units draw 4 to 7 points of the     the splitter buffer, halo controller and output stream of    power script, video workload
                  18% video budget                                            a tile run on its gated clock
DR-12   medium    one source point a bump reads about 2.9% drop against the   ``power.sources`` spread over a 16 um pad at every bump      signoff ir at the top, IR sum script
                  top's 2.0%
DR-13   low       the first window of a block needs rows -2 and -1 of block   the carry holds four columns of ten rows                     tile edges, tile workload
                  ``k - 1``, which the carry lacked
DR-14   low       the kit's fakeram model writes by OR, so a read returns     the project's own simulations use an overwrite model         top workload (three block rows rewrite every word)
                  the OR of every row written
DR-15   remark    the store depth chosen to reach a cell count looked like    none, since two or three blocks both serve the function;     runs/ records the count and the choice
                  logic added to reach a size                                 the choice is recorded with its cell count
======  ========  ==========================================================  ===========================================================  ==================================================

2. Second review
================

A second reading of the plan found the cases below. Each held for the plan,
and each is settled in the specification and the reference model.

======  ========  ==========================================================  ===========================================================  ==================================================
Number  Severity  Failing case                                                Fix                                                          Covered by
======  ========  ==========================================================  ===========================================================  ==================================================
DR-16   high      the gate closing on ``tile_idle`` alone freezes beats        the gate closes only when the tile is idle and its          top ring (stop with one stream not ready), top
                  still in the output stream's skid stages and a halo word    splitter buffer, halo controller and output stream are       stalls
                  not yet written                                             empty
DR-17   high      a discarded block row leaves the top's halo column          a row always delivers ``W`` blocks (substituted where        tile errors, top workload
                  counters misaligned for every later row                     missing), ``halo_rd_restart`` and ``halo_wr_last`` restart
                                                                              the counters at every row
DR-18   high      an enable in mid-frame starts the tile on residual bits     an enable takes effect only at a frame start (a row whose    top ring (re-enable in mid-frame)
                  and on stale halo words                                     first header has ``FIRST_ROW``)
DR-19   medium    a length error found after ``blk_in_last`` discards the     blocks carry a row tag and only the failing row's blocks     tile errors (error in the last block of a row)
                  next, good row, and the aborted row loses its last beat     are substituted; an aborted row still ends with a last beat
DR-20   medium    the unused words of a row's last link beat reach the tile   ``s_axis_tkeep`` marks valid words, the splitter drops null  every top case (each row's last beat), top keep
                  as a header                                                 words and sets ``blk_in_last`` on the last valid one
======  ========  ==========================================================  ===========================================================  ==================================================
