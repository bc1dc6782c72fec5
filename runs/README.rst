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

======  =====  =================  ========  ========  =========  ==========  =====  ==========  ==============================
Run     Level  Stage reached      WNS (ps)  TNS (ps)  Hold (ps)  Overflow    DRC    Area (um2)  Record
======  =====  =================  ========  ========  =========  ==========  =====  ==========  ==============================
T1      tile   placement          -111.2    -993.3    11.4       not run     not    7131.5      `tile_ties.rst`_
T2      tile   placement, views   -98.3     -927.3    11.4       not run     not    7164.7      `tile_placement.rst`_
C1      tile   floorplan check    n/a       n/a       n/a        n/a         n/a    n/a         `check_floorplan_bad.rst`_
======  =====  =================  ========  ========  =========  ==========  =====  ==========  ==============================

2. Cell counts
==============

The counts below are taken by the scan stage from the synthesized
netlist (run T2). Flops are counted before and after the scan swap, and
the SLVT share is the fraction of cells in the SLVT flavour.

=====================  ========  ======  ========  ==========  ===========  ===========  ==========
Level                  Cells     Flops   Buffers   Inverters   Clock gates  SLVT share   Area (um2)
=====================  ========  ======  ========  ==========  ===========  ===========  ==========
Tile (synthesized)     50,418    8,964   4,189     5,052       233          14.4%        6,589.7
Tile (placed, T2)      48,400    8,964   n/a       n/a         233          9.4%         7,164.7
=====================  ========  ======  ========  ==========  ===========  ===========  ==========

3. Scan chains
==============

A chain holds flops of one clock domain and a top-level chain at most
1,200 flops. The chain counts that follow from run T2 are listed below.

=========  ==========  ==========  ======  =============
Level      Domain      Scan flops  Chains  Longest chain
=========  ==========  ==========  ======  =============
Tile       core_clk    8,765       8       1,096
Tile       ring_clk    199         1       199
=========  ==========  ==========  ======  =============

``TILE_SCAN_CHAINS`` must therefore be 9. The package still sets 8, with
which the core flops need chains of 1,253, so the floorplan and scan check
fails on the tile until the package follows.

.. _tile_ties.rst: tile_ties.rst
.. _tile_placement.rst: tile_placement.rst
.. _check_floorplan_bad.rst: check_floorplan_bad.rst
