.. ======================================================================
.. tile_signoff_third.rst  Run B11, the tile signed off
.. ======================================================================

####################################
Run B11: the tile signed off
####################################

1. Change after run B10
=======================

Run B10 failed one sign-off check, electrical, on the slew of one net: a
BUFx10 that placement repair gave 119 loads (``net2019``, from
``u_parser.range_offset[13]``) reached 0.332 ns at SS and 0.364 ns at FF
on extracted parasitics against the 320 ps limit. The placement stage
now sets a fanout limit of its own (40) before its repair, which the SDC
does not set and sign-off does not judge. At the tile's placement,
repair found 277 nets over it and inserted 707 buffers in them.

The ECO's hold swaps are now judged again after each swap, on the
timing with every earlier swap made, and taken back where less than the
setup reserve is left through the cell (run E3 of the top, record
``top_route_first.rst``). In run B11 no swap was taken back.

2. Run
======

``make THREADS=10 tile-final-views`` rebuilt the tile from placement
(synthesis, scan insertion, floorplan and grid unchanged), in 75
minutes. Figures at SS:

=====================  ==========================================
Stage                   Result
=====================  ==========================================
placement               setup -173.5 ps before the clock tree
clock tree and repair   setup +10.6 ps, hold +10.9 ps (SS), +10.0 ps (FF)
routing                 0 violations; setup -8.8 ps, hold +0.6 ps (SS),
                        -2.3 ps (FF) on extracted parasitics
ECO                     87 setup swaps, 12 slew swaps, 1 hold swap:
                        setup +16.9 ps, hold +6.0 ps (SS), +1.7 ps (FF)
=====================  ==========================================

3. Sign-off
===========

The first whole run (``signoff run signoff/rfe_tile.toml -j 6``) failed
two checks, neither on the design:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 173 s
           fail pending/slew/*: nothing fails under the pending row rfe_tile:electrical:slew/*: remove the row
   FAIL  record       18 of 19 items passed, 0 s
           fail wire_length_um: 2.5482e+05, recorded as 2.4825e+05 (within 4.96e+03)

The pending row was removed, and the second whole run, with ``--record``
to take the new figures into ``runs/signoff.csv``, ended:

.. code-block:: text

   SIGNOFF PASS rfe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Its figures: setup +16.9 ps and hold +1.9 ps at the worst mode and
corner, power 19.18 mW, cell area 7,863.6 um2, wire length 254,820 um.

4. What stays open
==================

``make tile-skew`` still reads 162.2 ps across the core_clk registers at
SS (104.2 ps at FF) against 80 ps, since the tree builder balances the
tile's gated branches against its ungated ones only coarsely. It stands
in ``signoff/pending`` as ``tile_clock_skew``.
