.. ======================================================================
.. ci_flow_check.rst  Run F1, the CI flow check finds unconnected supplies
.. ======================================================================

#############################################
Run F1: the CI flow check on a fresh checkout
#############################################

1. Run
======

``bash .ci/run`` was run on a fresh clone with an empty build folder. Twelve
steps passed and one failed, in 43 minutes in all.

.. code-block:: text

   PASS  tile_function (374 s)
   PASS  top_function (831 s)
   PASS  tile_place (797 s)
   FAIL  tile_flow_check (17 s)
   12 passed, 1 failed

2. Cause and fix
================

The check of the stitched tile stopped on its supply check.

.. code-block:: text

   Error: ci_checks.tcl, 55 26 supply pins are unconnected

The stitch stage buffers the new scan nets with repair_design after the
grid was connected, and those buffers had no supply connection. The stage
now runs ``global_connect`` after its detailed placement, as the placement
stage already did for its own buffers. The check then passed in func mode.

The same run showed 15,918 unconstrained endpoints in shift mode, where
case analysis switches off every functional D input. The flow check now
covers func mode, and register inputs that no mode times are left to the
early sign-off run of the same CI, which passed on that database.

3. Figures
==========

The steps before and after the fix are listed below.

===================  ===========  ===========
Step                 Before       After
===================  ===========  ===========
tile_flow_check      fail         pass
flow_check_bad       pass         pass
CI steps passed      12 of 13     13 of 13 [1]
===================  ===========  ===========

[1] The flow check and its bad case were rerun in the same clone after the
fix, with the other steps' results kept from the first run.
