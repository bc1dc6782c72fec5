.. ======================================================================
.. top_route_third.rst  Runs B12, P13, C18, R6, E5 and S6
.. ======================================================================

##########################################################
Runs P13 to S6: the top on the routed tile's views
##########################################################

1. Input
========

Both levels were rebuilt from an empty build folder. The tile (run B12,
``make THREADS=10 tile-final-views``) reproduced run B11 exactly: its
whole sign-off run ended in SIGNOFF PASS with 28 checks, and the record
check found every figure of run B11 unchanged (setup +16.9 ps, hold
+1.9 ps, 19.18 mW).

The top was then built with ``make THREADS=8 top-cts`` and ``make
THREADS=14 top-final`` on these changes against run S5:

- the floorplan, power grid and placement read the routed tile's views,
  as the clock tree and routing already did, so that the layout holds
  the abstract that sign-off compares with the tile's GDS;
- a setup false path in func to the core chains' scan outputs, which
  the tester samples only in shift (integration notes, section 2);
- a hold repair of the reset ports in shift, at the end of the clock
  tree stage;
- a slew limit of 280 ps for the top's own repairs, below the Liberty's
  320 ps, read by the SDC from the flow's settings only.

2. Reset ports in shift
=======================

In shift each reset port is an input of its own clock, timed from the
registers' mean clock arrival. Its removal check at the synchronizer's
flops takes the early-derated launch clock against the late-derated
capture clock with no common path to credit, so one buffer from the port
missed by about 120 ps. A script on the trial clock tree database showed
the path:

.. code-block:: text

     764.9  764.9   clock network delay (propagated)
              795.8 ^ u_core_reset.stage[0]$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_L)
     880.4  880.4   clock network delay (propagated)
      29.1  917.4   library removal time
            -121.6   slack (VIOLATED)

The clock tree stage now lifts the func false path from these ports,
applies the shift mode's case analysis and minimum input delays, repairs
hold with a margin of 30 ps and restores the func constraints:

.. code-block:: text

   Reset ports in shift: hold -122.6 ps (SS), -87.0 ps (FF)
   [INFO RSZ-0032] Inserted 257 hold buffers.
   Reset ports in shift after repair: hold 70.1 ps (SS), 30.1 ps (FF)

Sign-off then read +98.6 ps of hold slack at SS in shift at these flops.

3. Stages
=========

The figures of each stage are listed below, at SS unless marked.

==============  ==========================================================
Run             Result
==============  ==========================================================
P13 placement   setup -371.2 ps (TNS -629,361.8 ps), hold +11.5 ps,
                48,188 cells, 7,793.6 um2
C18 clock tree  balanced tree: setup -661.6 ps, hold -91.1 ps (SS),
                -67.8 ps (FF); 14,456 hold buffers and 257 for the reset
                ports; after repair setup -510.2 ps, hold +14.2 ps (SS),
                +5.9 ps (FF); 12,100 registers at a mean of 763.3 ps, root
                means 743.9 to 787.5 ps, tile pins 344.9 to 348.5 ps ahead
R6 routing      global route without overflow (M3 41.6%, M5 38.5%);
                after repair setup -459.6 ps, hold +19.4 ps (SS), +8.7 ps
                (FF); detailed route 0 violations in 36.5 minutes, stage
                67 minutes at 35.5 GB
E5 ECO          routed setup -421.1 ps, hold +11.2 ps (SS), +2.1 ps (FF);
                174 setup swaps to -411.0 ps; 55 slew swaps, 20 drivers
                left over the flow's 280 ps limit
==============  ==========================================================

4. Setup
========

The ready paths set the miss, as at placement (record
``top_stream_fence.rst``). The worst sign-off path runs from
``m_axis_tready[7]`` at the north edge to a stream gate's copy in the
north band, through the enable logic halfway down the spine:

.. code-block:: text

     0.5500    1.3515 v input external delay
               1.5860 v place20221/Y (BUFx12f_ASAP7_75t_SL)
               1.6270 ^ _62899_/Y (NOR2x2_ASAP7_75t_SL)
               1.9613 v _63558__b7r/ENA (ICGx4_ASAP7_75t_L)
               1.6182 ^ _63558__b7r/CLK (ICGx4_ASAP7_75t_L)
     -0.0514   1.5368   library setup time
               -0.4245   slack (VIOLATED)

The gate copy's clock comes 183 ps ahead of the registers' mean arrival,
from which the port's budget counts, so the enable has about 150 ps from
the port. With the enable logic beside the port the path would meet.

5. Sign-off (run S6)
====================

``signoff run signoff/rfe_top.toml -j 6`` ran on the routed top with
only CI beside it. A first start at ``-j 8`` beside CI's function steps
was ended by the kernel for lack of memory after the placement check.

.. code-block:: text

   SIGNOFF FAIL rfe_top (not signed off): 24 passed; failed: macros, lvs,
   record; open: slack, clocks, electrical

- slack: func setup -0.424 ns at SS, -0.279 ns at TT and -0.199 ns at FF,
  all on the ready paths (section 4); hold is met in both modes at every
  corner, and the reset synchronizers read +98.6 ps in shift.
- clocks: clock slew 117.1 ps at TT at ``u_ring_reset.stage[0]``, 21 of
  12,468 clock pins over 60 ps; port skew passes. The tree builder put
  the ring reset synchronizer's two flops, at y = 11 um by the reset
  port, on a leaf of ring_clk's single band whose buffer stands at
  y = 134 um, with other sinks up to y = 152 um (read from the routed
  database). The core reset synchronizer has a leaf of its own beside it.
- electrical: 10 pins over 320 ps, worst ``place20344/A`` at 0.459 ns at
  SS.
- lvs and macros passed every item but failed on their pending rows,
  which nothing fails under any more: the short inside tile 7 and the
  abstract difference were both gone once the top was placed with the
  routed tile's abstract. The rows were removed after the run.
- record failed on six figures that changed since the recorded run (setup
  -0.769 to -0.424 ns, hold -0.589 to +0.002 ns, cell area, wire length,
  exceptions 11 to 12 with the scan outputs' false path). The run was not
  recorded.
- drc passed on 355 windows (3,948 s); ir passed, and the IR sum of both
  levels is 2.334% against 2.4% (``make ir-sum``).

6. Project scripts
==================

============================  ==============================================================
Script                        Result
============================  ==============================================================
``make top-skew``             top registers within 58.4 ps (core_clk) and 46.0 ps (ring_clk)
                              at SS; across levels 184.1 ps (core_clk) and 57.5 ps
                              (ring_clk) against 100 ps
``make tile-skew``            162.2 ps (core_clk, SS) against 80 ps, as in run B11
``make flat-timing``          setup -453.8 ps at SS, hold +13.1 ps (SS) and +1.9 ps (FF);
                              across the tile's edge -318.6 ps, tile 3's parser to the
                              splitter's buffer
``make slvt-share``           8.71% of 514,193 standard cells (limit 32%)
``make power-tile``           full load 21.225 mW, standby 3.63% of it (limit 12%)
``make power-top``            full load 205.574 mW (top's own cells 35.776 mW), 4K video on
                              two tiles 27.626 mW, 13.44% of full load (limit 18%)
``make ir-sum``               tile 0.342% and top 1.992%, sum 2.334% (limit 2.4%)
============================  ==============================================================

The scan shift simulations pass through the tile's 9 chains (2,174
cycles) and the top's 84 (2,206 cycles) on the final netlists (``make
scan-sim-tile scan-sim-top``), and every wire and via shape of both
databases is covered by its GDS (``make gds-cover-tile gds-cover-top``).
