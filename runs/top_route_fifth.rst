.. ======================================================================
.. top_route_fifth.rst  Runs P17 to S8, the top on the balanced tile
.. ======================================================================

##################################################
Runs P17 to S8: the top on the tile of run B13
##################################################

1. Input
========

Run S7 failed size (39,559 cells against 39,000), IR drop (2.056% on VSS
against 2.0%), electrical (10 pins over 320 ps) and clock slew (64.2 ps
against 60 ps), and missed setup by 6.4 ps. The skew across levels was
175.8 ps against 100 ps, 166.6 ps of it inside the tile of run B12.

The top was rebuilt from synthesis with ``make THREADS=8 top-final`` on
the tile of run B13 (balanced clock tree, record
``tile_clock_balance.rst``), whose abstract differs from run B12's.

2. Changes
==========

==================  ====================================================
Change              Reason and figure
==================  ====================================================
Splitter buffers    RTL change after the freeze, from the size report of
                    run S7 (``39559 cells (at most 39000)``). Each tile
                    keeps one beat buffer; the second entry of each tile
                    (2,048 flip-flops) gives way to one parking entry
                    that the tiles share. A beat goes to its tile's
                    buffer when that is free, else to the parking entry;
                    with the parking entry full, a beat goes only to an
                    empty buffer of another tile, so ``can_push`` stays a
                    function of registers.
Flow slew limit     280 to 220 ps: the long nets of run S7 reached 1.5
                    times their estimated slew once extracted.
Clock leaf reach    80 to 45 um: tile 6's leaf reached 64.2 ps of clock
                    slew at registers 50 um from its buffer (run S7).
Halo macros' grid   M6 straps over the halo macros at 2.7 um in place of
                    5.4 um: the worst macro's drop was 14.4 mV against
                    3.5 mV at the cells beside it (run S7).
==================  ====================================================

Two variants of the splitter were simulated with the top's bench
(``signoff run signoff/rfe_top.toml --only bench``) before the one
above:

==========================================  ====================
Variant                                     bench_block_cycles
==========================================  ====================
two entries a tile (run S7)                 19.25
one entry a tile, beat only into an empty   20.6 (goal: at most 20)
buffer
one entry a tile, shared parking entry,     19.99
link stopped while it is full
as above, beats to empty buffers of other   19.42
tiles while it is full (kept)
==========================================  ====================

The synthesised top then held 36,872 cells, buffers and ties aside
(``signoff run ... --only size``), and 11,715 registers. The function
checks (``--only lock,design,bench,mutants,coverage``) and the unit
benches (``tb/unit/top/run.sh``) passed on the new RTL before the build
was started.

3. Stages
=========

The figures of each stage are listed below, at SS unless marked.

==============  ==========================================================
Run             Result
==============  ==========================================================
P17 placement   setup +48.2 ps (TNS 0.0 ps), hold +11.0 ps, 51,506 cells,
                8,031.8 um2
C22 clock tree  balanced tree: setup -170.5 ps, hold -110.9 ps (SS),
                -91.3 ps (FF); 12,609 hold buffers and 227 for the reset
                ports; at the stage's end setup -40.9 ps (TNS -186.2 ps),
                hold -1.9 ps (SS), -12.0 ps (FF)
R8 routing      global route without overflow (M3 42.4%, M5 39.3%);
                setup -30.4 ps, hold +17.6 ps (SS), +4.9 ps (FF) after
                repair; detailed route 0 violations, stage 75.6 minutes at
                33.7 GB on eight threads; routed setup -52.6 ps (TNS
                -177.1 ps), hold +7.6 ps (SS), -5.2 ps (FF)
E7 ECO          612 threshold swaps to setup -30.9 ps (TNS -30.9 ps),
                hold +7.6 ps (SS), +0.1 ps (FF); five drivers left over
                the flow's 220 ps slew limit with no faster flavour
==============  ==========================================================

4. Sign-off (run S8)
====================

``signoff run signoff/rfe_top.toml -j 6`` ran on the routed top of run
E7 in 56 minutes.

.. code-block:: text

   SIGNOFF FAIL rfe_top (not signed off): 24 passed; failed: ir, electrical,
   levels, record; open: slack, clocks

- slack: func setup -33.6 ps at SS at one endpoint,
  ``s_axis_tdata[58]`` to ``u_splitter.head[94]``; hold -0.8 ps at FF
  at one endpoint, ``s_axis_tdata[255]`` to ``u_splitter.spare[291]``, in
  both modes. Both are input-port paths into the splitter's input slice.
  The ECO's own timing read -30.9 ps.
- clocks: clock slew 96.2 ps at TT at ``g_tile[7].halo_wr_ready``, 1 of
  11,715 clock pins over 60 ps. Read from the routed database, that pin
  and tile 7's low halo macro hang directly on a clock gate copy
  (``g_tile7.u_clock_gate.u_icg_b1r``, at y = 118.8 um) with no buffer;
  the register stands 25 um and the macro 60 um from the gate. The step
  that gives far registers a buffer of their own looks only at leaves
  driven by buffers, not by gates.
- electrical and ir: failed only on their pending rows, which had nothing
  left under them: no pin over the slew limit, and VSS drop 1.756% (VDD
  1.371%). The IR figure of this run does not hold the tiles' power,
  because the tile's own run in ``build/signoff/rfe_tile`` was then run
  B12's, which had not judged this tile GDS; section 5 gives the rerun.
- levels: failed for the same reason, ``rfe_tile: no run of its own has
  judged this GDS``. With run B13's own sign-off output in its place,
  ``--only levels`` passed.
- record failed on figures changed since the recorded run; the run was
  not recorded.
- size (36,872 cells), crossings, lvs, drc (0 markers, 3,382 s), gatesim,
  equiv, rtl, bench (15 of 15, bench_block_cycles 19.42), coverage
  (96.97% lines, 96.53% branches) and mutants (29 of 30, 17 of 20; the
  same four tile survivors as run S7, record ``top_mutant_tests.rst``)
  passed.

5. Power and IR with the tile's own run
=======================================

After run S8, run B13's own sign-off output (made on branch ``tileskew``
on this very tile GDS, whose digest its report names) took the place of
run B12's in ``build/signoff/rfe_tile``, and ``signoff run
signoff/rfe_top.toml --only power,ir,levels -j 4`` ran on the same
routed top:

.. code-block:: text

   PASS  power        4 of 4 items passed, 248 s
   FAIL  ir           2 of 3 items passed, 579 s
           fail pending/*: nothing fails under the pending row rfe_top:ir: remove the row
   PASS  levels       1 of 1 items passed, 0 s
   figures: power_mw=232.67

- power 232.7 mW at TT on the workload, of which 213.7 mW in the macros
  and tiles (79.5 mW and 60.5 mW in run S8, without the tiles).
- ir: VSS 1.828% (12.8 mV at ``g_tile[3].u_halo_ram.u_high``), VDD
  1.790% (12.5 mV inside tile 7), against 2.0%; 2.056% in run S7 on the
  same tiles' power.
- ``scripts/ir_sum.py`` with this report and the tile's: tile 0.341%,
  top 1.828%, sum 2.169% against 2.4%, a pass.

6. Project scripts
==================

============================  ==============================================================
Script                        Result
============================  ==============================================================
``make top-skew``             top registers within 85.2 ps (core_clk) and 53.3 ps (ring_clk)
                              at SS; across levels 97.8 ps (core_clk) and 66.2 ps (ring_clk)
                              at SS, 64.2 ps and 43.4 ps at FF, against 100 ps: SKEW PASS
``make flat-timing``          setup -50.6 ps at SS (TNS -132.9 ps); across the tile's edge
                              +1.7 ps; hold +7.6 ps (SS) and +1.6 ps (FF): FLAT TIMING FAIL.
                              The worst path does not cross the tile's edge; it was not
                              read further in this pass
``make slvt-share``           8.97% of 515,467 standard cells (limit 32%)
``make scan-sim-top``         84 chains pass, 2,174 cycles
``make gds-cover-top``        every wire and via shape of the database is in its GDS
``make ir-sum``               run with the rerun's report in place of S8's (section 5):
                              2.169%, a pass
``make power-top``            full load 216.552 mW (top's own cells 47.032 mW, one tile
                              21.190 mW); 4K video on two tiles 30.237 mW, 13.96% of full
                              load (limit 18%): POWER PASS
============================  ==============================================================

7. Not done
===========

The top's own cells draw 47.0 mW at full load against 44.1 mW in run R7,
with 1,817 fewer registers. The parking entry's data register loads the
head beat in every cycle while it is empty, since its enable is the
inverse of its valid flag alone; an enable that also asks for a routed
beat whose buffer is busy would spare that switching, at the cost of the
ready path's depth. This was found by reading the RTL after the power
figure, not measured apart.

No ECO round followed run S8. The setup miss sits on an input port's path
into the splitter's input slice, and the clock slew on a gate copy's
unbuffered leaf, which the clock tree stage's far-register step does not
treat; both need a flow change and a new clock tree and route, which did
not fit in this pass.
