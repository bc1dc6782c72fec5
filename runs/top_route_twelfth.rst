.. ======================================================================
.. top_route_twelfth.rst  Runs P27 to S16, halo macro pins on tracks
.. ======================================================================

#####################################################
Runs P27 to S16: halo macro pins on tracks
#####################################################

1. Cause and change
===================

Record ``top_route_eleventh.rst`` (section 5) left the top's detailed
route stopped with DRT-0206 on the clock nets of tiles 3 and 4's
``u_low`` halo macros, each ending in a V4 via whose centre lies 12 nm
outside the macro's M4 clock pin. Reading the pins of all sixteen halo
macros on run P26's floorplan showed the cause as common to a macro
kind, not to two pins: every signal pin of every ``u_low`` macro
(``fakeram_256x128``, 267 pins each) has its centre 12 nm off the M4
tracks, which start at 0.012 um with a 0.048 um pitch, and every pin of
every ``u_high`` macro (``fakeram7_256x32``, 75 pins each) is on a
track. The floorplan snapped both kinds to the 0.270 um rows alone, and
a ``u_low`` macro's lower edge came out 12 nm off the track grid (for
tile 3, y = 570.780 um). The router reaches those pins only along M4
from the spine, and DRT-0419 (a pin with no track through its centre)
was printed for them up to the message limit in runs R19 to R21.

The floorplan (``flow/floorplan_top.tcl``, section "Halo macro pins on
M4 tracks") now moves each halo macro up by whole rows until every
one of its M4 signal pins has its centre on a track, and stops with an
error if no row within eight does so, if the macro would pass its
tile's upper edge, or if the two macros of a tile come closer than the
macro channel less a row. The measure is ``pin_track_offsets`` in
``flow/macro_tracks.tcl``. Run on P26's floorplan it read 12 nm for all
267 pins of each of the eight ``u_low`` macros and 0 for the ``u_high``
macros and for the tiles' 320 M4 pins. On the new floorplan each
``u_low`` macro moved six rows (1.620 um) up, which puts it on the
2.160 um grid that the tiles already use; the ``u_high`` macros stayed.
The change is commit ``cc232cc``.

2. Runs P27 to E18
==================

``make THREADS=8 top-place`` and ``make THREADS=8 top-route`` on commit
``cc232cc`` started from the top's synthesis of run P26 (the RTL and its
settings are unchanged, so synthesis and scan insertion were not run
again) and built the floorplan, grid, placement, stitch, clock tree
and route again.

- The grid stage printed one PDN-0110 warning, no via between M5 and M6
  at (104.230, 568.952) to (104.232, 569.120) um on VDD, a 2 nm sliver
  at the west macro column's edge in the channel between tile 3's two
  macros. P26's grid log was overwritten before it could be compared.
- Placement P27: setup +0.4 ps (P26 +10.4 ps), hold 10.8 ps, 49,306
  placed cells, 7,905.7 um2 of cells.
- Clock tree C34 (882 s): setup -24.0 ps at SS, TNS -35.9 ps, hold
  +3.6 ps at SS and -4.2 ps at FF, before the routing stage's repair
  (C33: +7.3, +9.4 and -3.4 ps). The worst path ran from tile 3's
  ``blk_in_ready`` pin to a band copy of a clock gate.
- Route R22 (6,865 s, 33.3 GB, eight threads): global route read setup
  -33.3 ps, hold -6.8 ps at SS and -6.1 ps at FF, and after its two hold
  rounds -33.3, -2.3 and -1.3 ps. The detailed router printed no
  DRT-0419 (1,001 such lines in R19, the message limit included) and no
  DRT-0206. Its passes ended with 13,790, 1,247, 704, 14, 1, 1 and 0
  violations: the top routed clean in seven iterations.
- Swap ECO E18 (``make THREADS=14 top-final``, its first stage, 179 s)
  read the routed top at setup -49.2 ps (TNS -1,108.2 ps), hold -2.7 ps
  at SS and -7.5 ps at FF, and swapped 1,041 cells to setup -22.4 ps
  (TNS -25.0 ps), hold +12.7 ps at SS and -4.4 ps at FF.

E18's worst path (a session by hand on its database and SPEF) runs from
tile 4's gate enable register in the north band down the spine to the
band 2 copy of a clock gate, ``_59430__b2r``: four buffers of the
placement's repair (``place30548`` to ``place30551``) carry the wire at
about 75 ps each, and every cell of the path is SLVT already, so no
swap is left on it.

3. Setup sizing in the hold buffer stage
========================================

The hold buffer stage routes the whole top again, so cells resized
ahead of it cost no further route. ``flow/eco_size.tcl``, sourced by
``flow/eco_hold.tcl`` after it has read the swap ECO's parasitics and
before its hold buffers, takes each path under the setup margin of the
top's ECO settings (``eco_size_setup_margin``, 10 ps) and tries each of
its buffers and inverters one drive up in the same flavour. A change
stands only where the path's endpoint gains 0.5 ps and no endpoint that
the cell reaches is left with hold slack both under 2 ps and lower
than before. The resized cells are legalised with the hold buffers,
every other cell locked, and their nets are routed again. The stage is
left out where the settings give no margin, so the tile's flow, which
has no hold buffer stage, is unchanged.

The first trial of the script, in a session by hand on E18's database,
aborted in the timer (``Properties::getProperty``) when a path object
was read after a cell had changed; the script now reads the paths in
whole before it changes any cell. The second trial, with a margin of
5 ps, resized six cells and read setup +5.3 ps at SS on E18's wires.

A first start of the hold buffer stage without the sizing (its detailed
route ten minutes into the first pass) was stopped to add it; the stage
was then run again from E18's database, and the swap ECO before it ran
again too, since its settings file had changed, with the same 1,041
swaps and figures.

4. Runs H7, E19 and E20
=======================

``make THREADS=14 top-final`` on commit ``cc4b575`` (the sizing and the
post stage's reserve were committed there after the runs below, with no
other change):

- Hold buffer stage H7 (3,512 s, 36.1 GB): the swap ECO's figures
  before it (setup -22.4 ps, hold +12.7 ps at SS and -4.4 ps at FF),
  then 12 sizing changes in its first round (11 cells; one inverter
  went up twice), one in each of the next two, and none in the fourth,
  to setup +7.5 ps on E18's wires. The changes were buffers of the
  placement's repair on the gate enable's wire (``place30548``,
  ``rebuffer35200``, ``place22280``), the inverter ahead of the clock
  gate (``_59350_``, INVx3 to INVx8 in four steps), and buffers and
  inverters on three input port paths into band 7's clock gate copies.
  Hold buffers: 125 at 120 endpoints in two rounds, none left. Every
  resized and new cell (136) was legalised with the rest locked (max
  displacement 5.0 um, none of the new cells moved), and the whole top
  was routed again: 13,834, 1,391, 845, 24, 1, 1 and 0 violations.
- Swap ECO E19 read H7's routing at setup +4.8 ps, hold +12.8 ps at SS
  and +1.2 ps at FF, and its setup round, working on paths under its
  15 ps target, swapped 219 cells, among them chains of hold buffers on
  the input port paths into the splitter, which took hold at FF to
  -6.8 ps; its hold rounds (105 swaps) did not bring it back, since a
  cell swapped for setup is not tried again. The round reads each
  candidate's hold slack before any swap, so five buffers in a row,
  each with 10 ps to spare, were swapped together.
- The top's post stage now passes a hold reserve of 30 ps to the swap
  ECO (``TOP_POST_HOLD_RESERVE`` in ``flow/backend.mk``). Run E20, from
  H7's database: 20 swaps for setup, 6 for slew and 91 for hold, 117 in
  all, to setup +4.8 ps (TNS 0), hold +12.8 ps at SS and +1.2 ps at FF.
  Sixteen drivers stayed over the flow's slew limit with no faster
  flavour. The final stage (fill, GDS, SPEF) followed.

The swap ECO's flaw stands in ``flow/eco.tcl``, which the tile's flow
shares: fixing it there changes the tile's stage inputs and would
rebuild the signed-off tile and with it the top. The reserve covers it
at the top's last round only.

5. Sign-off run S16 and the project's scripts
=============================================

``signoff run signoff/rfe_top.toml -j 10 --record`` on run E20's final
database, with no pending list, took about 4,000 s (its DRC alone
4,001 s of wall time, beside the scripts below) and ended::

   SIGNOFF PASS rfe_top: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

- slack: setup +4.8 ps at SS (tile 4's ``gate_enable`` register into
  ``_59430__b2r/ENA``, the path that the sizing worked on), hold
  +12.8 ps at SS and **+0.2 ps at FF** (the input port path
  ``s_axis_tdata[37]`` into ``u_splitter.spare[73]``); shift setup
  +571 ps at SS.
- clocks: slew 43.4 ps at TT; port registers' skew 25.7 ps at SS.
- electrical: no pin over; slew 255 ps at SS at worst.
- ir: 1.792% (VDD), 1.761% (VSS), estimates with the macros' assumed
  power.
- size: 35,554 cells, buffers and ties aside (38,502 after synthesis).
- drc: passed on 360 of the die's 1,800 windows; routing: 0 violations.
- power: 233.6 mW on sign-off's workload run at TT.

Its record check wrote 20 figures to ``runs/signoff.csv``.

The project's scripts on runs E20 and B15, through make, beside it:

=====================  ==========================================================
Script                 Result
=====================  ==========================================================
``flat-timing``        The first run failed: 37 drivers without parasitics
                       against its limit of 16. All 37 have no load (four
                       unloaded repair buffers in each tile of B15, five
                       unloaded clock buffers at the top). The script now
                       sorts unannotated drivers by load and holds the loaded
                       ones to 16 (0 here); ``flat-timing-bad`` (an empty tile
                       SPEF) still fails with ``nets without parasitics``.
                       Then FLAT TIMING PASS: setup +4.8 ps at SS between
                       registers, the input port paths +14.9 ps against the
                       top's own reference (-5.7 ps as the flat session sets
                       it); hold +1.5 ps at FF on ``s_axis_tdata[37]``
                       against the top's reference (+11.0 ps as read), +2.4 ps
                       between registers, +5.3 ps across a tile's edge.
``top-skew``           SKEW PASS. core_clk 62.2 ps (SS) and 50.4 ps (FF)
                       within the top, 76.8 ps and 54.1 ps across levels;
                       ring_clk 24.9 and 14.7 ps, across levels 53.2 and
                       31.8 ps.
``slvt-share``         8.40% of 515,405 cells (top 6.95% of 67,613, tile
                       8.62%), limit 32%.
``scan-sim-top``       SCAN SHIFT PASS, 84 chains of rfe_top, 2,174 cycles,
                       on E20's final netlist with the chain order file.
``gds-cover-top``      every wire and via shape of the database covered by the
                       GDS.
``power-top``          full load 216.34 mW at TT (top's own cells 46.25 mW,
                       one tile 21.26 mW), 4K video on two tiles 29.88 mW,
                       13.81% against 18%.
``ir-sum``             2.145% (tile 0.353% + top 1.792%), limit 2.4%.
``picture-top``        ``doc/images/top_routed.png`` drawn again.
``handoff``            passes on E20 and B15: the top's LEF and Liberty per
                       corner (one session a corner), both levels' databases,
                       GDS, netlists, SPEFs and the tile's pin order, and the
                       stand-alone SDCs of each level, mode and corner, which
                       agree with the project's SDC to 0.000 ps (top: 8,805
                       figures in func, 4,789 in shift; tile: 1,949 and 1,269).
=====================  ==========================================================

6. Open
=======

- Hold at FF has 0.2 ps to spare in sign-off, on an input port path
  into the splitter's spare entry; the hold stage's general margin is
  2 ps, and the final swap round ended at +1.2 ps on the flow's own
  extraction.
- The swap ECO's setup round judges all its cells on their slack
  before any swap (section 4); only the top's last round is covered.
- Why the router could not join two of the eight off-track clock pins
  in R19 to R21, and joined the other six, was not found; with every
  pin on a track the question no longer arises in this floorplan.
- The PDN-0110 warning of the grid stage (section 2) was not compared
  with P26's.
