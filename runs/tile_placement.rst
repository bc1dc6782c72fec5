.. ======================================================================
.. tile_placement.rst  Runs T2, T3 and T6, tile placed at SS
.. ======================================================================

########################################
Runs T2, T3 and T6: tile at placement
########################################

1. Runs
=======

All three runs were made with ``make tile``. Runs T2 and T3 were made on
the working tree while the tile RTL was still being committed, so neither
rests on one commit of the RTL. Run T2 used the header parser before its
port path was shortened, and run T3 the parser after that change. Run T6
was made on committed RTL with a clean working tree. The flow scripts
were the same in all three.

2. Floorplan
============

The tile core is sized from the synthesized cells with their scan flops,
at 56% utilization and a height of twice the width. Each run's figures
are listed below.

=====================  ==================  ==================  ==================
Figure                 T2                  T3                  T6
=====================  ==================  ==================  ==================
Synthesized cells      50,418              51,109              49,539
Flops                  8,964               8,986               8,830
Cell area, scan (um2)  7,243.2             7,318.4             7,121.3
Core (um)              80.460 x 160.920    80.838 x 162.000    79.758 x 159.840
Die (um)               82.620 x 163.080    82.998 x 164.160    81.918 x 162.000
Utilization            0.559               0.559               0.559
=====================  ==================  ==================  ==================

The 317 signal pins sit on M4 along the east edge in the order of the
interface specification, spread evenly over the core's height.

3. Timing
=========

Timing was read after detailed placement, at SS with placement
parasitics and ideal clocks. In T2 every failing endpoint was a header
parser register fed from ``blk_in_data``, which arrives 400 ps into the
cycle and then crossed 15 gates.

.. code-block:: text

   blk_in_data[1] (input)   u_parser.port_left[3]$_SDFFE_PN0P_/D   -98.28
   blk_in_data[2] (input)   u_parser.port_in_block$_SDFFE_PN0P_/D  -82.51
   g_decoder[1].u_decoder.low_valid$_SDFF_PP0_/QN   g_decoder[0].u_decoder.window_bits[19]$_DFF_P_/D   83.25

In T3 and T6 the worst path is still a port path into the parser, now an
eight-stage ripple carry of the plane length sums, and it meets timing.
Register to register, the worst paths in T6 run from a plane decoder's
sample index into its bit window, which is the codeword locator loop.

.. code-block:: text

   blk_in_data[18] (input)  u_parser.port_sum_high[8]$_DFF_P_/D   55.22
   blk_in_data[0] (input)   u_parser.port_sum_low[8]$_DFF_P_/D    55.23
   g_decoder[0].u_decoder.index[3]$_SDFFE_PP0P_/QN   g_decoder[0].u_decoder.window_high[35]$_DFF_P_/D   79.21

The two runs are compared in the following table.

=====================  ========  ========  ========
Figure                 T2        T3        T6
=====================  ========  ========  ========
Worst slack (ps)       -98.3     53.5      55.2
TNS (ps)               -927.3    0.0       0.0
Hold slack (ps)        11.4      10.2      11.3
Placed cells           48,400    49,001    47,547
SLVT share             9.4%      9.2%      10.5%
Slew violations        0         0         0
=====================  ========  ========  ========

T3 and T6 meet the placement target of -50 ps with over 50 ps to spare. The clock
tree, its latency at the ports and routing parasitics are not in these
figures.

4. Not checked
==============

Hold was read at SS only, with ideal clocks. The FF corner, the shift
mode and the clock gate enables were not timed in these runs.
