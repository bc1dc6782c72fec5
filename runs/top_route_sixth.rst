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
