.. ======================================================================
.. top_route_ninth.rst  Runs E11 to S13, hold buffers with a whole route
.. ======================================================================

###########################################################
Runs E11 to S13: hold buffers with the top routed again
###########################################################

1. Input
========

Sign-off run S12 (record ``top_route_eighth.rst``) left one miss at the
top, hold -5.8 ps at FF at 27 endpoints, tile output pins wired straight
to the top's registers. The hold buffer stage (``flow/eco_hold.tcl``)
that was to mend them stopped in run H2 in its detailed route's 2nd
iteration with DRT-1231 and was off. Flat timing of both netlists read
hold -13.3 ps at FF on the same paths, and setup -2.0 ps at SS on one
input port path of the top (run E10).

All runs below were made with the tile's views and GDS of run B13 held,
on the routed top of run R16, through make unless said otherwise.

2. Changes
==========

=======================================  ==============================================================
File                                     Change
=======================================  ==============================================================
``flow/eco_hold.tcl``                    Each new buffer is placed by the stage itself on the nearest
                                         free stretch of a row that leaves two empty sites on either
                                         side, within 12 rows and 8 um of its endpoint, so that no cell
                                         gains a neighbour and no pin's access changes. A place under a
                                         clock net, a net of more than 16 pins or a net with less than
                                         40 ps of setup at SS is not taken; the nets whose M2 wires or
                                         M1 and M2 vias lie under the chosen place have their wires
                                         destroyed with the changed nets. A buffer joins the group of
                                         the register that it feeds, so that it may stand in that
                                         group's fence, and a buffer of no group keeps out of every
                                         exclusive region. With ``eco_buffer_reroute all`` every net's
                                         wires are destroyed and the detailed router routes the whole
                                         design again from the stored guides.
``flow/config/rfe_top_eco.tcl``          Hold margins 2 ps in general and 10 ps on paths launched at a
                                         tile's output pin, two free sites each side, and the whole
                                         route again (``eco_buffer_reroute all``).
``flow/backend.mk``                      ``top-post`` (``build/top/8_post.odb``): the swap ECO once more
                                         on the hold stage's routing; the final stage reads it.
``scripts/flat_timing.tcl``,             Port paths are judged against the top's own reference register
``scripts/flat_timing.py``               (section 6).
=======================================  ==============================================================

3. Run H3: buffers apart, the changed nets routed again
=======================================================

A trial of the placement by hand, stopped before the detailed route,
put 204 buffers and found that legalisation moved four of them by about
7 um, out of the output streams' fenced region (an exclusive region
whose group the buffers were not in). With each buffer joined to its
register's group a second trial moved none.

Run E11 is the swap ECO again through make on eight threads, since its
settings file changed; its report and its list of 666 swaps are the
same as run E10's, byte for byte.

Run H3 is the hold stage through make on 14 threads. On E10's
parasitics it put 165 buffers in its first round and 39 in its second,
204 at 168 endpoints, with none left under the margins and none passed
over for setup; hold read +2.4 ps at FF without the new wires. Each
stands 2.05 um from its endpoint on average; legalisation moved none.
476 nets were routed again, 109 of them for their wires at the new
cells' places.

The detailed router's 0th iteration took 29.7 minutes and left 1,939
violations, its 1st 26.4 minutes and 936:

.. code-block:: text

   Viol/Layer          M1     M2     M3     V3     M4     V4     V5
   CutSpcTbl            0      0      0      1      0      2     10
   EOL                  0      0      1      0      0      0      0
   Metal Spacing      330    584      2      0      0      0      0
   Short                0      0      2      0      1      0      0
   eolKeepOut           0      0      3      0      0      0      0

The M1 and M2 spacing counts are those of run H2 (331 and 587), with 204
buffers placed apart here against 261 legalised beside their endpoints
there, and they did not fall in the 2nd iteration (928 at 80%). At 90%
of the 2nd iteration the router stopped on the same pin as in H2:

.. code-block:: text

   [ERROR DRT-1231] Pin g_tile\[3\].u_halo_controller.read_word\[112\]$_DFF_P_/SE does not have access point

The stage ran 4,378 s at 36.1 GB. The faults and the stop so come from
routing the routed top again incrementally, not from the buffers; which
shapes the spacing faults lie on was not read, since the router writes
its list only at its end. The hold stage now routes the whole top again
after its buffers (``eco_buffer_reroute all``), as the routing stage
did, which reads no wires back.

4. Run H4: buffers and the whole top routed again
=================================================

Run E12 is the swap ECO through make on 14 threads, since the settings
file changed again; its report and swap list are again E10's, byte for
byte.

Run H4 is the hold stage through make on 14 threads with
``eco_buffer_reroute all``. Its buffers are those of H3: 204 at 168
endpoints, 2.05 um from their endpoints on average, none moved by
legalisation. It then destroyed the wires of 70,523 nets and routed the
top again from the stored guides:

=========  ==========  ==========
Iteration  Violations  Minutes
=========  ==========  ==========
0          13,915      28.9
1          1,258       45.0
2          506         15.4
3          24          6.4
7          1           4.2
=========  ==========  ==========

The one violation left is the one that run R16's route left too, M2
spacing between ``g_tile5.u_clock_gate.u_icg_b2r_gclk`` and VSS at
(128.739, 211.689); it stood through the router's last iteration. The
detailed route took 125.8 minutes, the stage
7,983 s at 35.4 GB.

5. Run E13 and the final stage
==============================

Run E13 is the swap ECO once more (``make top-post``, 14 threads) on
H4's routing. On its own extraction the routed top read setup +14.1 ps
(SS), hold +10.8 ps (SS) and -0.9 ps (FF): hold at FF went from -5.8 ps
to -0.9 ps. Its setup round swapped 70 cells (to +15.0 ps, with the
flow's ready margin), its slew rounds one, and its hold rounds 47; it
ended at setup +12.3 ps (TNS 0), hold +12.7 ps (SS) and -0.9 ps (FF),
118 swaps in 149 s. Five drivers stayed over the flow's slew limit
with no faster flavour, four of them placement buffers and one tile 6's
``ring_out_data[1]`` pin. The final stage (fill, GDS, SPEF) then ran
through make on E13's database in 402 s.

6. Flat timing: port paths against the top's own reference
==========================================================

Port budgets count from the mean clock arrival at the registers. On the
top's database the sign-off helper (``at_mean_arrival``) leaves out the
registers inside every hardened block, and sign-off timed the top's
worst port path, ``s_axis_tdata[214]`` to ``u_splitter.head[250]``, at
+9.0 ps at SS. The flat netlist has no hardened block, so the same SDC
chose its reference among the tiles' registers as well: at SS tile 4's
parser register ``u_parser.g_fifo[0].entry[2][54]``, 824.6 ps late,
and the flat session read that path at -4.7 ps.

``scripts/flat_timing.tcl`` now chooses each clock's reference again,
with the helper's own latencies, among the 11,347 core_clk and 384
ring_clk registers outside the tiles, and moves each port path's slack
by the difference of the two references' late arrival (setup) or early
arrival (hold); an input's data moves with its reference and an
output's required time the other way. A port timed against no clock
(``ring_rst_n``) is not moved. ``flat_timing.py`` judges port paths by
the moved slack and every other path as it stands, among up to four
paths from distinct startpoints at each of the 500 worst endpoints, and
prints both figures. Its first run on the final top stopped on
``ring_rst_n``'s missing clock, which is how the rule above came in.

``make flat-timing`` on E13's final top and B13's tile (864 s at SS,
886 s at FF):

.. code-block:: text

   corner  setup ps   hold ps  as read  as read  cross setup  cross hold unannotated  time s
   SS           1.8      12.7     -4.7     12.7          1.8        23.9           0     864
   FF             -      -2.2        -     -2.2            -        -2.2           0     886

   core_clk  g_tile[4].u_tile/u_parser.g_fifo[0].entry[2][54]$_DFF_P_/CLK  824.6
             g_tile[1].u_halo_controller.read_word[126]$_DFF_P_/CLK  809.8  -14.8  -6.7  11347

   Worst setup port paths at SS (moved, as read); worst between registers 1.8 ps
          10.2      -4.7  s_axis_tdata[214]  ->  u_splitter.head[250]$_DFF_P_/D

The moved figure, +10.2 ps, is 1.2 ps above sign-off's +9.0 ps on the
same path; the flat netlist loads the tiles' clock pins with the tiles'
own trees rather than the views' pin capacitance, which moves the top's
latencies a little, and the difference was not traced further. Setup
is met at SS on every path (+1.8 ps at worst, into tile 5's halo
controller across the tile's edge). Hold misses at FF by 2.2 ps on five
tile output paths into the skid and main entries beside them, tile 3's
``pix_out_data[90]`` and tile 4's ``pix_out_data[80]``, ``[89]`` and
``[100]`` among them (-13.3 ps in E10). Sign-off reads +1.9 ps at worst
at FF on the tile's views; the flat netlist reads up to about 7 ps less
on such paths, as before.

7. Project scripts on run E13
=============================

=================  ======  =============================================================
Script             Result  Figures
=================  ======  =============================================================
``flat-timing``    FAIL    hold -2.2 ps at FF; setup +1.8 ps at SS (section 6)
``top-skew``       PASS    75.1 ps (core_clk), 44.6 ps (ring_clk) at SS; 63.2 ps and
                           10.2 ps at FF; across levels 91.3 ps and 48.5 ps at SS
``slvt-share``     PASS    8.90% of 514,975 cells, top 9.79%
``scan-sim-top``   PASS    84 chains, 2,174 cycles
``power-top``      PASS    full load 215.628 mW, 4K video 29.865 mW, 13.85%
``gds-cover-top``  PASS    every wire and via shape of the database is in the GDS
``ir-sum``         PASS    2.176% (tile 0.341%, top 1.835%), on sign-off run S14
=================  ======  =============================================================

8. Sign-off (runs S13 and S14)
==============================

``signoff run signoff/rfe_top.toml -j 10 --record`` ran on the final
database of run E13, with the tile's own sign-off output of run B13 in
``build/signoff/rfe_tile``. Run S13 was stopped 23 minutes in, when its
slack check had passed every one of its items and failed only thus:

.. code-block:: text

   FAIL  slack        45 of 46 items passed, 1384 s
         fail pending/*: nothing fails under the pending row rfe_top:slack: remove the row

The row was removed and run S14 made on the same database; it ran
5,280 s to its DRC check's end, beside the project's scripts and CI:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 1399 s
   PASS  drc          3 of 3 items passed, 5280 s
   SIGNOFF PASS rfe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

- slack: setup +9.0 ps at SS (``s_axis_tdata[214]`` to
  ``u_splitter.head[250]``, +11.0 ps in S12), hold +1.9 ps at FF
  (``m_axis_tready[0]`` into tile 0's output stream, -5.8 ps in S12),
  the same in the shift mode.
- clocks: clock slew 48.1 ps at TT, port skew 37.4 ps at SS
  (``u_splitter.head[90]``).
- ir: 1.835% (VSS), 1.799% (VDD); drc passes on the 355 of 1,775
  windows that it samples (the router's own count is one, as before);
  electrical 281 ps of slew at worst at SS; size 36,872 cells.
- record: the run's 20 figures were written to ``runs/signoff.csv``.

9. Open
=======

- Flat timing misses hold by 2.2 ps at FF on five tile output paths
  (section 6), which sign-off reads at +1.9 ps or more. A larger margin
  on paths launched at a tile's output pin, or a second buffer round
  after the whole route, is the next step; neither was run.
- The detailed routes of the routing and hold stages spend about 40
  minutes each in iterations that leave the one M2 spacing violation
  as it stands.
