.. ======================================================================
.. top_route_seventh.rst  Runs P24 to S10, early registers and enable nets
.. ======================================================================

##################################################################
Runs P24 to S10: early registers, far registers and enable nets
##################################################################

1. Input
========

Sign-off run S9 (record ``top_route_sixth.rst``) left four misses at the
top, and the project's skew script a fifth:

- setup -17.5 ps at SS from ``m_axis_tready[2]`` to the enable of the
  output stream's gate copy ``_60569__b7r``;
- hold -1.1 ps at FF from ``s_axis_tdata[183]`` into the input slice's
  spare entry;
- clock slew 84.7 ps at TT at ``g_tile[3].ram_ce``, on the leaf that
  also clocks a halo macro (addressed by commit ``181d138``, record
  ``top_macro_clock.rst``, not yet routed);
- port skew 52.7 ps at ``u_splitter.head[84]``;
- the top's registers 133.4 ps (core_clk) and 128.9 ps (ring_clk) apart
  at SS against 100 ps.

A probe script outside the repository read every register clock pin's
arrival at SS on the routed database of run E8 with its SPEF, and on the
clock tree database of run C28 on placement parasitics, together with
each pin's driver. Of 9,867 core_clk registers (tiles and macros aside)
on the routed clocks:

=============================================  ========  =================================
Registers                                      Arrival   Clock driver
=============================================  ========  =================================
mean of core_clk                               804.2
``u_splitter.head[84]``                        744.4     ``ctree_far_1``, a far-register
                                                         buffer on an upper net of its gate
                                                         copy's tree
210 of tile 5's output stream registers        752 to    leaves of gate copies
                                               764       ``_60605__b5r``, ``_60607__b5r``
``g_tile[7]`` output stream ``busy``,          847.4 to  ``ctree_far_2`` to ``_4``, each on a
``pix_ready``, ``skid_valid``                  877.8     leaf 55 um below the register
=============================================  ========  =================================

On ring_clk (mean 563.7 ps) the ring reset synchronizer's two flops and
eight ``ring_data`` flops at the die's south edge arrived at 444.9 to
451.1 ps. They hang on ``clone_1_ctree_ring_clk_band0_r``, a copy of the
band root's buffer on the net above the band's tree, which the clock
tree stage's log does not name; where the copy is made was not found.

On placement parasitics (C28) the same registers read 62 ps
(``head[84]``) and 107 ps (the ten ring_clk flops) ahead of their
clock's mean, while the rest of core_clk lay within 20 ps of the mean
below it. Tile 5's output stream was not early there: it comes 19 ps
earlier on routed clocks than on the estimates, relative to the mean.
Tile 7's three far registers were not late there either.

The ready port paths were read on the same routed database at both
corners. ``m_axis_tready[2]`` passes four hold buffers and the port's
input buffer before the gate logic that also feeds three of tile 2's
output stream flags. At SS the flags keep 62 to 82 ps of hold slack, at
FF 14.8 to 24.7 ps; the gate copy's enable keeps 180.6 ps (SS) and
83.8 ps (FF), since its clock comes about 200 ps ahead of the
registers'. The hold repair puts its delay at the first driver on a
failing path whose loads miss hold, which on these paths is the port's
own net, shared by every load.

2. Changes
==========

=======================================  ==============================================================
File                                     Change
=======================================  ==============================================================
``flow/top_clock_balance.tcl``           Step 3b: a register more than ``clock_trim_ps`` (30 ps) ahead
                                         of its clock's register mean at SS on placement parasitics
                                         gets, with the other early registers of its net, a run of pad
                                         buffers; the run's last buffer is the trunk cell where it
                                         drives more than two registers.
``flow/top_clock_balance.tcl``           Step 1b: a far register's buffer hangs on its leaf buffer's
                                         input net, in that buffer's place, rather than on the leaf
                                         net; behind a gate copy it stays on the gated net.
``flow/enable_paths.tcl``,               The hold repairs of the clock tree stage and of the routing
``top_clock_balance.tcl``,               stage mark the nets that lie on a path from an input port to
``route.tcl``                            a clock gate's enable as do-not-touch
                                         (``hold_keep_enable_paths``), so that their delay lands on
                                         the branches to the registers.
``constraints/rfe_top.sdc``              The flow's stages time ``m_axis_tready`` with a margin of
                                         their own (``flow_ready_margin_ps``, 40 ps); sign-off reads
                                         the file without it.
``flow/eco.tcl``                         The ECO's hold margin comes from ``eco_hold_margin`` (6 ps at
                                         the top), since its timing read +1.7 ps at FF where sign-off
                                         read -1.1 ps (runs E8, S9).
=======================================  ==============================================================

3. Runs
=======

All runs below were made by ``make THREADS=8`` with the tile's views and
GDS of run B13 held (``-o`` for ``build/tile/9_final.lef``, the three
Liberty views and ``9_final.gds``), as in record
``top_route_sixth.rst``, section 10.

The change to the top's constraints made make run the scan, placement
and stitch stages again (run P24); placement printed run P23's figures
(setup +4.7 ps, TNS 0, hold +10.9 ps, cell area 7,972.2 um2).

Run C29 is the clock tree stage with the trim step, the far-register
change and the ready margin (commit ``2c9b64c``), 910 s. The trim step
put the ten ring_clk flops (105.0 ps early) and ``head[84]`` (100.2 ps
early, now that its far buffer hangs one level higher) behind runs of
four buffers each; its second pass found none left. On placement
parasitics core_clk's registers then lay within 735.1 to 794.6 ps and
ring_clk's within 508.6 to 544.8 ps, against 701.4 to 798.9 and 427.4
to 544.8 ps in run C28. The stage ended at setup -53.5 ps (TNS
-245.8 ps) on the flow's constraints, with the ready margin; without it
the worst path read -11.8 ps, ``m_axis_tready[1]`` into
``_60578__b7r``. The stage's log shows why: after the bulk hold repair
the ready ports' enable paths stood at -82.4 ps, with the hold buffers
again on the ports' own nets, and the second setup pass ended at
-2.3 ps.

Run R15, the routing stage on C29, printed setup -62.5 ps, hold +15.2 ps
(SS) and +4.0 ps (FF) at global route after both hold rounds, with no
overflow (M3 41.2%, M5 39.9%). It was stopped in its detailed route's
first iteration for run C31.

Run C30 is a trial of the clock tree stage with the enable nets kept
from hold repair, run by hand with two threads outside the build folder
on run P24's stitched database. It found 65 such nets. After the bulk
hold repair (13,109 buffers) only 16 endpoints missed setup, the worst
-14.1 ps at ``u_splitter.head[93]``, and none of the enables; the second
setup pass ended at +10.6 ps. The stage ended at setup +7.2 ps (TNS 0)
with the ready margin, hold +16.4 ps (SS) and +2.1 ps (FF), in 1,295 s.

=====  ================================  =============  ============  ============  ============
Run    Stage                             Setup SS (ps)  TNS SS (ps)   Hold SS (ps)  Hold FF (ps)
=====  ================================  =============  ============  ============  ============
C27    clock tree (record sixth)         -16.4          -66.4         14.6          2.1
C29    clock tree, trim, ready margin    -53.5          -245.8        14.7          1.0
C30    as C29, enable nets kept (trial)  7.2            0.0           16.4          2.1
=====  ================================  =============  ============  ============  ============

The setup figures of runs C29 and C30 count the flow's 40 ps ready
margin.

Run C31 is the clock tree stage through make with the enable nets kept
(commit ``cd9eda3``), on eight threads in 957 s. It printed run C30's
figures: setup +7.2 ps (TNS 0) with the ready margin, hold +16.4 ps
(SS) and +2.1 ps (FF).

4. Routing (R16), ECO (E9) and final stage
==========================================

The routing stage (R16) kept 69 nets from each of its two hold rounds.
Its global route had no overflow (M3 41.4%, M5 39.7% at most) and read
setup -26.0 ps, hold +15.4 ps (SS) and -2.5 ps (FF), and +0.1 ps at FF
after the second hold round. The detailed route went from 14,049
violations after the 0th iteration (46.7 minutes) to 1,310 (54.9
minutes), 485 (15.0 minutes), 21 (6.5 minutes), and 1 from the 10th
iteration on. That one, the M2 spacing violation of run R13 at the same
place, stood through the 57th iteration:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:g_tile5.u_clock_gate.u_icg_b2r_gclk net:VSS
       bbox = (128.7390, 211.6890) - (128.8290, 211.7160) on Layer M2

The iterations after the 3rd took about 47 minutes and removed 20
violations. The stage took 10,813 s at 33.4 GB on eight threads. On
extracted parasitics, with the ready margin, the routed top read setup
-38.1 ps (TNS -43.8 ps), hold +1.0 ps (SS) and -12.6 ps (FF).

The ECO (E9) swapped 647 cells in 195 s: 487 for setup in one round,
37 for slew and 123 for hold. It ended at setup +14.8 ps (TNS 0) with
the ready margin, hold +12.2 ps (SS) and -5.8 ps (FF). The hold swaps
stopped where the slower flavour would have left a cell on the ready
paths too little setup slack (``input28491``, ``input28494``), and five
drivers stayed over the flow's 220 ps slew limit with no faster
flavour, among them the net from ``g_tile[6].u_tile/ring_out_data[1]``.
The final stage (fill, GDS, SPEF) took 382 s.

5. Sign-off (run S10)
=====================

``signoff run signoff/rfe_top.toml -j 10 --record`` ran on the routed
top of run E9, with the tile's own sign-off output of run B13 in
``build/signoff/rfe_tile``, and with the pending list of run S9.

- slack: setup is met in both modes at every corner. Hold misses by
  5.8 ps at FF at 27 endpoints (61.6 ps in all) in both modes:

  .. code-block:: text

     fail hold/func/FF: -0.005775 ns (at least 0), g_tile[3].u_tile/pix_out_data[84]
       to g_tile[3].u_output_stream.g_stage[0].u_slice.skid_data[84]$_DFF_P_/D;
       27 of 25772 endpoints miss, by 0.06157 ns in all

  A probe script outside the repository, timing the same database with
  the flow's SPEF and the SDC without the flow's settings, read the
  same -5.78 ps at FF; at SS it read setup +15.3 ps
  (``u_splitter.head[211]``) and hold +12.2 ps. It listed 23 endpoints
  under zero at FF: 22 are top registers whose D pin a tile output pin
  drives with no cell between (tile 3's and tile 4's ``pix_out_data``
  into their output streams' skid entries, tile 4's ``halo_wr_data``
  into ``ram_wdata``), and one is a scan input,
  ``g_tile[4].slice_data[17]``, behind two hold buffers. The
  same probe on run E8's database read setup -20.2 ps at SS, against
  sign-off's -17.5 ps in run S9.
- clocks: every item of the check passes (clock slew, port skew and the
  rest, 16 of 17), and the check fails only on the pending row of run
  S9 under which nothing now fails:

  .. code-block:: text

     FAIL  clocks       16 of 17 items passed, 2048 s
             fail pending/*: nothing fails under the pending row rfe_top:clocks: remove the row

- record failed only on its pending row of run S9, and ``--record``
  wrote the run's 20 figures to ``runs/signoff.csv`` (setup +11.0 ps,
  hold -5.8 ps, cell area 9,633.7 um2, power 232.25 mW, wire length
  1,119,300 um).
- drc passed on 355 of the die's 1,775 windows in 4,966 s (168,650
  markers in 18 rules that stock blocks break too are not judged);
  lvs, routing, equiv, ir (1.834% on VSS, 1.799% on VDD), power
  (232.2 mW at TT on the workload), electrical, size (36,872 cells),
  bench (15 of 15, bench_block_cycles 19.42), coverage (96.97% lines,
  96.53% branches), mutants (29 of 30, 17 of 20, the four survivors of
  run S8) and the other checks passed. Clock slew read 46.4 ps at TT and
  port skew 37.1 ps at SS (``u_splitter.head[90]``).

.. code-block:: text

   SIGNOFF FAIL rfe_top (not signed off): 27 passed; failed: clocks, record;
   open: slack; not applicable: frozen, antenna, rebuilt, faults

The rows for clocks and record, and the project's own row for the top's
skew, were removed from ``signoff/pending`` after the run, and the
slack and flat timing rows now give this build's figures. Run S11,
``signoff run signoff/rfe_top.toml --only clocks -j 8 --out`` a folder
of its own, then passed the clocks check, 16 of 16 items, in 1,150 s
(SIGNOFF PARTIAL). No whole run has been made with the list as it now
stands.
``make ir-sum`` on runs B13 and S10: tile 0.341%, top 1.834%, sum
2.176% against 2.4%.

6. Project scripts on runs B13 and E9
=====================================

Each ran through make with ``THREADS=4`` and the tile's views held as
in section 3, beside run S10.

============================  ==============================================================
Script                        Result
============================  ==============================================================
``make top-skew``             SKEW PASS: top registers within 74.3 ps (core_clk, 768.9 to
                              843.2 ps) and 44.9 ps (ring_clk) at SS, 64.0 ps and 10.4 ps at
                              FF; across levels 90.6 ps and 48.6 ps at SS, 74.0 ps and
                              17.7 ps at FF; the tile's own spread 62.1 ps. The earliest
                              core_clk register is one of tile 5's output stream registers,
                              the latest ``m_axis_tdata[731]`` (S9: 133.4 ps and 128.9 ps)
``make flat-timing``          FLAT TIMING FAIL: setup -18.8 ps at SS across the tile's
                              edge, ``g_tile[4].gate_enable`` to ``_88701_/ENA`` inside
                              tile 4, and -7.5 ps from ``g_tile[3].slice_busy`` to tile 3's
                              ``u_parser.head_data``; hold -13.3 ps at FF on
                              ``g_tile[3].u_tile/pix_out_data[84]`` into the skid entry;
                              1,506 s
``make slvt-share``           8.90% of 514,771 standard cells (top 9.80%, tile 8.76%)
``make scan-sim-top``         84 chains pass, 2,174 cycles, 464 s
``make power-top``            full load 215.624 mW (top's own cells 46.104 mW, one tile
                              21.190 mW); 4K video on two tiles 29.864 mW, 13.85% of full
                              load (limit 18%): POWER PASS; 1,315 s
============================  ==============================================================

7. Trial R17: a margin in the second hold round
===============================================

The routing stage was run by hand on eight threads on run C31's
database, from a copy of ``route.tcl`` outside the repository whose
second hold round repairs to 8 ps instead of zero and which stops
before detailed routing. Global route and the first round printed run
R16's figures (setup -26.0 ps, hold +15.4 ps at SS and -2.5 ps at FF;
23 hold buffers on placement parasitics). The second round found 295
endpoints under 8 ps on global-route parasitics, against 16 under zero
in run R16, and inserted 8 buffers in the next 32 minutes, each repair
followed by the incremental global router and the detailed placer. It
was stopped there. A margin in that round costs more time than the
stage can give; the first round on placement parasitics, or a routing
ECO on the routed database, remain to be tried.

8. Not done
===========

- A hold buffer at each of the 27 tile-output inputs that miss hold at
  FF. The routing stage's second hold round repairs to zero on
  global-route parasitics, and extraction then took FF hold from about
  zero to -12.6 ps; a margin in that round was too slow (trial R17),
  and no routing ECO has been tried.
- The detailed router's iterations after the 3rd took about 47 minutes
  for 20 violations; no iteration limit has been tried.
- The tile's routing stage with the new ``route.tcl``.
- The copy of the ring_clk band root's buffer that drove the ten early
  ring_clk registers was not traced to the step that makes it; the trim
  step corrects its registers' arrival only.
