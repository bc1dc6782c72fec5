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
