.. ======================================================================
.. tile_backend_first.rst  Run B1, first tile stitch, clock tree and route
.. ======================================================================

###############################################
Run B1: first tile stitch, clock tree and route
###############################################

1. Purpose and input
====================

Run B1 took the back end stages through the tile for the first time, on
the placement of run T2 (worst slack -98.3 ps). That database was placed
with ``TILE_SCAN_CHAINS`` at 8, so it has eight scan ports while the
settings ask for nine chains. The stitch stage refuses such a database.

.. code-block:: text

   stitch_chains: 9 chains set, but the design has 8 scan_in and 8 scan_out bits

To prove the stages, run B1 used a scratch settings file that sources
the tile settings and sets seven core chains and one ring chain with a
limit of 1,300 flops. Its chains of 1,252 and 1,253 flops break the
specification's 1,200, so run B1 counts for the flow only. The settings
file is not committed.

2. Stitching and scan shift
===========================

The stitch stage chained all 8,964 scan flops, moved the SE pins of 231
Yosys clock gates from their tie cells to scan_en and removed 240 tie
cells that had no load left. Each synchronizer's first stage is followed
in its chain by the stage that it feeds, for example
``u_ring_node.cfg_ack_sync1`` by ``u_ring_node.cfg_ack_sync2``. The
stage took 83 s.

The scan shift testbench passed on the stitched netlist in 11 minutes of
Icarus, with every chain checked over at least its own length.

.. code-block:: text

   chain 3: length 1253, parity 1, 1262 bits checked
   chain 7: length 199, parity 1, 2316 bits checked
   SCAN SHIFT PASS: 8 chains, 2514 cycles

In a scratch copy of that netlist the SI pin of flop 600 of chain 3
(``g_decoder[3].u_decoder.k_before[0]``) was tied low. The testbench then
failed on chain 3 alone, as it must.

.. code-block:: text

   MISMATCH chain 3 cycle 1254: scan_out 1, expected 0
   SCAN SHIFT FAIL: 610 mismatches

3. Clock tree
=============

The tree builder stopped at once with its default dummy loads, so the
stage now builds without them.

.. code-block:: text

   [ERROR CTS-0118] No phyiscal master cell found for dummy cell CKINVDCx5p33_ASAP7_75t_R.

OpenROAD's skew report named a spread of 374 ps, but its target is the
clock pin of a clock gate. The register clock pins, measured by the skew
script on placement parasitics, spread far less.

================  ==========  ==================  ===========
Clock, corner     Registers   Arrival (ps)        Spread (ps)
================  ==========  ==================  ===========
core_clk, SS      8,645       418.0 to 490.8      72.7
core_clk, FF      8,645       228.2 to 281.2      53.0
ring_clk, SS      199         191.7 to 203.5      11.8
ring_clk, FF      199         103.9 to 112.4      8.5
================  ==========  ==================  ===========

A further 120 core flops (``u_window.carry[10]`` and ``carry[11]``) sit
behind a Yosys clock gate whose enable is tied low, so they never see a
clock edge in func mode. The skew script lists them and leaves them out.
They never load in func mode and serve no function. A later RTL revision
keeps the window network's carry index within its ten rows, which
removes them.

A first hold repair with scan_en simply freed timed the port's fanout to
every SE pin, which is constant in both modes, and found 5,227 endpoints
at -116.5 ps. That run was stopped. The stage now frees scan_en for the
shift paths and removes the hold check from the scan_en port in its own
session.

=========================  ===============  ===============
Figure                     Before repair    After repair
=========================  ===============  ===============
Setup, SS (ps)             -137.9           -92.5
Hold, SS (ps)              -82.5            9.7
Hold, FF (ps)              -61.0            7.8
Hold buffers               0                5,991
=========================  ===============  ===============

Setup repair reached -3.9 ps, and the 5,991 hold buffers with their
legalisation then took it back to -92.5 ps. Most hold endpoints were SI
pins. The clock tree stage now runs a second setup repair that removes
no buffer, followed by another hold pass. That version has not been run
on this database. The stage took 8 minutes.

4. Routing
==========

Global routing finished without overflow in 2 minutes, with M2 at 56%
and M3 at 47% of their derated capacity.

.. code-block:: text

   M2              220839        123597           55.97%             0 /  0 /  0
   M3              429904        202070           47.00%             0 /  0 /  0
   Total          1565480        444968           28.42%             0 /  0 /  0

Hold repair on global route parasitics added 148 buffers. Setup was then
-106.8 ps at SS, and hold 13.4 ps at SS and 4.7 ps at FF. The antenna
check found no violation, as the ASAP7 technology LEF has no antenna
rules. The first detailed route stopped on ``-bottom_routing_layer``,
which this OpenROAD no longer takes (DRT-0509), and the option was
removed. The second was stopped in its first iteration to give the
machine to run B2, so run B1 has no detailed routing, DRC count or GDS.

5. Finish on the global route database
======================================

The finish stage was run once on the global route database to prove
fill, the tap check and GDS streaming. Fill needed filler cells of every
Vt flavour (DPL-0050 named RVTN), and then placed 62,157 fillers. The
GDS of 11.9 MB held every cell and carried the 317 signal pins on M4 as
40/251 with labels on 40/2. A scratch copy with a tap reach of 5 um
failed the tap check, as it must.

.. code-block:: text

   Error: finish_tap5.tcl, 77 1192 row wells lie beyond 5.0 um of a tap

The skew script, given a bound of 1 ps in a scratch run, failed with
``SKEW FAIL: 4 spreads above their bound`` and exit status 1.

The run table gives the global route figures after hold repair, with
propagated clocks and hold at SS. Its area counts the standard cells of
the global route database, before that hold repair and without taps.
