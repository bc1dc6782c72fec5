.. ======================================================================
.. top_route_sixth.rst  Runs P18 to S9, the input slice beside its pins
.. ======================================================================

##########################################################
Runs P18 to S9: the input slice beside its pins
##########################################################

1. Input
========

Run S8 (record ``top_route_fifth.rst``) left three items open:

* setup -33.6 ps at SS from ``s_axis_tdata[58]`` to
  ``u_splitter.head[94]``, and hold -0.8 ps at FF from
  ``s_axis_tdata[255]`` to ``u_splitter.spare[291]``;
* clock slew 96.2 ps at TT against 60 ps at
  ``g_tile[7].halo_wr_ready``;
* flat timing -50.6 ps at SS, on the same port path as the first item
  (the flat timing script now names the worst path of the whole design).

The setup path ran from the pin at x = 30.7 um through five hold
buffers (100 ps), the port buffer and the head entry's input multiplexer
beside the pin, and then six repeaters (230 ps) up the spine to the head
register, which stood 250 um north of the die's south edge. In the placed
database of run P17, 143 of the 292 head registers stood 60 to 290 um up
the spine, drawn towards their nine loads each (the tiles' beat buffers,
the parking entry and the splitter's control), while the spare registers
stayed beside the pins (median 3 um from the edge). Most of the other
port paths into the head entry met by 10 to 17 ps only.

Tile 7's ``halo_wr_ready`` register and its low halo macro hung on the
clock gate copy ``g_tile7.u_clock_gate.u_icg_b1r`` with no buffer
between, 25 and 60 um from it. The clock tree stage's far-register step
treated only nets driven by buffers, and took no SRAM clock pin.

2. Changes
==========

==================  ====================================================
Change              Reason and figure
==================  ====================================================
Input slice         ``floorplan_top.tcl`` fixes the head and spare
                    registers of the input stream's data bits beside
                    their own pins in the south band (rows 4 to 11, four
                    rows a register kind, staggered), before placement.
                    A port that reaches other than one register of each
                    kind stops the stage.
South pin order     The bits that the splitter's control reads from the
                    head entry (TKEEP, TLAST, TDEST and the header's
                    bits 48 to 63, its first-row flag and sync byte)
                    stand next to the handshakes at the spine's foot,
                    and their head registers stay free.
Far registers       The clock tree stage's far-register step also takes
                    nets driven by a clock gate copy, and SRAM clock
                    pins as well as registers.
==================  ====================================================

3. Placement trials
===================

Each trial ran the floorplan and placement stages with ``make THREADS=8
top-place`` on the tile of run B13. Slack is at SS with ideal clocks on
placement parasitics, after the stage's timing repair.

=====  ===============================================  ========  ===============================================
Run    Input slice                                      WNS (ps)  Worst path
=====  ===============================================  ========  ===============================================
P17    free (run S8's placement)                        +48.2     (port paths are not critical with ideal clocks)
P18    every data, keep and TDEST bit fixed, bus order  -0.5      ``head[92]`` (a sync bit) to tile 5's buffer
                                                                  word 231, through the header match
P19    as P18, control bits next to the handshakes      +1.2      ``head[0]`` (TDEST) to ``blk_data[56]``, 290 ps
                                                                  of repeaters to the control logic
P20    data bits only fixed (480 registers), control    +4.2      ``skid_valid`` of tile 1's output stream to
       bits free next to the handshakes                           ``m_axis_tdata[250]``; the next at +23.5
=====  ===============================================  ========  ===============================================

With every bit fixed at its pin (P18, P19), the control paths out of the
head entry ran 200 um or more to the control logic, which the placer
keeps up the spine beside the tiles' buffers. P20 keeps the data bits,
whose only loads are the beat buffers' words and the parking entry, at
their pins, and leaves the 51 control bits free; their pins now stand at
the spine's foot, so their port paths stay short wherever the placer puts
the registers. P20 has 50,460 cells (7,928.4 um2).

4. Clock tree of run P20 (C23)
==============================

``make THREADS=8 top-final`` from run P20. The far-register step moved
four registers behind two buffers (the spare entry's ``spare[2]``, 92 um
from its leaf, and three ring node registers 46 to 47 um away). Tile 7's
low halo macro now hangs on a buffered leaf of its gate copy, 25.7 um
from its driver. After the stage's repair, setup was -83.2 ps (TNS
-267.4 ps) at SS, hold +22.3 ps at SS and -2.0 ps at FF.

The four failing endpoints were the enables of one clock gate's copies
(``_60565_`` in bands 7, 1, 6 and 2), the gate of tile 3's block link
slice. Its enable comes from tile 3's ``blk_in_ready``, which the tile's
view gives 783 ps after the tile's clock pin. The placer had drawn 59 of
the slice's 65 data registers (``g_tile[3].slice_data``) 300 to 400 um
down the spine, between the input slice at the die's edge and the tile,
and the enable ran 330 ps of wire to reach their gate copies. In run P17
the splitter's head entry stood halfway up the spine and the slices near
their tiles.

5. Block slices beside their tiles
==================================

``floorplan_top.tcl`` now also fixes, before placement, the register
that drives each tile's ``blk_in_data`` and ``blk_in_last`` pins (the
block slice's main entry) on the free sites nearest the pin: 520
registers, up to 21.8 um away, since the halo macro column lies between
the tile and the spine's rows. A trial of the floorplan, placement and
clock tree stages with ``THREADS=6`` outside the build folder (the
scripts of the make rules run by hand) gave:

=====  =========================================  ========  ==========================================
Run    Stage                                      WNS (ps)  Note
=====  =========================================  ========  ==========================================
P21    placement, ideal clocks                    +4.7      worst ``m_axis_tdata[248]``; 50,889 cells
C24    clock tree, after the stage's repair       -16.4     TNS -66.4 ps; hold +14.6 (SS), +2.1 (FF)
=====  =========================================  ========  ==========================================

against -83.2 ps (C23) and -40.9 ps (C22, run S8's tree). Run R9, the
route of C23, was stopped at global route (-66.0 ps before repair), and
the top was built again with ``make THREADS=8 top-final``.

The check in the block slice section was seen to fail on a bad input:
with ``blk_in_valid`` added to the pins (driven through an AND of the
slice's valid flag and the tile's open state), the stage stopped with
``block slice: g_tile[0].u_tile/blk_in_valid is driven by 2 registers``.
The input slice section stopped in the same way on ``s_axis_tlast``,
whose head register synthesis had merged into another
(``reaches 0 registers named u_splitter.head[...]``).

6. Runs P22 to R10
==================

``make THREADS=8 top-final`` on commit ``978fa86`` rebuilt the top from
synthesis on the tile of run B13. Placement (P22) and the clock tree
stage (C25) gave the figures of the trial runs P21 and C24 exactly:
+4.7 ps, 50,889 cells and 7,972.2 um2 at placement; -16.4 ps (TNS
-66.4 ps), hold +14.6 ps (SS) and +2.1 ps (FF) after the tree.

The route (R10) read -29.8 ps at SS before the global route's repair,
against -66.0 ps in run R9, and hold +13.6 ps (SS) and -6.4 ps (FF).
The machine stopped during the hold repair at global route, and the
build folder, with the tile of run B13, was lost with it.

7. The rebuild: tile run B13 again, runs P23 to S9
==================================================

On a new machine, ``make THREADS=8 tile-final tile-final-views`` rebuilt
the tile from synthesis on commit ``44504e1``. Run B13 had been built
with four threads; with eight, its clock tree stage (before repair
-302.2 ps, hold -67.6 ps and -55.3 ps), route (setup -4.2 ps, hold
-2.4 ps and -3.6 ps, no violation) and ECO (196 swaps; +16.2 ps, hold
+2.1 ps and +0.5 ps) printed the same figures, and ``make tile-skew``
the same 47.5 ps (SS) and 43.7 ps (FF). The tile's sign-off run
(``signoff run signoff/rfe_tile.toml -j 6``, 32 minutes beside the
top's placement and clock tree) ended in SIGNOFF PASS, 28 passed, and its record check
passed against the recorded figures. ``make power-tile`` read 21.190 mW
at full load and 0.744 mW in standby (3.51%, limit 12%);
``scan-sim-tile`` passed on 9 chains and ``gds-cover-tile`` found no
uncovered shape.

``make THREADS=8 top-final`` then rebuilt the top. Placement (P23) and
the clock tree stage (C26) printed the figures of P22 and C25 again, and
the global route (R11) those of R10: -29.8 ps (SS) before repair, hold
+13.6 ps (SS) and -6.4 ps (FF), no overflow.

8. Hold repair at global route (runs R11 and R12)
=================================================

The route stage's hold repair of run R11 found 408 endpoints under its
10 ps margin on global-route parasitics (worst -6.4 ps at FF, tile 5's
low halo macro's ``addr_in[1]``). After 92 minutes on one thread it had
printed no further line, and it was stopped. Stacks sampled with gdb
stood each time in ``FastRouteCore::mazeRouteMSMD``, called through
``GlobalRouter::updateDirtyRoutes`` from ``EstimateParasitics::
updateParasitics`` in ``RepairHold::makeHoldDelay``: every hold buffer
sends its nets through the incremental global router's maze routing.

Two trials of the stage's repair, by hand from the database of run C26
outside the build folder with four threads:

=====================================================  ============  =============================
Hold repair                                            Time          After repair (SS / SS / FF)
=====================================================  ============  =============================
margin 10 ps on placement parasitics, nets routed      64 s          setup -15.4, hold +11.5,
once at the end                                                      hold -6.4 ps
as above, then margin 0 on global-route parasitics     70 s + 80 s   setup -20.9, hold +13.6,
(2 endpoints: the macro's ``addr_in[1]`` and ``ce_in``)              hold +0.8 ps
=====================================================  ============  =============================

``route.tcl`` now does the second way where the level's settings set
``route_hold_on_placement`` (the top's); the tile's stage runs the same
commands as before. Since ``route.tcl`` is an input of the tile's
routing stage too, make routes the tile again after this change (about
two hours with eight threads), though the tile's commands are unchanged.
Run R12 is the top's routing stage with the new ``route.tcl``, run by
hand with eight threads on the database of run C26 outside the build
folder, so as not to wait for that tile route: it printed the second
trial's figures.

9. State at the end of this pass
================================

Run R12's detailed route started at 23:01 with eight threads (31 GB in
use at its first optimization iteration). Its first pass ended with
13,902 violations after the 0th optimization iteration, and it was
at 1 violation at 01:23, about 140 minutes in, when this record was
last written; run R8's detailed route took about 65 minutes. Its end
is not recorded here. The global router reported no overflow on its first route;
the incremental routes after the repairs print no overflow table.

Not made on this floorplan: the route's end, the ECO (E8), fill and GDS,
the sign-off run S9, and the project's scripts on the top (skew across
levels, flat timing, SLVT share, power, IR sum, scan shift, GDS cover
and the layout picture). The top's figures in the README remain those
of run S8.

10. Runs C27 to E8
==================

In a new pass the build folder held the tile of run B13 (rebuilt with
eight threads) and the top's stages up to run C26. Since the change to
``route.tcl`` is an input of the tile's routing stage, make would have
routed the tile again first (about two hours), and a tile route and a
top route do not fit side by side in 48 GB. The top was therefore built
with the tile's views and GDS held as they were::

   make THREADS=8 -o build/tile/9_final.lef -o build/tile/9_final_SS.lib \
        -o build/tile/9_final_TT.lib -o build/tile/9_final_FF.lib \
        -o build/tile/9_final.gds top-final

The tile's views and GDS are those of run B13 as rebuilt on commit
``44504e1``, with the route stage before commit ``9d331ce``; the tile's
routing stage has not been run with the new ``route.tcl``.

The clock tree stage ran again (C27), since the top's view settings
gained ``route_hold_on_placement``, and printed run C26's figures:
-16.4 ps (TNS -66.4 ps), hold +14.6 ps (SS) and +2.1 ps (FF), in 985 s.
The routing stage (R13) printed run R12's figures at global route and
after both hold rounds (setup -20.9 ps, hold +13.6 ps at SS and +0.8 ps
at FF). The global route had no overflow (M3 41.4%, M5 39.5% at most).
Its detailed route followed R12's: 13,902 violations after the 0th
iteration (47 minutes), 1,332 after the 1st (57 minutes), 489, 19, and
1 from the 7th iteration on. That one violation stood through the
stubborn-tile and guide iterations to the router's end:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:g_tile5.u_clock_gate.u_icg_b2r_gclk net:VSS
       bbox = (128.7390, 211.6890) - (128.8290, 211.7160) on Layer M2

The stage took 10,856 s (3.0 hours) at 32.7 GB on eight threads, of
which about 2.7 hours in detailed routing. On extracted parasitics the
routed top read setup -40.0 ps (TNS -208.3 ps) at SS, hold +1.9 ps (SS)
and -4.9 ps (FF).

The worst setup path of the routed database (``make top-reports``,
``8_route_SS``) runs from ``m_axis_tready[3]`` through the port buffer,
three hold buffers that the route stage added and two gates to the
enable of one of the output stream's gate copies (``_60557__b7r``). The
port's input delay counts from the registers' mean clock arrival
(806.7 ps at SS), and the gate copy's clock pin is reached 198 ps
earlier (608.5 ps), as a gate stands ahead of its leaves.

The ECO (E8) swapped 416 cells in three rounds, in 144 s: setup
-21.8 ps (TNS -30.8 ps), hold +9.3 ps (SS) and +1.7 ps (FF). Three
drivers stayed over the flow's 220 ps slew limit with no faster
flavour (``place22704``, ``place22700``, ``place21351``). The final
stage (fill, GDS, SPEF) took 358 s.

11. Sign-off (run S9)
=====================

``signoff run signoff/rfe_top.toml -j 8`` ran on the routed top of run
E8, with the tile's own sign-off output of the rebuilt run B13 in
``build/signoff/rfe_tile``.

It took 100 minutes, of which the DRC deck 5,996 s on 355 of the die's
1,775 windows. The run read the pending list of run S8, so its slack and
clocks items stood open under rows whose figures were S8's; the list now
gives S9's figures and a row for record.

.. code-block:: text

   SIGNOFF FAIL rfe_top (not signed off): 27 passed; failed: record;
   open: slack, clocks; not applicable: frozen, antenna, rebuilt, faults

- slack: func setup -17.5 ps at SS at 2 of 26,050 endpoints (22.1 ps in
  all), ``m_axis_tready[2]`` to the enable of the output stream's gate
  copy ``_60569__b7r``, the path of section 10. Hold -1.1 ps at FF at 9
  endpoints (5.7 ps in all) in both modes, ``s_axis_tdata[183]`` to
  ``u_splitter.spare[219]``: a port path into the input slice's spare
  entry, whose registers now stand beside their pins. Run S8 read
  -33.6 ps and -0.8 ps.
- clocks: clock slew 84.7 ps at TT at ``g_tile[3].ram_ce``, 1 of 11,715
  clock pins over 60 ps, in both modes. The register shares its leaf with
  tile 3's high halo macro, 37.7 um from the leaf's buffer (record
  ``top_macro_clock.rst``: 74.1 ps there on placement parasitics).
  Port skew 52.7 ps against 50 ps at ``u_splitter.head[84]``, 1 of 1,579
  port registers: its clock arrives at 698.8 ps against the port
  registers' mean of 751.5 ps at SS.
- record failed on eight figures against ``runs/signoff.csv``, which
  still holds the top's figures of an early run (setup -769.7 ps, cell
  area 8,155.1 um2 against 9,618.2 um2 now). No whole run has been made
  with ``--record`` since; the item now stands in ``signoff/pending``.
- ir passed at 1.834% (12.8 mV) against 2.0%, with the tiles' power;
  power 232.2 mW at TT on the workload, of which 213.7 mW in the macros
  and tiles. ``make ir-sum``: tile 0.341%, top 1.834%, sum 2.175%
  against 2.4%.
- drc passed with no judged marker on its 355 sampled windows (169,331
  markers in 18 rules that stock blocks break too are not judged), and
  routing passed. Neither named the router's M2 spacing violation of
  section 10; whether a sampled window covers its place was not read.
- size (36,872 cells), design, structure, crossings, bench (15 of 15,
  bench_block_cycles 19.42), placement, gatesim, coverage (96.97% lines,
  96.53% branches), equiv, grid, mutants (29 of 30, 17 of 20, the four
  survivors of run S8), rtl, electrical, parasitics, corners, lvs,
  exceptions, constrained, sdc, macros, levels and goals passed.

12. Project scripts on runs B13 and S9
======================================

Each ran through make with the tile's views held as in section 10; the
power rules were run on commit ``1ab067e``, which only changes their
prerequisites.

============================  ==============================================================
Script                        Result
============================  ==============================================================
``make top-skew``             SKEW FAIL: top registers within 133.4 ps (core_clk) and
                              128.9 ps (ring_clk) at SS against 100 ps, the same across
                              levels; 87.0 ps and 59.9 ps at FF (71.8 ps for ring_clk
                              across levels). Of 11,331 core_clk registers, 98% arrive
                              within 759.7 to 828.5 ps; tile 5's output stream registers
                              stand earliest (744.4 ps) and one of tile 7's latest
                              (877.8 ps). On ring_clk eight ``ring_data`` registers and
                              the ring reset synchronizer arrive at 445 ps, against a
                              median of 568 ps. The tile's own spread stays 62.1 ps.
``make flat-timing``          FLAT TIMING FAIL: setup -37.3 ps at SS, ``m_axis_tready[2]``
                              to ``_60569__b7r``; across the tile's edge -21.0 ps, from
                              ``g_tile[3].slice_busy`` to tile 3's ``u_parser.head_data``;
                              hold +9.3 ps (SS) and +0.6 ps (FF); 826 s and 854 s
``make slvt-share``           8.89% of 514,601 standard cells (top 9.78%, tile 8.76%)
``make scan-sim-top``         84 chains pass, 2,174 cycles
``make gds-cover-top``        every wire and via shape of the database is in its GDS
``make power-top``            full load 215.523 mW (top's own cells 46.004 mW, one tile
                              21.190 mW); 4K video on two tiles 29.833 mW, 13.84% of full
                              load (limit 18%): POWER PASS
``make picture-top``          ``doc/images/top_routed.png``
============================  ==============================================================

A first ``make power-top`` started the tile's routing stage, because the
top's simulation rules named the top's netlist as a prerequisite and
make followed it to the stages; it was stopped within a minute, before
it wrote anything but its log, and the rules now take the netlist's
stamp only (commit ``1ab067e``).

13. Not done
============

- The tile's routing stage with the new ``route.tcl``.
- The SRAM clock buffer of commit ``181d138`` past global route (record
  ``top_macro_clock.rst``); it addresses the clock slew miss of S9.
- No flow change for the top's skew, the port skew of the input slice,
  the ready port path into the output stream's gate copies, the hold
  misses into the input slice's spare entry, or the slow detailed route.
  Each is described in sections 10 to 12 from the reports; none was
  tried.
