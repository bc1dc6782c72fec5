.. ======================================================================
.. top_clock_balanced.rst  Runs P12 and C11 to C17, the top's own tree
.. ======================================================================

#################################################
Runs P12 and C11 to C17: the top's own clock tree
#################################################

1. Why
======

The stock tree builder balanced the tile gates' branches against the
top's ungated registers only coarsely: 400 to 900 ps apart, with a chain
of 34 delay buffers on the ungated registers (records
``top_clock_tree.rst`` and ``top_route_first.rst``). Hold could not be
repaired on it, and run R4 ended with hold -588.9 ps at SS.

2. The distribution
===================

``flow/top_clock_tree.tcl`` (before the tree builder) and
``flow/top_clock_balance.tcl`` (after it) draw the distribution
themselves:

- a buffer beside each clock port, and a trunk of BUFx12f up the spine to
  the centre of the tiles' clock pins (the split);
- from the split, a one-dimensional H-tree over eight bands of the spine
  for core_clk's registers (one band for ring_clk's), whose mirrored
  branches have equal lengths and equal buffers;
- in each band a root for its ungated registers and one for its clock
  gates' copies: every clock gate is copied once for each band and kind
  of load (registers or further gates) that it reaches, with the same
  clock source, enable and test enable, so every copy opens and closes
  on the same cycle as the gate it copies;
- each tile gate keeps only its tile's clock pin, and stands beside it at
  the end of a second H-tree from the split over the four tile rows;
- the tree builder builds only the local trees below the register roots;
- chains of BUFx2 pad each root, bottom up, so that every register of a
  clock has the same mean arrival at SS and every tile's clock pin comes
  ahead of it by the tile's own insertion delay (350 ps for core_clk and
  140 ps for ring_clk, from the tile's sign-off run B10 less the port's
  driving cell);
- setup and hold are repaired after it, with an allowance of hold buffers
  larger than the resizer's default.

3. Trials
=========

Runs C11 to C16 were trials on the stitched top of run P11 against the
routed tile's views of run B10, each on four threads; the figures are on
placement parasitics at SS.

====  ==========================================================  ==============  ===============
Run   Change                                                      Registers'      Before repair:
                                                                  mean, spread    setup, hold SS
====  ==========================================================  ==============  ===============
C11   first distribution, repeaters every 60 um, three passes     814 ps,         -757.1 ps,
                                                                  789 to 840      -111.4 ps
C12   C11 with the enable cells within four levels of each copy   814 ps,         -689.8 ps,
      moved to the centre of their nets                           789 to 840      -111.2 ps
C13   repeaters up to 90 um apart, copies that drive gates        761 ps,         -731.9 ps,
      driven without the tree builder, five passes, the pad       743 to 777      -91.7 ps
      buffer's delay measured (21.7 ps)
C14   C13 with the copies and enable cells placed again by        3,299 ps        set aside
      incremental global placement
C15   C14 with the copies held at the centre of their loads       1,049 ps        DPL-0036
C16   C13 with the stage's own setup and hold repair              761 ps          RSZ-0060
====  ==========================================================  ==============  ===============

What each showed:

- C11. The tree balanced: the tile pins came 354 to 358 ps ahead of the
  registers' mean. The worst setup path was the enable of a stream gate's
  copy at the north edge, fed from an inverter that placement had put at
  y = 161 um beside tile 7's gate (765 ps over).
- C12. Moving the enable cells to the centre of their nets took 95 ps of
  that; the NOR ahead of the inverter stayed at y = 383 um.
- C13. Each BUFx12f stage at 51 um took 28 ps, mostly its own delay, so
  longer steps cut the tile side's delay, which sets every register's
  latency. The tree builder had put two levels of buffers on as few as
  three gates; those copies now drive their gates directly. The tile pins
  came 344 to 347 ps ahead of the registers' mean.
- C14 and C15. Incremental global placement moved every cell, not only
  the cells that it was given, and the copies with it: the latency rose to
  3.3 ns and then 1.05 ns, and legalisation failed. Set aside.
- C16. The stage's own hold repair found 7,598 endpoints and stopped at
  the resizer's default allowance after 11,259 buffers, with 29 ps still
  missing at the SRAMs' write data. The 5% derates on a 760 ps tree take
  about 75 ps from every path that does not share most of it.

4. Run of record
================

Run P12 placed the top again against the placed tile of run B11, with the
placement stage's new fanout limit: setup -269.0 ps before the tree, 46,541
cells, SLVT share 11.1%.

Run C17 built the tree on it against the routed tile's views of run B11
(``make THREADS=4 top-cts``, 8 minutes), with the enable cells within six
levels of the copies moved and the repair of section 2:

.. code-block:: text

   Clock gate copies: 170, tile gates kept for their tiles: 8
   Clock core_clk at SS: 12100 registers, mean arrival 764.9 ps, root means 744.2 to 787.9 ps
     g_tile[0..7].u_tile/core_clk at 415.3 to 418.5 ps, 346.3 to 349.6 ps ahead (wanted 350.0)
   Clock ring_clk at SS: 384 registers, mean arrival 536.3 ps, root means 529.0 to 537.5 ps
     g_tile[0..7].u_tile/ring_clk 148.2 to 150.0 ps ahead (wanted 140.0)
   Balanced tree: setup -690.4 ps (SS), hold -89.1 ps (SS), -65.3 ps (FF)
   Inserted 14226 hold buffers.
   After repair: setup -556.9 ps (SS, TNS -838,411 ps), hold +19.4 ps (SS), +10.0 ps (FF)

Hold is met after the tree for the first time at the top. Setup is not:
the worst endpoints are the scan outputs of the north tiles in the
functional mode (a tile's scan_out pin at the north end to its port at
the south edge, about 650 um) and the enables of gate copies far from
their enable logic (the stream gates' ready path from m_axis_tready, and
the tile gates' enables, which reach copies in every band).
