.. ======================================================================
.. top_macro_clock.rst  Runs C28 and R14, a clock buffer at each SRAM
.. ======================================================================

##############################################
Runs C28 and R14: a clock buffer at each SRAM
##############################################

1. Input
========

The clock tree stage of run C27 (the top's tree of run R13, on the
floorplan of commit ``978fa86``) was read at TT, one corner loaded,
with the flow's clock wire setting (``set_wire_rc -clock -layer M5``)
on placement parasitics, in a probe script outside the repository. Of
11,747 clock pins, the slowest edges were:

=========================================  ===========  ============================
Clock pin                                  Slew (ps)    Distance from leaf driver
=========================================  ===========  ============================
``g_tile[7].u_halo_ram.u_low/clk``         76.7         38.1 um
``g_tile[3].ram_ce`` register              74.1         (same leaf as the next)
``g_tile[7].u_halo_ram.u_high/clk``        74.1         40.9 um
``g_tile[3].u_halo_ram.u_high/clk``        72.0         37.7 um
``g_tile[0].u_halo_ram.u_high/clk``        71.7         39.3 um
``g_tile[6].u_halo_ram.u_low/clk``         60.3         32.7 um
=========================================  ===========  ============================

The sign-off's limit is 60 ps at TT. Each halo macro's clock pin
(25 fF in its Liberty view, against about 0.6 fF for a flop) stands at
the macro's corner that faces the spine, and shares a leaf of its tile's
gate copy with up to six registers. The leaves' BUFx12 drivers switch
in 22 to 30 ps; the rest is the wire to the macro's corner, 33 to 41 um
away, within the far-register step's reach of 45 um. Run S8 failed the
same check at 96.2 ps at one pin of such a leaf.

2. Change
=========

The far-register step of ``flow/top_clock_balance.tcl`` gives each SRAM
clock pin further than ``macro_clock_reach`` (10 um, in
``flow/config/rfe_top_views.tcl``) from its leaf's driver a BUFx12f of
its own, driven by that leaf and placed beside the pin on the spine's
side. Pins within the reach stay on their leaf.

3. Runs
=======

Run C28 is the clock tree stage with the change, run by hand with four
threads outside the build folder on the placed and stitched database of
run P23; run R14 is the routing stage on it, stopped when detailed
routing began. Both used the tile views of run B13.

=====  ==========================================  ==============  =============  =============
Run    Stage                                       Setup SS (ps)   Hold SS (ps)   Hold FF (ps)
=====  ==========================================  ==============  =============  =============
C27    clock tree, after repair (make, R13's tree) -16.4           14.6           2.1
C28    clock tree, after repair                    -16.4           14.6           2.1
R13    global route, before repair                 -29.8           13.6           -6.4
R14    global route, before repair                 -27.2           11.7           0.4
R13    after both hold rounds                      -20.9           13.6           0.8
R14    after both hold rounds                      -21.2           11.7           3.1
=====  ==========================================  ==============  =============  =============

Run C28 put 14 of the 16 halo macros' clock pins on buffers of their
own, 11.6 to 40.9 um from their former drivers; two stood within 10 um.
The same probe on C28 read 46.1 ps at most, at the tiles' own clock
pins, which run S8 passed on extracted parasitics; every other clock
pin, the halo macros' among them, read under 35 ps. The hold miss at FF on tile
5's low halo macro's ``addr_in[1]`` before the global route's repair
(-6.4 ps in R13) was gone (+0.4 ps), since the macro is now clocked
behind a buffer.

Not run: the detailed route, ECO and sign-off on this tree. The figures
of the top's sign-off run that follows (S9) come from run R13, without
this change.
