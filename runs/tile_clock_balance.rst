.. ======================================================================
.. tile_clock_balance.rst  Run B13, the tile's clock branches balanced
.. ======================================================================

###############################################
Run B13: the tile's clock branches balanced
###############################################

1. Cause
========

The tile's core_clk reaches its registers through three kinds of branch.
The front and back unit gates each drive their own registers and the
per-enable gates that synthesis put below them, four further enable
gates hang on the root (the ring node's status words and three groups of
tile control), and 120 registers are ungated. The tree builder builds a
tree below each gate's output and matches the branches with chains of
delay buffers, but it times a gate's branch only to the gate's clock
pin, not to the registers behind it.

The arrivals of run B12's routed tile, by branch, are listed below.
They were read with the final database's own SPEF, and their extremes
equal those of ``make tile-skew``.

======================  =========  =====================  =====================
Branch                  Registers  SS (ps)                FF (ps)
                                   min / mean / max       min / mean / max
======================  =========  =====================  =====================
Front unit gate         5,379      380.1 / 398.0 / 420.6  208.2 / 222.8 / 241.7
Back unit gate          3,093      295.2 / 413.6 / 433.3  160.8 / 230.4 / 242.8
Ungated                 120        410.5 / 418.0 / 426.3  237.0 / 243.8 / 250.6
Four gates on the root  65         449.5 / 454.7 / 457.4  260.2 / 263.3 / 265.0
======================  =========  =====================  =====================

Two causes make the 162.2 ps. The four gates on the root stand behind
two chains of eleven BUFx12 delay buffers (23.4 ps each at SS), which
put their 65 registers 50 ps after the clock's mean of 404.2 ps. The
stage's own chain trim passes over these chains, because it counts only
the registers reached through buffers, and none are. At the other end,
the stage's nearest-leaf step had moved two of the back end's registers
(``rd_data[17]`` and ``rd_data[18]``) onto nets that feed clock gates,
which the tree builder times to the gates' clock pins. They came 82 and
109 ps ahead of the mean. Without these 67 registers the other 8,590 lie
within 53.2 ps at SS.

2. Fix
======

The tile's settings now name ``flow/tile_clock_balance.tcl`` as the
clock tree stage's ``cts_after_tree`` script, after the pattern of the
top's root pads. It runs after the stage's own chain trim, on placement
parasitics at SS, and repeats until nothing changes:

- every delay chain is judged by the mean arrival of all registers below
  it, through buffers and gates, and loses as many buffers as bring that
  mean to the clock's mean, but never so many that a register below
  falls more than the window ahead of it;
- a gate, leaf buffer or chain with a register more than the window
  ahead of the mean is padded with BUFx2 buffers at its input;
- a register still outside the window joins the register leaf of its own
  gated branch within 25 um whose registers lie nearest the mean, or is
  padded at its own clock pin.

The window is 30 ps each side of the mean, which leaves 20 ps of the
specification's 80 ps for the step from placement to extracted
parasitics. The clock tree stage's stamp now counts the script.

3. Trials
=========

Both trials ran the step alone on run B12's clock tree database as it
stood before the step (4 threads), with the arrivals below on placement
parasitics. The first version padded every branch whose mean lay more
than 15 ps ahead of the clock's, with the pad delay taken as 14 ps where
the pads measured 23.6 ps. It added 60 pad buffers and
overshot to 472.4 ps. It left both back-end registers in place, since
the nearest register leaves of their branch stood 20.2 and 22.3 um away,
beyond its reach of 20 um:

.. code-block:: text

   Clock core_clk at SS after balance: registers 325.3 to 472.4 ps, spread 147.1 ps

The version of record pads a branch only where one of its registers
lies outside the window, and reaches 25 um. It removed six chain buffers and moved the
two registers, with no pads:

.. code-block:: text

   Pass 1: chain delaybuf_38_core_clk, 60 registers at 483.4 ps against 442.3, 2 of 11 buffers removed
   Pass 1: chain delaybuf_27_core_clk, 5 registers at 480.3 ps against 442.3, 2 of 11 buffers removed
   Pass 1: chain delaybuf_7_core_clk, 160 registers at 461.2 ps against 442.3, 1 of 1 buffers removed
   Pass 1: chain delaybuf_16_core_clk, 20 registers at 458.3 ps against 442.3, 1 of 1 buffers removed
   Pass 2: rd_data\[17\]$_SDFFE_PN0P_ at 352.5 ps against 441.5 joins clknet_3_5_0_back_clk_regs
   Pass 2: rd_data\[18\]$_SDFFE_PN0P_ at 324.5 ps against 441.5 joins clknet_3_3_0_back_clk_regs
   Clock core_clk at SS after balance: registers 424.4 to 459.8 ps, spread 35.4 ps

4. Run B13
==========

``make THREADS=4 tile-final-views tile-skew`` rebuilt the tile from
synthesis, since the settings changed. Synthesis wrote the same netlist
as run B12 byte for byte, and placement and scan stitching gave the
same reports and stitched netlist, so the clock tree stage started from
the database of the trials and its step printed the lines above. The
stage then repaired as before:

.. code-block:: text

   Before repair: setup -302.2 ps (SS), hold -67.6 ps (SS), -55.3 ps (FF)
   setup_slack_ss_ps  10.1
   hold_slack_ss_ps   10.1
   hold_slack_ff_ps   10.0

Routing took 108 minutes on four threads and ended with no violation,
setup -4.2 ps and hold -2.4 ps (SS) and -3.6 ps (FF) on extracted
parasitics. The ECO swapped 181 cells for setup, 14 drivers for slew and
one cell for hold, and ended at setup +16.2 ps, hold +2.1 ps (SS) and
+0.5 ps (FF).

``make tile-skew`` on the final database reads:

.. code-block:: text

   corner SS, extracted parasitics
     core_clk    8657 registers  arrival   378.2 to   425.6 ps  spread   47.5 ps  bound  80.0  pass
               earliest g_decoder[2].u_decoder.ctx_k[2]$_DFF_P_/CLK, latest g_decoder[0].u_decoder.rst_n$_DFF_P_/CLK
   corner FF, extracted parasitics
     core_clk    8657 registers  arrival   207.1 to   250.8 ps  spread   43.7 ps  bound  80.0  pass
   SKEW PASS

The branches of run B13 are listed below, from the arrivals that the
skew script's sessions print, each register grouped by the gates above
it as traced in run B12 (the netlist is the same).
The two back-end registers now arrive at 418.3 and 424.1 ps (SS). The
spread is set by decoder 2's context registers under the front unit gate
against the ungated registers, and grew from 33.9 ps on placement
parasitics to 47.5 ps on extracted ones, within the 20 ps left for it.

======================  =========  =====================  =====================
Branch                  Registers  SS (ps)                FF (ps)
                                   min / mean / max       min / mean / max
======================  =========  =====================  =====================
Front unit gate         5,379      378.2 / 396.0 / 419.0  207.1 / 221.4 / 240.8
Back unit gate          3,093      389.1 / 409.1 / 424.7  215.4 / 227.7 / 241.8
Ungated                 120        409.9 / 416.9 / 425.6  237.4 / 243.7 / 250.8
Four gates on the root  65         400.9 / 406.2 / 409.0  231.2 / 234.3 / 236.1
======================  =========  =====================  =====================

The tile's whole sign-off run (``signoff run signoff/rfe_tile.toml -j 4``)
ended:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 846 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rfe_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Its figures stay within 2% of the recorded ones, so ``runs/signoff.csv``
was not renewed.

5. Before and after
===================

Runs B12 and B13 are compared below. The clock tree stage's figures are
on placement parasitics, the others on extracted parasitics.

=================================  ===================  ===================
Figure                             Run B12              Run B13
=================================  ===================  ===================
Clock tree stage spread, SS / FF   161.2 / 104.9 ps     33.9 / 30.6 ps
Chain buffers removed by the step  no step              6
Hold buffers of the stage          5,946                5,839
``make tile-skew``, SS / FF        162.2 / 104.2 ps     47.5 / 43.7 ps
Sign-off clock skew                155.1 ps             49.5 ps
Sign-off port skew                 27.8 ps              28.4 ps
Mean clock latency (sign-off)      374.7 ps             371.6 ps
Routed setup, hold SS, hold FF     -8.8, +0.6, -2.3 ps  -4.2, -2.4, -3.6 ps
ECO swaps                          100                  196
Sign-off setup (worst)             +16.9 ps             +16.2 ps
Sign-off hold (worst)              +1.9 ps              +3.1 ps
Power (total, clock)               19.18, 4.11 mW       19.15, 4.07 mW
Cell area                          7,863.6 um2          7,854.7 um2
Wire length                        254,820 um           254,813 um
Sign-off verdict                   PASS, 28 checks      PASS, 28 checks
=================================  ===================  ===================

6. What failed or was not checked
=================================

The clock tree stage ran twice in run B13. A second ``make`` for the
stage's reports, started while the first was still in the stage, found
the database older than its stamp and ran the stage again on one
thread. Routing had already read the first database, and the second
wrote the same file (its digest equals the one in the routing stamp), so
``7_cts.log`` and the stage's reports come from the second run. Its
stage time (617 s) is that of one thread.

The top was not rebuilt on the views of run B13. Its settings place each
tile's clock pin 350 ps ahead of the top's registers from the tile's
latency in run B10. The tile's mean register arrival moved from 404.2 to
401.1 ps at SS (extracted, with the port's driving cell), and its
shortest clock path to a register from 218.7 to 293.4 ps in the SS view.
The skew across levels, flat timing and the top's sign-off keep the
figures of runs R6 and S6 on the tile of run B12, and the pending rows
``top_clock_skew`` and ``flat_timing`` were not measured again.
``flow/cts.tcl`` changed only in a comment, so the top's own behaviour
is the same, but its clock tree stamp now differs and its next build
reruns from its clock tree.

Both trials and the stage's own figures are on placement parasitics,
and the window's 20 ps for extraction rests on this one run (13.6 ps
used at SS). No branch needed a pad in run B13. Branch pads ran only in
the first trial, and the pad at a register's own clock pin has never
run. The first trial's pad delay of 14 ps, taken from the top's
settings, was wrong for these pads and is now 23 ps.
