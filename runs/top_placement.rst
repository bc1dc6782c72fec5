.. ======================================================================
.. top_placement.rst  Runs P1 to P4, top placed with hardened tiles
.. ======================================================================

###########################################
Runs P1 to P4: top at placement
###########################################

1. Floorplan
============

The top is placed with the tile as a hardened block, read as the LEF
abstract and the SS Liberty view that the tile flow writes from its placed
database (run T6 for P3 and P4, earlier tile runs for P1 and P2). The
die figures below are those of P3 and P4. The die follows from the tile's size.
The tiles stand on a 2.16 um grid, which keeps their M4 pins on the top's
tracks and rows, so the channel is the smallest that reaches the grid
from 6 um.

==========================  ===============================================
Quantity                    Value (P3, P4)
==========================  ===============================================
Tile                        81.918 x 162.000 um
Tile pitch                  168.48 um, channel 6.48 um
Macro column                2 + 16.72 + 2 = 20.72 um, both macros stacked
Spine centre                40 um
Die width                   2 (1.08 + 81.918 + 20.72) + 40, on the grid 248.40 um
Die height                  12 + 4 x 162.00 + 3 x 6.48 + 16, on the grid 695.52 um
==========================  ===============================================

The two halo macros of a tile fit one above the other within the tile's
height (84 + 4 + 42 um), so they share one column and both pin edges face
the spine's centre. Rows are removed over the macro columns.

2. Runs
=======

Run P1 placed the top's own cells freely. Its worst paths all belonged
to the output streams, whose last stage the placer had left near the
tiles while the ports stand on the north edge.

.. code-block:: text

   m_axis_tready[0] (input)   _57001_/ENA (ICGx1_ASAP7_75t_L)   -265.62
   g_tile[7].u_output_stream.m_valid$_DFF_P_/QN   m_axis_tvalid[7] (output)   -243.95
   m_axis_tdata[886]$_DFF_P_/QN   m_axis_tdata[886] (output)   -147.46

After the 550 ps port budgets and the 30 ps uncertainty, 420 ps remain
between a port and the last stage in either direction, and the first path
above spent about 390 ps of it in four wire buffers. The registers that drive
``m_axis_*`` and those that take ``m_axis_tready`` (1,008 in all) were
therefore put in a region at the north end of the spine.

Run P2 made that region inclusive. The placer read only the top-level
region, and every figure equalled P1's. Run P3 made the region exclusive,
with the registers in a group, and spanned the whole die width. Global
placement honoured it, but detailed placement then failed on 1,146
instances, most of them port buffers left inside the fence above the
tiles, where no legal row lay within reach.

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 1146 instances:
   [ERROR DPL-0036] Detailed placement failed.

Run P4 keeps the fence between the macro columns.

3. Results
==========

The runs are compared in the following table, at SS with placement
parasitics and ideal clocks.

=====================  ==========  ==========  ==========  ==========
Figure                 P1          P2          P3          P4
=====================  ==========  ==========  ==========  ==========
Worst slack (ps)       -265.6      -265.6      failed      -61.7
TNS (ps)               -13,940.6   -13,940.6   failed      -4,966.9
Hold slack (ps)        11.5        11.5        failed      11.4
Placed cells           43,129      43,129      failed      43,170
SLVT share             11.6%       11.6%       failed      11.7%
Slew violations        33          33          failed      12
=====================  ==========  ==========  ==========  ==========

With the fence, no port path fails. The worst paths of P4 are the last
output stream stage's skid select, which fans out to 121 data registers,
and a splitter register behind a tile's gate state.

.. code-block:: text

   g_tile[0].u_output_stream.skid_valid[1]$_DFF_P_/QN   m_axis_tdata[75]$_DFF_P_/D   -61.68
   g_tile[4].open$_SDFF_PN1_/QN   blk_data[490]$_DFF_P_/D   -46.77

P4 misses the placement target of -50 ps by 12 ps.

Run P5 repeated P4's placement stage on the same grid database with
``place_repair_timing`` set to 1, so that repair_timing runs after
repair_design. It repaired every one of the 367 failing endpoints by
sizing and a few buffers, and the top now meets the placement target.

.. code-block:: text

   [INFO RSZ-0094] Found 367 endpoints with setup violations.
   [INFO RSZ-0051] Resized 141 instances: 29 up, 0 up match, 0 down, 112 VT

The figures of P4 and P5 are listed below.

=====================  ==========  ==========
Figure                 P4          P5
=====================  ==========  ==========
Worst slack (ps)       -61.7       +2.4
TNS (ps)               -4,966.9    0.0
Hold at SS (ps)        11.4        11.4
Cell area (um2)        7,430.1     7,431.2
SLVT share             11.7%       11.9%
=====================  ==========  ==========

P5 was run with a copy of the settings that differs from the committed
file only in that setting, which the committed file now carries. P5
still has 17 slew violations on long spine nets, the worst 330 ps over
the 320 ps limit (``place13344/A``), which are left to the clock tree and
routing stages' repair.

4. Not checked
==============

The tile is timed through its placement-stage Liberty view, so the top's
slack leaves out paths inside the tiles and the tiles' clock trees. Hold
was read at SS only, and the shift mode was not timed in these runs.

The early sign-off run on the P4 database (``signoff run
signoff/rfe_top.toml --early``) ended in SIGNOFF PARTIAL, with lock,
placement taps, sdc, constrained and exceptions passing, and the
floorplan and scan check passed on it.
