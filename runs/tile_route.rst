.. ======================================================================
.. tile_route.rst  Run B2, tile stitched, clock tree, routed and streamed
.. ======================================================================

##########################################
Run B2: tile from placement to GDS
##########################################

1. Input
========

Run B2 took a tile placement with nine scan ports (worst slack +43.8 ps,
hold 12.2 ps, 48,326 cells, all at SS on placement parasitics) through
every back end stage with the committed settings. The stages were run
one after the other on a copy of that database, six threads each, so
that a placement run in progress could not overwrite their input.

2. Stitching and scan shift
===========================

The stitch stage built eight core chains of 1,098 and 1,099 flops and
one ring chain of 161 flops, moved the SE pins of 230 clock gates to
scan_en and removed 240 tie cells. repair_design added 17 buffers on six
new scan nets. The scan shift testbench passed on the stitched netlist.

.. code-block:: text

   chain 8: length 161, parity 1, 2046 bits checked
   SCAN SHIFT PASS: 9 chains, 2206 cycles

3. Clock tree
=============

The clock tree stage took 548 s. Its repair session loads SS and FF
together. Most of the hold endpoints were SI pins, whose only delay is
the wire from the previous flop.

=============================  =======  ==========  ===========  ===========
Step                           Buffers  Setup (ps)  Hold SS      Hold FF
=============================  =======  ==========  ===========  ===========
Tree built                     0        -74.9       -85.6        -62.1
Setup repair                   8        +13.3
Hold repair                    5,989
Setup repair, no removal       0        +12.0
Hold repair                    139      +12.0       16.8         10.0
=============================  =======  ==========  ===========  ===========

The reports of the clock tree database, one corner a session on
placement parasitics, are listed below.

==================  ========  ========
Figure (ps)         SS        FF
==================  ========  ========
func setup          12.0      283.0
func hold           19.5      10.0
shift setup         -3,586.7  -3,329.3
shift hold          38.3      8.3
==================  ========  ========

The shift setup miss is a constraint fault, not a timing one. The
ring chain runs from ``scan_in[8]`` to ``scan_out[8]``, and the tile's
constraints time every scan port on core_clk. In shift mode the port's
path into ``u_ring_node.ring_reset_n/SI`` is then bounded by the 1,000 ps
core-to-ring maximum delay after a 4,000 ps input delay.

.. code-block:: text

   Startpoint: scan_in[8] (input port clocked by core_clk)
   Endpoint: u_ring_node.ring_reset_n$_DFF_P_
             (rising edge-triggered flip-flop clocked by ring_clk)
          -3585.6   slack (VIOLATED)

The tile's constraints have since been changed to time the ring chain's
ports on ring_clk, as its flops are. Run B2 predates that change.

4. Routing
==========

Global routing finished without overflow. Setup on global route
parasitics was -45.7 ps at SS, and hold repair added 100 buffers.

.. code-block:: text

   Total          1565607        445233           28.44%             0 /  0 /  0
   Global route: setup -45.7 ps (SS), hold 13.8 ps (SS), 7.2 ps (FF)
   After repair: setup -45.7 ps (SS), hold 14.8 ps (SS), 7.9 ps (FF)

The run table gives these global route figures, with propagated clocks
and hold at SS. Its area counts the standard cells of the global route
database, before that hold repair and without taps. TNS was not
reported at this stage.

5. Open items
=============

The first detailed routing iteration took 61 minutes on six
threads and ended with 14,667 violations, which the later iterations must
clear.

.. code-block:: text

   Completing 100% with 9519 violations.
   [INFO DRT-0199]   Number of violations = 14667.
   [INFO DRT-0195] Start 1st optimization iteration.

Detailed routing had not finished when this record was written, so run
B2 has no DRC count, fill, GDS, routed views, extracted timing or routed
skew yet. The tile views
that the top reads still come from placement, and the top was placed on
an abstract of 82.242 by 162.54 um, while this run's die is 82.62 by
163.08 um. The floorplan sizes the die from each run's cell area, so a
routed tile fits the top only when both come from one placement.
