.. ======================================================================
.. top_route_eighth.rst  Runs E10 to S12, hold buffers on the routed top
.. ======================================================================

###########################################################
Runs E10 to S12: hold buffers on the routed top
###########################################################

1. Input
========

Sign-off run S10 (record ``top_route_seventh.rst``) left one miss at the
top, hold -5.8 ps at FF at 27 endpoints, and the project's flat timing
script two: setup -18.8 ps at SS across the tile's edge and hold
-13.3 ps at FF, both on run E9 with the tile of run B13.

All 27 hold misses but one are tile output pins wired straight to the
top's registers beside them, with no cell of the top's own between:

.. code-block:: text

   274.85  274.85 ^ g_tile[3].u_tile/core_clk (rfe_tile)
   248.85  523.69 v g_tile[3].u_tile/pix_out_data[84] (rfe_tile)
     6.05  529.74 v g_tile[3].u_output_stream.g_stage[0].u_slice.skid_data[84]$_DFF_P_/D
   ...
    -5.78   slack (VIOLATED)

The other is a shift path, ``g_tile[4].slice_data[8]`` to
``slice_data[17]/SI``, behind two hold buffers already.

2. Probes
=========

Two probe scripts outside the repository read the routed top of run E9
(``9_final.odb``, ``9_final.spef``) with the SDC without the flow's
settings, as sign-off reads it.

Swaps without new wires. For each endpoint under 2 ps at FF (28 of
them) the probe swapped the capture register to RVT and to SLVT, and
the leaf clock buffer that drives it (a BUFx12 LVT in every case) to
SLVT, one at a time. The best of these gained 3.6 ps at an endpoint
(``ram_wdata[155]``, -4.14 ps to -0.48 ps with an RVT register); at the
worst endpoint the RVT register gave -4.19 ps and the SLVT leaf buffer
-3.03 ps, and an SLVT leaf buffer of 29 registers took other endpoints
of its leaf to -5.01 ps. No swap or pair of swaps mends the worst miss,
so the top needs a cell on these paths.

Tile input pins. On the same database at SS the view gave tile 4's
``pix_out_ready`` +21.9 ps and tile 3's ``blk_in_valid`` +32.4 ps, the
two lowest of the 1,048 non-clock tile input pins; flat timing read
-18.8 ps and -7.5 ps on paths through them, about 40 ps less in both
cases. On the flat path the tile's first cell behind ``pix_out_ready``,
a BUFx2 RVT hold buffer with 0.6 fF of load, takes 67.8 ps, since the
top drives the pin with a 92.5 ps transition. The tile's views hold one
scalar setup time a pin, written without a driving cell; a view so
written cannot carry the slower first stage, which reads as the cause
of the gap. That reading was not checked further by a run of its own.

3. Changes
==========

=======================================  ==============================================================
File                                     Change
=======================================  ==============================================================
``flow/eco_hold.tcl``                    New stage between the swap ECO and the final stage at the
                                         top: a buffer (BUFx2 RVT) ahead of each endpoint still under
                                         the hold margin at SS or FF on the swap ECO's parasitics, up
                                         to three an endpoint, where setup keeps 40 ps; every other
                                         cell locked in legalisation; the changed nets' wires
                                         destroyed and routed again by the incremental global router
                                         and the detailed router.
``flow/eco.tcl``                         Paths to the tiles' non-clock input pins are swapped up to
                                         ``eco_block_input_setup_margin`` as well.
``flow/config/rfe_top_eco.tcl``          Settings of the ECO stages alone: input pin margin 50 ps,
                                         hold margins 3 ps in general and 12 ps on paths launched by
                                         a tile's output pin. Kept apart from the level's settings so
                                         that a change here reruns the ECO stages and not the routing.
``flow/backend.mk``                      ``top-hold`` (``build/top/8_hold.odb``); the final stage
                                         reads it.
=======================================  ==============================================================

4. Runs
=======

All runs below were made with the tile's views and GDS of run B13 held,
as in record ``top_route_seventh.rst``, on the routed top of run R16.

Run H1 was a trial of the hold buffer stage, run by hand on eight
threads outside the build folder on run E9's database, with one margin
of 10 ps for every endpoint. It found 644 endpoints under it and put in
681 buffers (41 of them second buffers), with 15 endpoints left for want
of setup slack, and 1,325 nets to route again. The detailed router had
reached 30% of its 0th iteration with 1,079 violations after 11.7
minutes when the run was stopped for the narrower margins of run H2.

Run E10 is the swap ECO through make with the input pin margin, on
eight threads in 180 s. Its setup round swapped 487 cells, as in E9;
the input pin round found the two pins of section 2 under 50 ps and
swapped 18 cells on their paths, after which none was under the margin.
It then swapped 37 cells for slew and 124 for hold, 666 in all, and
ended at setup +14.8 ps (TNS 0) with the flow's ready margin, hold
+12.2 ps (SS) and -5.8 ps (FF). Its second hold round printed setup
-1,578.1 ps after five swaps, and its third +14.8 ps with none; no swap
was taken back between them, so the figure reads as a stale timing
update.

Run H2 is the hold buffer stage through make (eight threads). On E10's
parasitics it put 201 buffers in its first round and 60 in its second,
261 at 203 endpoints, with none left under the margins and none passed
over for setup; hold read +3.0 ps at FF without the new wires. 464 nets
were routed again. Legalisation moved only the new cells.

The detailed router's pin access took 5.1 minutes and its track
assignment 0.7. Its 0th iteration took 39.7 minutes, as long as that of
the whole route in run R16, and left 1,740 violations; its 1st, 40.6
minutes, left 966:

.. code-block:: text

   Viol/Layer          M1     M2     M3     V3     M4     V5     M6     V6
   CutSpcTbl            0      0      0      1      0     14      0      1
   Metal Spacing      331    587      5      0      0      0      0      0
   Short                0     10      4      0      2      0      2      0
   eolKeepOut           0      9      0      0      0      0      0      0

The router leaves every net that still has its wires alone in these
first iterations, so spacing faults between the new cells and the
wires of nets beside them stay until the 3rd. At 90% of the 2nd
iteration it stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin g_tile\[3\].u_halo_controller.read_word\[112\]$_DFF_P_/SE does not have access point
   Error: eco_hold.tcl, 223 DRT-1231

The stage had run 6,252 s at 33.6 GB. The pin's net, scan_en's, was
not one that the ECO touched. With the 2 hours that a second attempt
would take, and a sign-off run after it, the stage was turned off at
the top (no margin in ``rfe_top_eco.tcl``), and make passes the swap
ECO's database through it. What a second attempt would try: destroy the
wires of the nets of every cell next to a new buffer as well, so that
the router takes them in its first iteration, and name the nets of a
pin that it reports without an access point. Neither has been run.

The final stage (fill, GDS, SPEF) then ran through make on E10's
database, which the hold stage passed through unchanged.

5. Sign-off (run S12)
=====================

``signoff run signoff/rfe_top.toml -j 10 --record`` ran on that final
database, with the tile's own sign-off output of run B13 in
``build/signoff/rfe_tile`` and the pending list as run S11 left it. Its
last check, DRC, ended 4,972 s into the run. It ended:

.. code-block:: text

   SIGNOFF OPEN rfe_top (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

- slack: setup +11.0 ps at SS (``s_axis_tdata[175]`` to
  ``u_splitter.head[211]``), as in S10; hold -5.8 ps at FF at the same
  27 endpoints in both modes (61.6 ps in all), under its pending row.
- clocks: 16 of 16 items pass; clock slew 46.4 ps at TT, port skew
  37.1 ps at SS (``u_splitter.head[90]``).
- ir: 1.834% (VSS), 1.799% (VDD); drc passes on 355 of 1,775 windows;
  lvs, equiv, macros, routing, electrical (281 ps of slew at worst at
  SS) and size (36,872 cells) pass.
- record: the run's 20 figures were written to ``runs/signoff.csv``;
  only ``power_mw`` changed, from 232.249 to 232.25.

6. Project scripts on run E10
=============================

=================  ======  =============================================================
Script             Result  Figures
=================  ======  =============================================================
``flat-timing``    FAIL    setup -2.0 ps at SS, ``s_axis_tdata[175]`` to
                           ``u_splitter.head[211]``; every path across a tile's edge
                           +1.4 ps or more; hold -13.3 ps at FF, tile 3's
                           ``pix_out_data[84]`` into the skid entry (1,638 s)
``top-skew``       PASS    74.3 ps (core_clk), 44.9 ps (ring_clk) at SS; 90.6 ps and
                           48.6 ps across levels, as in E9
``slvt-share``     PASS    8.90% of 514,771 cells, top 9.81%
``scan-sim-top``   PASS    84 chains, 2,174 cycles
``power-top``      PASS    full load 215.625 mW, 4K video 29.865 mW, 13.85%
``gds-cover-top``  PASS
``ir-sum``         PASS    2.176% (tile 0.341%, top 1.834%)
=================  ======  =============================================================

The flat setup miss is on a port path of the top alone, which sign-off
reads at +11.0 ps. The port's input delay is set at the mean clock
arrival (``at_mean_arrival``), which picks the register nearest the
mean of every register that the session times. In the flat netlist that
mean takes in the tiles' registers as well, and the reference register
there arrives at 824.4 ps at SS. The paths across the tiles' edges that
E9 missed (-18.8 ps into tile 4's clock gate enable, -7.5 ps into tile
3's parser) are met.

7. Open
=======

- Hold -5.8 ps at FF at 27 endpoints (sign-off) and -13.3 ps on the
  same paths in flat timing: the hold buffer stage needs a detailed
  route that converges on the routed top (section 4).
- Flat setup -2.0 ps on the top's input port path above; the flat
  script reads the port budget from a reference register that differs
  from sign-off's, which was not changed here.
