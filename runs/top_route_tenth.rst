.. ======================================================================
.. top_route_tenth.rst  Runs E14 to S15, hold after the tiles
.. ======================================================================

#################################################
Runs E14 to S15: hold after the tiles
#################################################

1. Input
========

Sign-off run S14 (record ``top_route_ninth.rst``) passed at the top,
with hold +1.9 ps at FF. Flat timing of both netlists with each level's
SPEF (``make flat-timing`` on runs B13 and E13) missed hold at FF by up
to 2.2 ps on five tile output paths wired straight to the top's
registers beside them: tile 3's ``pix_out_data[90]`` and ``[114]``, and
tile 4's ``[80]``, ``[89]`` and ``[100]``. No hold buffer stood on any
of the five: the hold stage of run H4 had read each of them over its
10 ps margin on the swap ECO's parasitics, and after the whole top was
routed again the top's timing on the tile's view read them at +5.2 to
+7.6 ps at FF.

Runs E14 to H5 were made with the tile's views and GDS of run B13
held, through make on 14 threads; the rebuild of section 6 made every
stage of both levels again from an empty build folder.

2. Why flat timing reads these paths lower
==========================================

Probes on E13's final top and B13's tile at FF (OpenROAD and sta, by
hand), on tile 3's ``pix_out_data[90]`` into the skid entry beside it:

=====================================================  ==========
Reading                                                ps
=====================================================  ==========
Top on the tile's view: the tile's clock pin           274.72
Top on the tile's view: the output pin (arc 249.80)    524.51
Flat netlist: the same output pin's driver             516.02
Hold slack, top on the tile's view                     +5.15
Hold slack, flat netlist                               -2.16
Tile alone, early path to the port (4.16 fF, 0.95)     235.32
Tile alone, late path to the port (4.16 fF, 1.05)      272.90
Tile's FF view, its one table at 4.16 fF (fall)        259.71
=====================================================  ==========

The tile's Liberty view carries one table for each output arc, and it
is the late path's delay without its derate (272.90 / 1.05 = 259.90
against 259.71 in the table). The top takes that table for early paths
too and derates it by 0.95, while the tile's own early path reads
235.32 / 0.95 = 247.71 before its derate, about 12 ps less at the same
load. The top therefore reads the tile's output paths late at hold by
some 8 ps at FF, which is the 7.3 to 7.8 ps that flat timing found on
the five paths. OpenSTA's model writer (``write_timing_model``, read in
its source, ``search/MakeTimingModel.cc``) works so: it sets the
derates aside while it runs, and builds each clock-to-output table from
the late arrival alone; it has no option for early tables. The same
session with both corners loaded, as the ECO stages load them, read
the same +5.15 ps at FF as the session with the FF views alone, so the
corners do not mix in these stages.

A probe on run B14's tile alone at FF with its SPEF and the derates
removed (``unset_timing_derate``; OpenSTA by hand) read the late and
early arrival at each of the 186 output ports. The late one matches
the view's table (``pix_out_data[90]``: 259.91 ps fall); the early one
lies below it by, at the worst of rise and fall:

====================================  =====  ==========  ==========
Outputs                               Count  Median ps   Range ps
====================================  =====  ==========  ==========
``pix_out_data``, ``pix_out_last``    121    11.6        11.3 to 12.2
``halo_wr_data``, ``halo_wr_last``    41     10.8        10.1 to 11.3
``scan_out``                          9      12.3        5.1 to 13.6
``ring_out_data``                     8      4.8         4.5 to 5.0
``tile_idle``                         1      6.9
``halo_rd_ready``                     1      49.6
``halo_wr_valid``                     1      62.4
``ring_out_valid``                    1      69.0
``halo_rd_restart``                   1      77.3
``pix_out_valid``                     1      86.2
``blk_in_ready``                      1      116.7
====================================  =====  ==========  ==========

The single-bit flags' early paths are far shorter than their late
ones, so the top reads their hold on the view up to about 117 ps late. Flat timing on runs B13 and E13
found no hold miss on them, but the top's own timing on the view does
not show how much of their hold slack is real.

A view with its own early tables, read for the top's early paths, would
close the gap at its source; it would change every stage of the top
from placement on and was not made. The changes below hold the top's
paths after a tile's output pin to margins that cover the gap.

3. Changes
==========

=======================================  ==============================================================
File                                     Change
=======================================  ==============================================================
``flow/config/rfe_top_eco.tcl``          Hold margin after a tile's output pin 16 ps at the hold
                                         buffer stage (10 ps before); the swap ECO's own margin after
                                         a tile's output pin, 10 ps (``eco_block_hold_margin``).
``flow/eco_hold.tcl``                    Endpoints under the general margin and endpoints of paths
                                         through a tile's output pin under the block margin are asked
                                         for apart, so that the top's own endpoints cannot fill the
                                         count of paths.
``flow/eco.tcl``                         With ``eco_block_hold_margin``, the register that captures a
                                         path from a tile's output pin takes the next slower flavour
                                         while the path stands under the margin; the swap is kept only
                                         where the endpoint's hold slack rises and the register's
                                         outputs keep the setup reserve. At tile 3's
                                         ``skid_data[90]`` an RVT register in place of the LVT one
                                         raised hold by 2.1 ps; at tile 3's ``main_data[114]``, behind
                                         an OA21, it lowered it by 1.6 ps (probe). The figures after
                                         the swaps come from timing computed again in whole (run E14).
=======================================  ==============================================================

The tile's stages are unchanged: the tile's settings give neither
block margin, and the tile has no hardened block.

4. Runs E14 and E15: the swap ECO with the block hold pass
==========================================================

Both ran through make on 14 threads on run R16's routing, since the
settings and ``eco.tcl`` changed.

Run E14 printed setup -1,649.2 ps after its swaps, where a fresh session
on the database that it wrote read +14.8 ps: the timing kept in the
session through the swaps of registers behind a tile's output pin was
stale. Its hold stage was stopped at its start. ``eco.tcl`` now computes
the timing again in whole before its last figures (commit ``731833f``).

Run E15 is the swap ECO again with that change. It swapped 822 cells:
the 666 of run E10 (setup, slew and hold rounds, with the same figures)
and 156 registers from LVT to RVT in the block hold pass. That pass
found 160 endpoints of paths from a tile's output pin under its 10 ps
margin; 114 stood under it after the swaps. E15 ended at setup +14.8 ps
(SS), hold +12.2 ps (SS) and -5.0 ps (FF), against -5.8 ps at FF in E10.

5. Run H5: the hold stage with the block margin
===============================================

Run H5 is the hold stage through make on 14 threads on E15's database.
It put 415 buffers at 299 endpoints in three rounds (292, 111 and 12
buffers): 273 of the endpoints are skid entry data registers, 110 SRAM
write data pins, 27 main entry data registers, the rest a few busy,
ready and valid flags and scan inputs. Setup at the buffered endpoints
stood at 48.9 ps or more. H4 had put 204 buffers at 168 endpoints.

It then routed the whole top again:

=========  ==========  ==========
Iteration  Violations  Minutes
=========  ==========  ==========
0          13,865      27.4
1          1,290       40.4
=========  ==========  ==========

at up to 34.9 GB. A machine stop ended the run in the route's second
iteration or later, and the build folder did not survive it, so no
figure after the route exists, and runs E13, H4 and S14 can no longer
be read from a database. Their figures stand in record
``top_route_ninth.rst``.

6. The rebuild from an empty build folder
=========================================

On a new machine with an empty build folder, make rebuilt both levels
from the committed files on commit ``731833f``:

- ``make THREADS=8 tile-final tile-final-views`` (run B14), the first
  tile route with the route stage of commits ``9d331ce`` and
  ``cd9eda3``. The clock tree stage printed run B13's figures before
  repair (setup -302.2 ps, hold -67.6 ps and -55.3 ps), the route
  stage its routed figures (setup -4.2 ps, hold -2.4 ps and -3.6 ps, no
  violation) in 2,943 s at 19.5 GB, and the ECO B13's 196 swaps to
  setup +16.2 ps, hold +2.1 ps (SS) and +0.5 ps (FF). The tile's
  commands are unchanged by those commits, as expected, and its route
  takes 49 minutes on eight threads, not the two hours once estimated.
- ``make THREADS=8 top-cts`` then printed run P24's cell area
  (7,972.2 um2) and run C31's figures before repair (setup +7.2 ps,
  hold +16.4 ps and +2.1 ps), and ``make THREADS=8 top-route`` (run
  R18) the global route of run R17 (setup -26.0 ps, hold +15.4 ps and
  -2.5 ps at FF; +0.1 ps at FF after the second hold round). Its
  detailed route reached one violation in its tenth reported pass and
  kept it to its last, the 57th iteration (1 h 9 min in all); the
  routed top read run R16's figures (setup -38.1 ps, TNS -43.8 ps,
  hold +1.0 ps and -12.6 ps, the one M2 spacing violation), with the stage at 4,566 s and 34.1 GB,
  where R16's took 10,813 s on the earlier machine.
- ``make THREADS=14 top-eco`` (run E16) printed E15's swaps and figures
  (822 cells; setup +14.8 ps, hold +12.2 ps and -5.0 ps) in 112 s.
- ``make THREADS=14 top-hold`` (run H6) put H5's 415 buffers at the
  same 299 endpoints, in the same three rounds, and routed the whole top
  again: 13,865 violations after the 0th iteration and 1,290 after the
  1st, as in H5, then 458 after the 2nd and 17 after the 3rd, and one
  from the eighth reported pass on, which stood to the end. The detailed route took 42 minutes,
  the stage 2,702 s at 36.3 GB (H4's took 7,983 s on the earlier machine).
- ``make THREADS=14 top-final``: the swap ECO once more (run E17) read
  H6's routing at setup +14.8 ps, hold +11.7 ps (SS) and +2.3 ps (FF),
  against -0.9 ps at FF in E13 before its swaps. It swapped 21 cells for
  setup, 2 for slew and 53 for hold, 76 in all, to setup +15.0 ps (TNS
  0), hold +12.8 ps (SS) and +2.3 ps (FF); five drivers stayed over the
  flow's slew limit with no faster flavour. Its hold rounds printed
  setup -1,569.2 and -1,574.3 ps between swaps and +15.0 ps after the
  last, the figure kept in the session that run E10 showed too (record
  ``top_route_eighth.rst``); the final figures come from timing computed
  in whole. The final stage (fill, GDS, SPEF) took 278 s.

7. Flat timing and the project's scripts on runs B14 and E17
=============================================================

Run beside sign-off run S15, each through make on four threads:

=====================  ==========================================================
Script                 Result
=====================  ==========================================================
``flat-timing``        FLAT TIMING PASS. Setup +1.0 ps at SS between registers
                       (+1.8 ps on E13), the port paths +11.1 ps against the
                       top's own reference (-2.2 ps as the flat session sets
                       it); hold +12.8 ps at SS and **+2.4 ps at FF**, across a
                       tile's edge +5.6 ps at FF (tile 3's ``pix_out_data[108]``
                       into the main entry beside it), where E13 read -2.2 ps.
                       862 s.
``top-skew``           SKEW PASS. core_clk 76.3 ps (SS) and 65.0 ps (FF) within
                       the top, 92.8 ps and 75.8 ps across levels; ring_clk
                       44.9 and 10.4 ps, across levels 48.9 and 17.6 ps;
                       within a tile 62.1 ps (SS), bound 80 ps.
``slvt-share``         8.89% of 515,186 cells (top 9.76% of 68,042, tile 8.76%),
                       limit 32%.
``scan-sim-top``       SCAN SHIFT PASS, 84 chains of rfe_top, 2,174 cycles.
``gds-cover-top``      every wire and via shape of the database covered by the
                       GDS.
``power-top``          full load 215.62 mW at TT (top's own cells 46.10 mW, one
                       tile 21.19 mW), 4K video on two tiles 29.87 mW, 13.85%
                       against 18%. 1,571 s.
=====================  ==========================================================


The tile's whole sign-off run on B14 (``signoff run
signoff/rfe_tile.toml -j 4``, beside the top's route) ended in SIGNOFF
PASS, 28 passed, with B13's figures (setup +16.2 ps, hold +3.1 ps, cell
area 7,854.7 um2, 19.147 mW), and its record check passed against the
recorded figures. The project's tile scripts on B14 printed B13's
figures: ``make tile-skew`` 47.5 ps (SS) and 43.7 ps (FF) on core_clk,
``scan-sim-tile`` 9 chains in 2,174 cycles, ``gds-cover-tile`` no
uncovered shape, ``power-tile`` 21.190 mW at full load and 0.744 mW in
standby (3.51%).

8. Sign-off run S15
===================

``signoff run signoff/rfe_top.toml -j 10 --record`` on run E17's final
database, with the pending list of commit ``731833f`` (the one project
row ``flat_timing``), took 2,363 s and ended::

   SIGNOFF PASS rfe_top: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

- slack: setup +12.9 ps at SS (the input port path ``s_axis_tdata[235]``
  into the splitter's ``head[271]``; +9.0 ps in S14), hold +12.8 ps at
  SS and +2.4 ps at FF (tile 3's ``slice_data[8]`` into the SI pin of
  ``slice_data[17]``; +1.9 ps in S14), the same in shift.
- clocks: slew 47.7 ps at TT (limit 60), port registers' skew 37.4 ps
  at SS (bound 50).
- electrical: no pin over; 281 ps of slew at worst at SS.
- ir: 1.835% (VSS) and 1.799% (VDD), limit 2%.
- routing: 0 violations, 0 opens, 0 shorts; drc: the deck on 355 of
  the die's 1,775 windows.
- size: 36,872 cells, buffers and ties aside (limit 39,000); cell area
  9,663.9 um2 (9,648.5 in S14); power 232.3 mW at TT.
- mutants: 29 of 30 and 17 of 20, the same four survivors as in S14;
  coverage 96.97% of lines and 96.53% of branches.
- record: the run's 20 figures were written to ``runs/signoff.csv``.

``make ir-sum`` then read 0.341% for the tile (B14's sign-off run) and
1.835% for the top, 2.176% in all against 2.4%.

With flat timing met, the ``flat_timing`` row was removed from the
pending list, which is now empty.

9. Stage reports: each mode in a session of its own
====================================================

``make top-reports`` on R18 printed shift setup -4,838.1 ps at SS
(TNS -3,019,674 ps) on the routed top, where sign-off run S15 read
+818 ps. A probe that read the shift constraints alone on the same
database and SPEF read +818.2 ps, on the path under a maximum delay from
``u_ring_node.g_reg[0].g_rw.hold[1]`` into ``config_core[1]``, as
sign-off does; the mixed session's worst path was not read.
``flow/report.tcl`` read the shift SDC after the
func SDC in one session, and ``read_sdc`` adds to what is already read.
It now reads each mode in a session of its own (the func session starts
the shift one, which reads its SPEF). The reports of the tile (B14) and
the top (C32, R18) then read, in ps:

==================  ======  ======  ======  ======  ======  ======
Report              func    func    func    shift   shift   shift
                    setup   TNS     hold    setup   TNS     hold
==================  ======  ======  ======  ======  ======  ======
tile, tree, SS      10.3    0.0     0.4     816.7   0.0     34.1
tile, tree, FF      280.9   0.0     5.1     907.4   0.0     10.9
tile, routed, SS    -4.2    -4.5    -2.4    815.7   0.0     31.4
tile, routed, FF    283.0   0.0     -3.6    906.7   0.0     9.9
top, tree, SS       6.1     0.0     16.4    818.3   0.0     64.8
top, tree, FF       176.1   0.0     2.1     909.6   0.0     23.4
top, routed, SS     -38.1   -43.8   1.0     818.2   0.0     58.1
top, routed, FF     164.2   0.0     -12.6   909.4   0.0     21.5
==================  ======  ======  ======  ======  ======  ======

The func figures are as before the change, since func was read first;
the routed ones are before the swap ECO, which mends them (E16).

10. Open
========

- The tile's view is built from the late arrival alone, and the top's
  own timing reads the early paths from the tile's output pins 10 to
  12 ps late on data outputs and up to 117 ps late on single-bit flags
  (section 2). The 16 ps margin of the hold stage covers the data
  paths, and flat timing finds the flags' hold met, but the top's own
  hold figures on those pins stay optimistic. An early view of the
  tile, read by the top for its early paths, was not made.
- The swap ECO's figures between its rounds come from the timing kept
  in the session and read setup some 1,570 ps low after some swaps
  (E14, E17, and E10 before); its final figures are computed again in
  whole. The cause was not found.
- Both detailed routes of the top end at the one M2 spacing violation
  that stands since run R13.
