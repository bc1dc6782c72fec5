.. ======================================================================
.. README.rst  Flow runs of the tile and the top
.. ======================================================================

#################
Bateleur-RFE runs
#################

1. Runs
=======

The flow runs to date are listed below. Timing is at SS (0.63 V, 100 C)
with the func mode constraints, 5% derates, 30 ps setup uncertainty and
ideal clocks, on placement parasitics. Global routing, detailed routing
and DRC have not been run yet, so overflow and DRC counts are not
available. Cell area counts standard cells without taps and end caps.
Runs T2 to T5 followed the RTL as it was being committed, and T4 only
confirmed T3 on a later revision.

======  =====  =================  ========  ========  =========  ==========  =====  ==========  ==============================
Run     Level  Stage reached      WNS (ps)  TNS (ps)  Hold (ps)  Overflow    DRC    Area (um2)  Record
======  =====  =================  ========  ========  =========  ==========  =====  ==========  ==============================
T1      tile   placement          -111.2    -993.3    11.4       not run     not    7131.5      `tile_ties.rst`_
T2      tile   placement, views   -98.3     -927.3    11.4       not run     not    7164.7      `tile_placement.rst`_
T3      tile   placement, views   53.5      0.0       10.2       not run     not    7232.4      `tile_placement.rst`_
T4      tile   placement, views   58.0      0.0       9.5        not run     not    7134.1      none
T5      tile   placement, views   55.3      0.0       9.4        not run     not    7085.6      `tile_placement.rst`_
C1      tile   floorplan check    n/a       n/a       n/a        n/a         n/a    n/a         `check_floorplan_bad.rst`_
B1      tile   global route       -106.8    n/a       13.4       0           not    7951.2      `tile_backend_first.rst`_
B2      tile   global route       -45.7     n/a       14.8       0           not    7948.4      `tile_route.rst`_
======  =====  =================  ========  ========  =========  ==========  =====  ==========  ==============================

2. Cell counts
==============

The counts below are taken by the scan stage from the synthesized
netlists of runs T5 and P1, before and after placement. The top's counts
are its own cells, without the eight tiles and sixteen halo macros. The
SLVT share is the fraction of cells in the SLVT flavour, against a limit
of 32%.

=====================  ========  ======  ========  ==========  ===========  ===========  ==========
Level                  Cells     Flops   Buffers   Inverters   Clock gates  SLVT share   Area (um2)
=====================  ========  ======  ========  ==========  ===========  ===========  ==========
Tile, synthesized      49,984    8,950   4,108     5,019       216          15.0%        6,523.2
Tile, placed (T5)      47,822    8,950   n/a       n/a         216          10.1%        7,085.6
Top, synthesized       37,385    12,471  2,622     7,048       81           18.5%        5,776.1
=====================  ========  ======  ========  ==========  ===========  ===========  ==========

Synthesis maps the flops to LVT and lets ABC choose among the LVT, RVT
and SLVT cells for delay. The tile's own cells are nearly twice the
27,000 that the specification plans, and below the limit of 54,000.

3. Scan chains
==============

A chain holds flops of one clock domain and a top-level chain at most
1,200 flops. The chain counts that follow from runs T5 and P1 are listed
below, and the package now sets ``TILE_SCAN_CHAINS`` to 9 and
``TOP_SCAN_CHAINS`` to 12.

=========  ==========  ==========  ======  =============
Level      Domain      Scan flops  Chains  Longest chain
=========  ==========  ==========  ======  =============
Tile       core_clk    8,789       8       1,099
Tile       ring_clk    161         1       161
Top        core_clk    12,085      11      1,099
Top        ring_clk    382         1       382
=========  ==========  ==========  ======  =============

The flops that are not swapped are the four reset synchronizer flops of
the top, which have an asynchronous reset and no scan twin.

.. _tile_ties.rst: tile_ties.rst
.. _tile_placement.rst: tile_placement.rst
.. _check_floorplan_bad.rst: check_floorplan_bad.rst
.. _tile_backend_first.rst: tile_backend_first.rst
.. _tile_route.rst: tile_route.rst
