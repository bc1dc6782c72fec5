.. ======================================================================
.. top_route_second.rst  Runs R5 and E4, the top routed on its own tree
.. ======================================================================

####################################################
Runs R5 and E4: the top routed on its own clock tree
####################################################

1. Input
========

Run R5 routed the clock tree database of run C17 (record
``top_clock_balanced.rst``) against the routed tile's views of run B11,
with ``make THREADS=14 top-final``, alone on the machine. Run E4 is the
timing ECO on it, and the finishing stage then wrote fill, GDS, the
netlist and the SPEF, all from make.

2. Routing
==========

Global routing ended with no overflow on any layer (M3 at 40.4%, M5 at
37.2% of its resource). At global route, with the routing stage's
repair:

.. code-block:: text

   Global route: setup -435.3 ps (SS), hold 16.0 ps (SS), -3.9 ps (FF)
   Found 390 endpoints with hold violations.
   final |  0 |  0 | 0 | +0.0% | 9.278 | 0.000 | m_axis_tdata[867]$_DFF_P_/SI

Detailed routing ended with no violation, in 56 minutes with 35.8 GB at
its peak.

3. ECO
======

Run E4 judged every hold swap again after it was made (the fix that run
E3 called for):

.. code-block:: text

   Routed: setup -490.7 ps, hold -8.7 ps (SS), 0.8 ps (FF)
   Setup round 1: 304 cells swapped ... Setup round 3: 7 cells swapped, setup -490.7 ps
   Slew round 1: 48 drivers over the limit, 46 swapped
   Round 1: 2 cells swapped, setup -490.7 ps, hold 5.0 ps (SS), 1.9 ps (FF)

Setup stays at -490.7 ps, since its worst endpoints are ports and gate
enables far from their logic, where a faster flavour gains little; the
TNS fell from -644,391 ps to -602,063 ps. No hold swap was taken back.

4. Project scripts on the routed top
====================================

============================  ==============================================================
Script                        Result
============================  ==============================================================
``make top-skew``             top registers within 57.5 ps (core_clk) and 30.3 ps (ring_clk)
                              at SS; across levels 202.9 ps (core_clk, the tile's own
                              166.6 ps inside it) and 46.1 ps (ring_clk) against 100 ps
``make flat-timing``          setup -480.8 ps at SS, hold +14.9 ps (SS) and +1.9 ps (FF);
                              the worst setup paths end at scan_out of the north tiles
``make slvt-share``           8.76% of 511,936 standard cells (limit 32%)
============================  ==============================================================

Run R4 had read 534.5 ps across levels and hold -588.9 ps in flat
timing. The skew script now leaves hard blocks' and SRAMs' clock pins
out of a level's registers, since OpenSTA lists every clock pin of a
block that any clock reaches, and a tile's pins come ahead of the top's
registers by the tile's insertion delay by design; the blocks are
judged by their own lines, as before.

5. What sets the setup miss
===========================

- Scan outputs in the functional mode: a north tile's scan_out pin to
  its port at the south edge, about 650 um, after the tile's own 583 ps
  from its clock pin. The SDC times the scan ports with the core budget
  in both modes, while in the functional mode they carry only the last
  flop of each chain. Either a functional-mode exception with its
  reason, as the tiles' scan inputs have, or the scan ports next to the
  tiles would close these paths; neither was made in this pass, since
  both would rerun the top from placement.
- Enables of gate copies far from their enable logic: the stream gates'
  ready path from m_axis_tready and the tile gates' enables, which reach
  a copy in every band that the gate's loads reach.

6. Sign-off (run S5)
====================

``signoff run signoff/rfe_top.toml -j 8`` on the routed top, alone but
for CI (an earlier start beside flat timing and CI was ended by the
kernel, out of memory, after the grid check):

.. code-block:: text

   SIGNOFF FAIL rfe_top (not signed off): 22 passed; failed: ir, levels, record;
   open: macros, lvs, slack, clocks, electrical

- slack: func setup -0.485 ns at SS (scan_out[42] from tile 4; 4,169 of
  27,510 endpoints miss, the worst internal one m_axis_tready[0] to a
  stream gate copy's enable at -0.391 ns); func hold met at every corner
  (+11.1 ps SS, +0.9 ps FF); shift hold -0.102 ns at SS at the reset
  synchronizers.
- clocks: port skew passes; clock slew 83.6 ps at TT at three reset
  synchronizer flops.
- electrical: 8 pins over the slew limit, worst 0.453 ns on a long wire.
- lvs: one short inside tile 7. macros: the layout holds the placed
  tile's abstract.
- ir and levels failed only on pending rows that nothing failed under
  any more (VSS drop now under 2%, the tile now signed off); the rows
  were removed after the run. record failed on figures that changed with
  the new tree; the run was not recorded.
