.. ======================================================================
.. tile_mutant_tests.rst  Runs V9 and V10, tile mutant survivors
.. ======================================================================

##########################################
Runs V9 and V10: survivors of tile mutants
##########################################

1. Runs
=======

The tile's mutant check of run B11 passed its bars with eight survivors.
Survivors 7, 16, 23, 32, 90, 95 and 109 were applied by hand to a copy
of the RTL outside the repository and run against the tile testbench;
survivor 106 was worked out from the RTL and run V10. The testbench was then
extended where a port behaviour was found to test. The two sign-off runs
made on the result are listed below.

=====  ======================================  ==============================================
Run    Command                                 Result
=====  ======================================  ==============================================
V9     ``signoff run signoff/rfe_tile.toml     PASS, 15 of 15 items, 11 runs, simulation
       --only bench -j 2``                     0.74 s in all
V10    ``signoff run signoff/rfe_tile.toml     PASS, 26 of 30 and 16 of 20 caught, the same
       --only mutants -j 3``                   eight survivors
=====  ======================================  ==============================================

2. Testbench changes
====================

Two checks were added while survivor 7 was worked on. Neither kills it
(section 3), and both stay because they test rules of the specification
that no run tested before.

* Every stream must end with exactly one ``halo_rd_restart`` pulse for
  each block row, counted in every run at the end of each case.
* The stalls run now also feeds ``tile_small``, ``tile_holds`` and
  ``tile_tags`` with the halo word before each row's last one held back for
  48 cycles while ``pix_out_ready`` stays high. The pressure run already
  delays that word, but only under output back pressure.

The restart count was made to fail once on an RTL copy that was not kept,
in which ``halo_rd_restart`` was masked with ``blk_in_valid`` so that the
last row of a stream lost its pulse:

.. code-block:: text

   BENCH FAIL tile_edges: 2 halo_rd_restart pulses for 3 rows
   BENCH FAIL tile_latency: 3 halo_rd_restart pulses for 4 rows

3. Survivors
============

No survivor could be killed by a test written from the specification and
the interface specification. Four of them cannot change any port in a
reachable state, and the other four move a port event by a few cycles
within the bound that the specification gives. The outcome of each is
listed below.

=======  ==========================================  ===================================================
Mutant   Change                                      Outcome
=======  ==========================================  ===================================================
7        halo port, tail ``row_end`` of the request  not reachable. A block's descriptor is taken only
         queue stuck at 0                            when the fetch of the block ahead reaches its last
                                                     row, which needs that block's walk and so its halo
                                                     word, so the queue never holds two requests
16       tile control, ``block_active`` inverted     ``blk_in_ready`` on a last beat moves by up to 2
         after the last step                         cycles. The drain estimate still holds every block
                                                     to 24 cycles, so the latency limit is met
23       tile control, ``row_start`` term of         not reachable. It needs a length error in the cycle
         ``length_new_abort`` stuck at 0             in which a row with the same 4-bit tag starts, 16
                                                     rows after the failing one
32       plane decoder (Gb), ``k_before`` bit 0      not reachable. Every plane word of a block is in
         inverted                                    its FIFO before the block starts, so the decoders
                                                     never step with a gap inside a block and never
                                                     select ``k_before``
90       header parser, ``row_tag`` bit 2 stuck at   tags repeat every 8 rows instead of 16, while the
         1                                           buffering holds blocks of at most 3 rows
95       ring node, ``STRIPE_COLS`` core copy        the core takes a written value about 2 core
         loaded outside the capture                  cycles sooner, and 256 as soon as a ring reset
                                                     clears the held bus (section 5). Both lie within
                                                     what the specification allows
106      ring node, ``BLOCK_COUNT`` mirror loaded    a read can return a newer value, and the
         in every ring cycle                         specification bounds only its age (8 ring cycles)
109      ring node, ``STRIPE_COLS`` held bus         a write reaches the core at most about 4.3 ring
         loaded only while the handshake is busy     cycles after its last byte (3.3 in the design),
                                                     within the 8 ring cycles allowed
=======  ==========================================  ===================================================

Every hand-applied mutant passed the eleven runs of the old testbench, and
run V10 shows the same eight surviving the new one. The evidence for the
outcomes above comes from probes in an RTL copy that was not kept, run
through the eleven runs of the new testbench on the unmutated design.

* No cycle after the first reset had two requests in the halo port's
  queue, including the new late-halo cases.
* No decoder stepped with a gap inside a block.
* The parser's row tag differed from the tag of a starting block, of a
  checked block and of a held abort by at most 1. The descriptor FIFO
  (4 blocks) and the active block allow 2 at a stripe width of 4.
* No length error met a row start of the same tag.

For survivor 16 the latency of each block was printed from a testbench
copy. The latency run gives a worst case of 22 cycles on the design and 24
on the mutant, and the edges run 23 and 24. Sixty random streams from the
model (4 to 12 columns, 2 or 3 rows, flat, odd, noisy, dense, burst and
full-range blocks, random ``FIRST_COL`` and ``LAST_COL``) were run through
the latency and edges runs with and without input gaps. The design's worst
block was 22 or 23 cycles and the mutant's was 24 in every stream, and no
stream failed.

The ring mutants were worked out by counting the handshake. A round of the
configuration toggle takes 3 ring cycles, and the core captures about
2.6 ns after a toggle. In RTL simulation a held bus changes in one step,
so loading it while a capture is due shows no torn value.

4. Figures
==========

The figures of run B11 and of runs V9 and V10 are compared below.

============================  ==========  ==========
Figure                        B11         V9, V10
============================  ==========  ==========
Bench runs passed             11 of 11    11 of 11
``bench_latency_cycles``      22          22
``bench_block_cycles``        17.45       17.45
Mutants, all                  26 of 30    26 of 30
Mutants, control              16 of 20    16 of 20
Survivors                     8           8
============================  ==========  ==========

Run V10 reports:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 371 s
   all: 86.667 % (at least 85), 26 of 30 caught (3 others proved equivalent)
   control: 80 % (at least 70), 16 of 20 caught (2 others proved equivalent)

5. Open points
==============

The unreachability of survivors 7, 23, 32 and 90 rests on reasoning and on
the probes above, not on a proof. The sign-off command's own proofs of them
stayed undecided. The random streams for survivor 16 are evidence that its
worst latency is 24 cycles, not a bound.

A row that starts while a ring reset is asserted takes either the old
``STRIPE_COLS`` or 256, by the phase of the configuration toggle, as read
from the RTL and not simulated. The specification says only that the value
returns to 256 at the next row start, so no test was written on it.
