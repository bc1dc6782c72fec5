.. ======================================================================
.. top_route_eleventh.rst  Runs B15 to S16, ring crossings of a gated tile
.. ======================================================================

#####################################################
Runs B15 to S16: ring crossings of a gated tile
#####################################################

1. Input
========

Four cases on the top's ring showed a stopped tile's ring node holding
stale state, and two showed the core copy of the ring registers taking a
value from before a ring reset when both resets overlap.

=====  ===============================================  ==================================================
Case   Stimulus                                         Result before the change
=====  ===============================================  ==================================================
1a     ``STRIPE_COLS`` written to a stopped, gated      the row runs at the old width (92 beats for 112,
       tile, the enable 9 ring cycles later, a frame    or 148 with substituted blocks), ``STATUS`` 0x104
       start 22 to 46 core cycles after the enable
1b     a tile stopped during a row of 6 to 8 blocks     ``BLOCK_COUNT`` one short after the stop, until the
                                                        next enable (about one stop in seven)
1c     ``STATUS`` 0x101 cleared by a write of 0x107     reads 0x101 until the tile is enabled again
       while the tile is stopped
1d     a core reset of 16 to 40 cycles with a tile      the stopped tile keeps its ``STATUS`` and
       stopped                                          ``BLOCK_COUNT`` (about one reset in seven)
2a     a ring reset asserted 7 to 8 ns before an        the copy takes the enable from before the ring
       18-cycle core reset ends                         reset, and the tile emits a whole row (about one
                                                        try in sixty)
2b     the ring reset 3 to 11 core cycles before the    ``s_axis_tready`` rises while ``ring_rst_n`` is
       core reset ends                                  still low, and the waiting beats are discarded
=====  ===============================================  ==================================================

2. Cause and change
===================

The core half of a tile's ring node runs on the tile's gated clock. Once
the gate closed, neither a configuration round nor a status round nor a
write event could finish, whatever was in flight (cases 1a to 1d). The
tile now has an output ``ring_pending``, a ``ring_clk`` register of its
node that is high from a write on the ring or a ring reset until two
configuration loads have followed it, and while a write event is
unacknowledged. ``rfe_top`` passes it through two ``core_clk`` stages
into the gate's enable. ``tile_idle`` also waits until the core copy is
valid and two status rounds have passed since the status could last
change (the tile going idle, a write event, a core reset), so the gate
stays open until the ring holds the final status.

The core copy used to become valid on the second capture after a core
reset. A core reset shorter than the acknowledge synchronizer left the
ring domain reading the acknowledge from before the reset, and the load
at the ring edge at which the registered ring reset took effect still
put the old register value on the held bus (case 2a); the ring reset's
own return of the toggle to 0 could also count as the second capture
(case 2b). The core now stays down (``core_up`` 0) until the ring
domain has seen it down (``core_down_seen`` back through two stages),
and the ring domain starts no round, with the toggle held at 0, while it
sees the core down or is in reset. The load is also gated by the
asynchronously asserted ring reset. The copy becomes valid on the first
capture after the handshake. The change is commit ``e3c4588``.

3. Tests
========

The top testbench's new run ``+test=crossings`` (commit ``2ddc6c3``)
holds one part for each case. Each part was run alone on the RTL before
the change (``bad12b2``) and after it (``e3c4588``).

===============  =====  ============================================  ======================
Part             Case   First message before the change               Tries failing before
===============  =====  ============================================  ======================
gated_width      1a     ``stream 3: beat 91 of a row of 112 beats     11 of 16
                        ... got tlast 1``
gated_count      1b     ``BLOCK_COUNT after row 8 of tile 0 reads     12 of 42
                        0x0000000d, expected 0x0000000e``
gated_clear      1c     ``STATUS after a clear while stopped of       3 errors
                        tile 2 reads 0x00000101``
gated_reset      1d     ``STATUS of the stopped tile after reset 8    3 of 21
                        of tile 0 reads 0x00000104``
overlap_enable   2a     ``DISCARDED_5 after overlapping resets 29     2 of 60
                        (phase 29.25 ns) reads 0x00000000``
overlap_ready    2b     ``s_axis_tready high in 72 cycles ... with    10 of 18
                        a reset port low``
===============  =====  ============================================  ======================

After the change every part passes, and the bench passes 16 of 16
items with every earlier run unchanged. ``s_axis_tready`` rose at most
7.4 ``ring_clk`` cycles after the later reset ended, which the run now
holds to the interface specification's 10. gated_width accepts a row
that is discarded whole and counted in ``DISCARDED_t``, because the
enable can reach the splitter up to a configuration round (three ring
cycles) after its frame, which specification 7.4 allows; 4 of 16 rows
were so discarded after the change and 3 of 16 before. Three details of
case 1a were not reproduced before the change: the first enable after
power-up ran at the new width, some offers at 42 to 46 core cycles ran
correctly, and the width-9 row gave 148 beats rather than 144.

The tile testbench's idle check now waits 7 ``ring_clk`` cycles after
the last output (two status rounds) where it waited 64 core cycles. The
mutant draw at the top (29 of 30, 17 of 20) leaves the same four
survivors as before, renumbered (record ``top_mutant_tests.rst``).

4. Tile, run B15
================

The tile was built by make from an empty build folder on eight threads
(``make THREADS=8 tile-final tile-final-views tile-reports``) and signed
off with ``signoff run signoff/rfe_tile.toml -j 4 --record``. The new
pin makes the tile's die 13,385.2 um2 (13,279.5 in B14), with the same
core margin.

============================  ====================  ===================================
Figure                        B14                   B15
============================  ====================  ===================================
Cells after synthesis         49,665                50,176
Clock tree, after repair      not recorded here     +2.4 ps, hold 10.6 / 10.0 ps
Routed, SS                    -4.2 ps, TNS -2.4 ps  -17.8 ps, TNS -62.4 ps
Routed, hold SS / FF          not recorded here     -6.3 / +1.7 ps
Router violations             0                     0
Route stage                   2,943 s               4,023 s, beside the top's placement
Swap ECO                      196 swaps             244 swaps
Sign-off setup (SS)           +16.2 ps              +17.6 ps
Sign-off hold (FF)            +3.1 ps               +2.5 ps
IR drop VSS / VDD             0.341 / 0.282%        0.353 / 0.331%
Sign-off power (TT)           19.18 mW              19.18 mW
Skew SS / FF (``tile-skew``)  47.5 / 43.7 ps        51.2 / 36.7 ps
Standby (``power-tile``)      3.51%                 3.53% (0.749 of 21.261 mW)
============================  ====================  ===================================

The first sign-off run on B15 failed its crossings check, since the
tile's configuration named ``ring_pending`` as a synchronized source and
the tile holds no synchronizer of it (it crosses at the top); it was
stopped, the entry was narrowed to ``core_up`` and ``core_down_seen``,
and a second run passed every check but record, whose figures had
moved (``excepted_endpoints: 292, recorded as 284``). The third run,
with ``--record``, ended in SIGNOFF PASS with 27 checks. Its mutant draw
(26 of 30, 16 of 20) leaves the eight survivors of record
``tile_mutant_tests.rst``; survivor 95 there is now 92, the capture
condition of the ``STRIPE_COLS`` core copy inverted, which without the
flush term still only moves the copy's update within the 8 ring cycles
allowed.

``make scan-sim-tile`` on B15's final netlist with the stitch stage's
chain order file passes all nine chains (2,174 cycles), and
``gds-cover-tile`` finds every wire and via of the database in the GDS.

5. Top, runs P26 to R21
=======================

Placement P26 reads +10.4 ps (TNS 0, hold 10.7 ps, 7,846.4 um2 of
cells, against +4.7 ps and 7,972.2 um2 in P25), and the clock tree C33
+7.3 ps at SS with hold +9.4 ps at SS and -3.4 ps at FF (C32: +7.2,
+16.4 and +2.1 ps), which the routing stage repairs. The routing stage
R19 read -36.2 ps at SS at global route, hold +15.9 ps at SS and
-6.3 ps at FF after its repair, and stopped after the detailed router's
first pass:

.. code-block:: text

   Completing 100% with 8740 violations.
   Error: ctree_macro_8_o 1 pin not visited #guides = 13
   Error: ctree_macro_10_o 1 pin not visited #guides = 13
   [INFO DRT-0180] Post processing.
   [ERROR DRT-0206] checkConnectivity error.
   stage time 4953.02 s, peak memory 31542788 kB

The two nets are the clock nets of the ``u_low`` halo macros of tiles
4 and 3, the two at the top of the spine. The objects left unvisited
are each net's driver pin (``ctree_macro_8`` and ``ctree_macro_10``,
BUFx12f) and the wires beside it, so the driver's side of the net was
not joined to the wires at the macro's clock pin. Run R20 started the detailed route again from R19's saved global repair
(``RFE_ROUTE_RESUME=1``, eight threads) with the two drivers moved four
rows down. ``ctree_macro_10_o`` then routed, but the first pass ended
again on ``ctree_macro_8_o`` (DRT-0206, 1,941 s). Its last wires went
up from M4 to M6 and down again to end in a V4 via at the pin's edge:

.. code-block:: text

   frPathSeg: begin (143649 654396 ) end ( 146124 654396 ) layerNum 8
   frPathSeg: begin (146124 654416 ) end ( 146220 654416 ) layerNum 12
   frVia: at ( 146220 654360 )   VIA45

The macro's clock pin is an M4 square from y = 654.348 to 654.372 um,
and the global router's gcells have an edge at 654.360 um, so the pin
lies half in each of two gcells. The net's M4 guide covered only the
upper one; clock nets are routed on M4 and above, so the lower gcell
held no guide on a layer that the net may use at the pin. The same holds
for tile 3's macro, whose driver moved in R20, and for the clock pins of
tiles 3 and 4; none of the eleven other macro clock pins crosses a gcell
edge.

Run R21 started the detailed route again from the same saved global
repair with a guide on M4 in every gcell that such a clock pin touches
(four guides, for those four pins), through the route stage's new hook
``route_before_detailed``, and the drivers where the routing stage had
placed them. Its first pass printed R19's counts at every tenth (3,400,
3,471, 3,657, 5,013, 5,096, 7,597, 7,637, 7,713 and 8,740 violations)
and ended with DRT-0206 on both nets again, with the same wires (1,977
s, 28.8 GB). The guides therefore did not change the router's path, and
the cause is not the guides' coverage:

.. code-block:: text

   frPathSeg: begin (145629 654396 ) end ( 146124 654396 ) layerNum 8
   frPathSeg: begin (146124 654416 ) end ( 146220 654416 ) layerNum 12
   frPathSeg: begin (146220 654360 ) end ( 146220 654416 ) layerNum 10
   INSTTERM: (INST/CELL/TERM/NET) ctree_macro_8 BUFx12f_ASAP7_75t_L Y ctree_macro_8_o

Each net ends in a V4 via whose centre lies 12 nm outside the macro's
edge (x = 146.220 um against the pin's 146.232 to 146.256 um), so that
only the via's M4 enclosure overlaps the 24 nm pin, and the router's own
connectivity check does not count that as joining the pin. The eleven
other macro clock pins stand at the same x and at the same phase of the
M4 and M5 tracks, so what steers these two nets to that access was not
found. The guide script was taken out again; the hook and the restart
from the saved global repair stay in the route stage.

6. Open
=======

The top is not routed on the RTL of commit ``e3c4588``, and its
sign-off, hold stage, swap ECOs, flat timing, skew, SLVT share, scan
shift, GDS cover, power, IR sum and hand-off views wait for a route.
A probe by hand on R19's saved global repair (``pin_access`` on six
threads, 4.5 minutes) found no preferred access point on the clock pin
of either failing macro, nor on those of tile 5's ``u_low`` and tile 4's
``u_high``, which route, so the access points read so do not separate
them. In all three runs the pins of the ``u_low`` macros of tiles 0
to 3 draw DRT-0419 (no routing track through the pin's centre) until
the warning's limit of 1,000 messages, so the later macros are not
listed. Ways not yet tried: the
halo macros placed by a
track or a gcell away from their present places, which needs the top's
floorplan and every later stage again, and the two nets routed alone
first. The route of R18, on the tile outline before the new pin, had
none of this, and the floorplan's macro places were not compared
between the two runs.
