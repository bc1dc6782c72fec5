.. ======================================================================
.. store_blocks.rst  First synthesis counts and the store depth
.. ======================================================================

############################################
Run S1: first synthesis and ``STORE_BLOCKS``
############################################

1. Counts
=========

The first full synthesis of both levels (``flow/synth.tcl``, ASAP7 SS
libraries, LVT, RVT and SLVT cells, ``STORE_BLOCKS`` = 2) gave the counts
below. The top is counted with ``rfe_tile`` and the halo macros as black
boxes.

=====  =======  ======  ==========  ===========  ===============  ================
Level  Cells    Flops   Area (um2)  SLVT share   Planned cells    Locked ceiling
=====  =======  ======  ==========  ===========  ===============  ================
Tile   49,984   8,964   6,523       15.0%        about 27,000     54,000
Top    37,433   12,471  19,535 [1]  18.5%        about 13,000     26,000
=====  =======  ======  ==========  ===========  ===============  ================

[1] The top's area includes its sixteen halo macros.

The tile's units were also synthesized one at a time with the same script to
see where the cells go. These counts do not add up to the flat tile exactly,
because flattening shares logic across units.

====================  ======  ==============
Unit                  Cells   Instances
====================  ======  ==============
Header parser         14,643  1
Plane decoder         2,881   4
Sample store          3,902   1
Window network        11,014  1
Demosaic lane         1,983   4
Pixel out             1,492   1
Halo port             1,513   1
Ring node             3,537   1
Tile control          707     1
====================  ======  ==============

2. Choice of ``STORE_BLOCKS``
=============================

The specification accepts two or three blocks in the store and asks for the
value that brings the tile nearest 27,000 cells. A third block adds one slot
of 64 samples (640 flops) with its write decoding and read multiplexing, so
three blocks can only move the tile further from the plan. ``STORE_BLOCKS``
is therefore 2. The escapes run of the tile bench passes at this depth, and
the workload run measures 17.45 cycles a block against the goal of 20.

3. Against the plan
===================

Both levels miss the planned sizes. The tile is 1.85 times the plan and the
top 2.9 times. The sign-off size check holds the synthesized netlist to 1.5
times the locked ceiling, buffers and ties aside (81,000 logic cells for the
tile, 39,000 for the top). Both counts above, buffers included, lie under
those bounds, but the size check itself has not been run yet. The excess comes from
buffering that the specification requires and the plan did not count: the
parser's four realigners and 8-word plane FIFOs, the window network's
five-row strip and row queue, and at the top two link beats of buffer for
each tile, two skid stages for each output stream and a 160-bit read and
write word for each halo controller (about 10,500 of the top's flops). Each
ASAP7 flip-flop output also needs an inverter, since the scan flops have only
QN. Reducing these buffers is left open.
