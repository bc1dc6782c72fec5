.. ======================================================================
.. top_stream_fence.rst  Trials G1 to G5, a fence for the streams' last stage
.. ======================================================================

#################################################################
Trials G1 to G5: a fence for the output streams' last skid stage
#################################################################

1. Input
========

The top's ready paths miss their budget: at placement (run P12) the
worst path runs from ``m_axis_tready[0]`` to tile 0's ``m_valid``
register, and at sign-off (run S5) to the enable of a stream gate copy.
A script on the placed database of the trial top (placed tile's views,
``make THREADS=4 top-place``, the same -269.0 ps as run P12) gave the
cells of that path:

.. code-block:: text

   550.0  550.0 v input external delay
          559.7 v m_axis_tready[0] (in)                     port at (82.5, 708.4)
          728.6 v place18462/Y (BUFx12f_ASAP7_75t_SL)       (82.0, 516.0)
          876.6 v place18461/Y (BUFx6f_ASAP7_75t_SL)        (108.1, 335.3)
          900.0 ^ _37239_/Y (NOR2x2_ASAP7_75t_SL)           (108.8, 334.5)
          988.7 ^ _38830_/Y (OA21x2_ASAP7_75t_SL)           (110.9, 291.3)
         1196.3 ^ g_tile[0].u_output_stream.m_valid$_DFFE_PP_/D   in the north fence
         -269.0   slack (VIOLATED)

The floorplan fences only the 976 registers that drive the stream ports.
The rest of the last stage, the logic that ``m_axis_tready`` reaches and
the skid registers, is free, and the placer puts it halfway down the
spine. The fan-out of ``m_axis_tready`` up to registers and clock gates,
with the registers behind those gates, is 5,160 cells of 1,262 um2
(2,928 flops, 968 AO21, 984 NOR2, 216 BUFx2, 16 ICG and a few gates).

2. Trials
=========

Each trial changed only the fence in ``floorplan_top.tcl`` and ran the
floorplan and placement stages with ``make THREADS=4
TOP_PLACE_VIEWS=build/tile/rfe_tile top-place``, the placed tile's views.

=====  ==================================================  ===================================================
Trial  Fence of the 5,160 cells                            Result
=====  ==================================================  ===================================================
G1     exclusive, the spine's centre (40.9 um) from 45 um  236 cells without a legal site (DPL-0036), among
       below the north band, 44% full                      them registers of the stage before (``in_data``)
                                                           that the global placer had pulled inside
G2     exclusive, the band over the spine and both macro   repair reached +0.029 ps before legalisation;
       columns, and a box 10 um down the spine's centre    DPL-0017 on a member: the global placer used the
                                                           region's bounding box (2,734 um2), and placed
                                                           members in its corners outside the region
G3     exclusive, one rectangle over the spine and both    repair reached +0.195 ps; DPL-0017 on a member,
       macro columns from 6 um below the band, 52% full    since the macro columns have no rows
G4     inclusive, the spine's centre from 40 um below      repair reached +0.208 ps; 276 cells without a legal
       the band, 48% full                                  site (stage-before registers, ``wire`` and
                                                           ``load_slew`` repeaters)
G5     inclusive, the whole north band (246 by 25 um),     repair reached +0.390 ps; 1,679 cells without a
       25% full                                            legal site, most of them output port buffers
=====  ==================================================  ===================================================

3. Diagnosis
============

With the whole last stage beside its ports, setup repair at placement
met every path (+0.029 to +0.390 ps against -269.0 ps with the port
registers alone), so the fence is the right structure. Each trial failed
in legalisation. The global placer places a region's group in a run of
its own, within the bounding box of the region, and the other cells
without regard to it, so the two overlap where they meet. The legaliser
then finds no site within its reach of 500 sites and 100 rows (about
27 um) for the cells that lie over the group. An exclusive region does
not keep the other cells out in the global placer either (G1).

4. Decision
===========

The top is built with the fence of run P12 (the port registers only) and
the ready paths stay open in signoff/pending. A later pass can place the
last stage by script after global placement, or legalise with a wider
reach, which the placement script shared with the tile does not give; a
change to it rebuilds the tile.
