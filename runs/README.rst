.. ======================================================================
.. README.rst  Flow runs of the tile and the top
.. ======================================================================

#################
Bateleur-RFE runs
#################

1. Runs
=======

The flow runs to date are listed below. Timing is at SS (0.63 V, 100 C)
with the func mode constraints, 5% derates, 30 ps setup uncertainty and
ideal clocks, on placement parasitics, up to run P6. Runs B1 and B2 are
timed with propagated clocks on global-route parasitics, the clock tree
runs (B3, C2 to C10) on placement parasitics before repair unless their
record says otherwise, and the routed and sign-off runs (B5, B7 to B11,
R4 to R6, E3 to E5) on extracted parasitics, at the worst mode and corner for the
sign-off runs. The DRC column gives the router's violations, or for a
sign-off run the deck's findings that the sign-off judges. Cell area
counts standard cells without taps and end caps.
Runs T2 to T5 followed the RTL as it was being committed, and T4 and T5
only confirmed T3 on later revisions. Run T6 was made on committed RTL
with a clean working tree.

===  =====  =================  ========  =========  =========  ========  =======  ==========  ============================
Run  Level  Stage reached      WNS (ps)  TNS (ps)   Hold (ps)  Overflow  DRC      Area (um2)  Record
===  =====  =================  ========  =========  =========  ========  =======  ==========  ============================
T1   tile   placement          -111.2    -993.3     11.4       not run   not      7131.5      `tile_ties.rst`_
T2   tile   placement, views   -98.3     -927.3     11.4       not run   not      7164.7      `tile_placement.rst`_
T3   tile   placement, views   53.5      0.0        10.2       not run   not      7232.4      `tile_placement.rst`_
T4   tile   placement, views   58.0      0.0        9.5        not run   not      7134.1      none
T5   tile   placement, views   55.3      0.0        9.4        not run   not      7085.6      none
T6   tile   placement, views   55.2      0.0        11.3       not run   not      7046.5      `tile_placement.rst`_
P1   top    placement          -265.6    -13940.6   11.5       not run   not      7440.0      `top_placement.rst`_
P2   top    placement          -265.6    -13940.6   11.5       not run   not      7440.0      `top_placement.rst`_
P3   top    detailed place     failed    failed     failed     not run   not      failed      `top_placement.rst`_
P4   top    placement          -61.7     -4966.9    11.4       not run   not      7430.1      `top_placement.rst`_
P5   top    placement, repair  2.4       0.0        11.4       not run   not      7431.2      `top_placement.rst`_
K1   tile   floorplan check    n/a       n/a        n/a        n/a       n/a      n/a         `check_floorplan_bad.rst`_
F1   tile   CI flow check      n/a       n/a        n/a        n/a       n/a      n/a         `ci_flow_check.rst`_
B1   tile   global route       -106.8    n/a        13.4       0         not      7951.2      `tile_backend_first.rst`_
B2   tile   global route       -45.7     n/a        14.8       0         not      7948.4      `tile_route.rst`_
B3   tile   clock tree         -76.1     -336.0     10.0       not run   not      n/a         `tile_hold_cells.rst`_
B4   tile   detailed route     -20.7     n/a        10.0       0         0        n/a         `tile_route_b4.rst`_
P6   top    placement          -22.3     -988.8     11.3       not run   not      7441.6      `top_constraints_trial.rst`_
Q1   top    clock tree trial   stopped   stopped    stopped    not run   not      n/a         `top_constraints_trial.rst`_
C1   top    clock tree trial   stopped   stopped    stopped    not run   not      n/a         `top_clock_first.rst`_
C2   top    clock tree         -1048.1   n/a        -1023.5    not run   not      n/a         `top_clock_first.rst`_
B5   tile   sign-off           10.8      0.0        3.3        0         11586    7839.8      `tile_signoff_first.rst`_
E1   tile   ECO, buffers       stopped   stopped    stopped    n/a       808274   n/a         `tile_signoff_first.rst`_
E2   tile   ECO, swaps         10.8      0.0        3.5        n/a       see B5   n/a         `tile_signoff_first.rst`_
C3   top    clock tree trial   -1687.9   n/a        -562.1     not run   not      n/a         `top_clock_tree.rst`_
C4   top    clock tree trial   -1603.9   n/a        -580.1     not run   not      n/a         `top_clock_tree.rst`_
C5   top    clock tree trial   -1784.5   n/a        -322.5     not run   not      n/a         `top_clock_tree.rst`_
C6   top    clock tree trial   -1029.1   n/a        -463.1     not run   not      n/a         `top_clock_tree.rst`_
C7   top    clock tree trial   -788.2    n/a        -384.6     not run   not      n/a         `top_clock_tree.rst`_
C8   top    clock tree trial   stopped   stopped    stopped    not run   not      n/a         `top_clock_tree.rst`_
C9   top    clock tree         -495.6    -401651.8  -377.3     not run   not      n/a         `top_clock_tree.rst`_
R1   top    global route       stopped   n/a        n/a        1685      not      n/a         `top_floorplan_north.rst`_
P7   top    placement          failed    failed     failed     not run   not      n/a         `top_floorplan_north.rst`_
P8   top    placement          failed    failed     failed     not run   not      n/a         `top_floorplan_north.rst`_
P9   top    placement          failed    failed     failed     not run   not      n/a         `top_floorplan_north.rst`_
P10  top    placement          failed    failed     failed     not run   not      n/a         `top_floorplan_north.rst`_
P11  top    placement          -342.9    -495606.0  11.2       not run   not      7524.4      `top_floorplan_north.rst`_
B6   tile   detailed route     stopped   stopped    stopped    0         stopped  n/a         `tile_signoff_second.rst`_
B7   tile   ECO                26.8      0.0        3.1        0         0        7860.1      `tile_signoff_second.rst`_
B8   tile   sign-off           26.8      0.0        1.9        0         0        7860.1      `tile_signoff_second.rst`_
C10  top    clock tree         -859.5    -717861.8  -356.8     not run   not      n/a         `top_route_first.rst`_
R3   top    detailed route     killed    killed     killed     0         10522    n/a         `top_route_first.rst`_
B9   tile   sign-off           -6.3      n/a        not read   0         0        n/a         `tile_signoff_second.rst`_
B10  tile   sign-off           29.3      0.0        1.8        0         0        7859.5      `tile_signoff_second.rst`_
R4   top    detailed route     -787.9    n/a        -588.9     0         0        n/a         `top_route_first.rst`_
E3   top    ECO, set aside     -5348.9   -704010.0  -581.9     n/a       n/a      n/a         `top_route_first.rst`_
B11  tile   sign-off           16.9      0.0        1.9        0         0        7863.6      `tile_signoff_third.rst`_
C11  top    clock tree trial   -757.1    n/a        -111.4     not run   not      n/a         `top_clock_balanced.rst`_
C12  top    clock tree trial   -689.8    n/a        -111.2     not run   not      n/a         `top_clock_balanced.rst`_
C13  top    clock tree trial   -731.9    n/a        -91.7      not run   not      n/a         `top_clock_balanced.rst`_
C14  top    clock tree trial   aside     n/a        n/a        not run   not      n/a         `top_clock_balanced.rst`_
C15  top    clock tree trial   failed    failed     failed     not run   not      n/a         `top_clock_balanced.rst`_
C16  top    clock tree trial   stopped   stopped    stopped    not run   not      n/a         `top_clock_balanced.rst`_
P12  top    placement          -269.0    -519909.3  11.4       not run   not      7522.8      `top_clock_balanced.rst`_
C17  top    clock tree         -556.9    -838411.4  19.4       not run   not      n/a         `top_clock_balanced.rst`_
R5   top    detailed route     -490.7    n/a        -8.7       0         0        n/a         `top_route_second.rst`_
E4   top    ECO                -490.7    -602062.8  5.0        n/a       n/a      n/a         `top_route_second.rst`_
S5   top    sign-off           -485.3    n/a        -102.1     0         0        9223.0      `top_route_second.rst`_
B12  tile   sign-off           16.9      0.0        1.9        0         0        7863.6      `top_route_third.rst`_
G1   top    placement trial    failed    failed     failed     not run   not      failed      `top_stream_fence.rst`_
G2   top    placement trial    failed    failed     failed     not run   not      failed      `top_stream_fence.rst`_
G3   top    placement trial    failed    failed     failed     not run   not      failed      `top_stream_fence.rst`_
G4   top    placement trial    failed    failed     failed     not run   not      failed      `top_stream_fence.rst`_
G5   top    placement trial    failed    failed     failed     not run   not      failed      `top_stream_fence.rst`_
P13  top    placement          -371.2    -629361.8  11.5       not run   not      7793.6      `top_route_third.rst`_
C18  top    clock tree         -510.2    -668597.8  14.2       not run   not      n/a         `top_route_third.rst`_
R6   top    detailed route     -421.1    -626031.7  11.2       0         0        n/a         `top_route_third.rst`_
E5   top    ECO                -411.0    -570261.8  11.2       n/a       n/a      n/a         `top_route_third.rst`_
S6   top    sign-off           -424.5    n/a        2.1        0         0        9547.7      `top_route_third.rst`_
V9   tile   bench              n/a       n/a        n/a        n/a       n/a      n/a         `tile_mutant_tests.rst`_
V10  tile   mutants            n/a       n/a        n/a        n/a       n/a      n/a         `tile_mutant_tests.rst`_
V11  top    mutants            n/a       n/a        n/a        n/a       n/a      n/a         `top_mutant_tests.rst`_
V12  top    bench, mutants     n/a       n/a        n/a        n/a       n/a      n/a         `top_mutant_tests.rst`_
P14  top    placement          -2.9      -3.1       11.4       not run   not      7639.3      `top_route_fourth.rst`_
C19  top    clock tree         -185.0    -65519.4   10.8       not run   not      n/a         `top_route_fourth.rst`_
P15  top    placement          -55.6     -5024.9    11.2       not run   not      8177.0      `top_route_fourth.rst`_
C20  top    clock tree         -176.9    -513.7     12.7       not run   not      n/a         `top_route_fourth.rst`_
P16  top    placement          2.1       0.0        11.1       not run   not      8261.8      `top_route_fourth.rst`_
C21  top    clock tree         -12.5     -20.7      13.5       not run   not      n/a         `top_route_fourth.rst`_
R7   top    detailed route     -11.9     -182.8     5.5        0         0        n/a         `top_route_fourth.rst`_
E6   top    ECO                -0.1      -0.1       5.5        n/a       n/a      n/a         `top_route_fourth.rst`_
S7   top    sign-off           -6.4      n/a        n/a        0         0        9993.0      `top_route_fourth.rst`_
B13  tile   sign-off           16.2      0.0        3.1        0         0        7854.7      `tile_clock_balance.rst`_
V13  top    function checks    n/a       n/a        n/a        n/a       n/a      n/a         `top_route_fifth.rst`_
P17  top    placement          48.2      0.0        11.0       not run   not      8031.8      `top_route_fifth.rst`_
C22  top    clock tree         -40.9     -186.2     -1.9       not run   not      n/a         `top_route_fifth.rst`_
R8   top    detailed route     -52.6     -177.1     7.6        0         0        n/a         `top_route_fifth.rst`_
E7   top    ECO                -30.9     -30.9      7.6        n/a       n/a      n/a         `top_route_fifth.rst`_
S8   top    sign-off           -33.6     n/a        -0.8       0         0        9720.6      `top_route_fifth.rst`_
P18  top    placement          -0.5      n/a        n/a        not run   not      n/a         `top_route_sixth.rst`_
P19  top    placement          1.2       n/a        n/a        not run   not      n/a         `top_route_sixth.rst`_
P20  top    placement          4.2       n/a        n/a        not run   not      7928.4      `top_route_sixth.rst`_
C23  top    clock tree         -83.2     -267.4     -2.0       not run   not      n/a         `top_route_sixth.rst`_
R9   top    global route       -66.0     n/a        n/a        n/a       not      n/a         `top_route_sixth.rst`_
P21  top    placement          4.7       n/a        n/a        not run   not      7972.2      `top_route_sixth.rst`_
C24  top    clock tree         -16.4     -66.4      2.1        not run   not      n/a         `top_route_sixth.rst`_
P22  top    placement          4.7       n/a        n/a        not run   not      7972.2      `top_route_sixth.rst`_
C25  top    clock tree         -16.4     -66.4      2.1        not run   not      n/a         `top_route_sixth.rst`_
R10  top    global route       -29.8     n/a        -6.4       n/a       not      n/a         `top_route_sixth.rst`_
P23  top    placement          4.7       0.0        10.9       not run   not      7972.2      `top_route_sixth.rst`_
C26  top    clock tree         -16.4     -66.4      2.1        not run   not      n/a         `top_route_sixth.rst`_
R11  top    global route       -29.8     n/a        -6.4       0         not      n/a         `top_route_sixth.rst`_
R12  top    detailed route *   -20.9     n/a        0.8        0         n/a      n/a         `top_route_sixth.rst`_
C27  top    clock tree         -16.4     -66.4      2.1        not run   not      n/a         `top_route_sixth.rst`_
R13  top    detailed route     -40.0     -208.3     -4.9       0         1        n/a         `top_route_sixth.rst`_
E8   top    ECO                -21.8     -30.8      1.7        n/a       n/a      n/a         `top_route_sixth.rst`_
S9   top    sign-off           -17.5     -22.1      -1.1       0         0        9618.2      `top_route_sixth.rst`_
C28  top    clock tree         -16.4     -66.4      2.1        not run   not      n/a         `top_macro_clock.rst`_
R14  top    global route       -21.2     n/a        3.1        0         not      n/a         `top_macro_clock.rst`_
P24  top    placement          4.7       0.0        10.9       not run   not      7972.2      `top_route_seventh.rst`_
C29  top    clock tree         -53.5     -245.8     1.0        not run   not      n/a         `top_route_seventh.rst`_
R15  top    global route *     -62.5     n/a        4.0        0         not      n/a         `top_route_seventh.rst`_
C30  top    clock tree         7.2       0.0        2.1        not run   not      n/a         `top_route_seventh.rst`_
C31  top    clock tree         7.2       0.0        2.1        not run   not      n/a         `top_route_seventh.rst`_
R16  top    detailed route     -38.1     -43.8      -12.6      0         1        n/a         `top_route_seventh.rst`_
E9   top    ECO                14.8      0.0        -5.8       n/a       n/a      n/a         `top_route_seventh.rst`_
S10  top    sign-off           11.0      n/a        -5.8       0         0        9633.7      `top_route_seventh.rst`_
S11  top    sign-off, clocks   n/a       n/a        n/a        n/a       n/a      n/a         `top_route_seventh.rst`_
R17  top    global route *     -26.0     n/a        -2.5       0         not      n/a         `top_route_seventh.rst`_
H1   top    hold buffers *     stopped   stopped    stopped    n/a       1079     n/a         `top_route_eighth.rst`_
E10  top    ECO                14.8      0.0        -5.8       n/a       n/a      n/a         `top_route_eighth.rst`_
H2   top    hold buffers *     stopped   stopped    stopped    n/a       944      n/a         `top_route_eighth.rst`_
S12  top    sign-off           11.0      n/a        -5.8       0         0        9633.7      `top_route_eighth.rst`_
E11  top    ECO                14.8      0.0        -5.8       n/a       n/a      n/a         `top_route_ninth.rst`_
H3   top    hold buffers *     stopped   stopped    stopped    n/a       927      n/a         `top_route_ninth.rst`_
E12  top    ECO                14.8      0.0        -5.8       n/a       n/a      n/a         `top_route_ninth.rst`_
H4   top    hold buffers       14.1      0.0        -0.9       n/a       1        n/a         `top_route_ninth.rst`_
E13  top    ECO                12.3      0.0        -0.9       n/a       n/a      n/a         `top_route_ninth.rst`_
S13  top    sign-off *         9.0       n/a        1.9        n/a       n/a      n/a         `top_route_ninth.rst`_
S14  top    sign-off           9.0       n/a        1.9        0         0        9648.5      `top_route_ninth.rst`_
E14  top    ECO *              -1649.2   n/a        n/a        n/a       n/a      n/a         `top_route_tenth.rst`_
E15  top    ECO                14.8      0.0        -5.0       n/a       n/a      n/a         `top_route_tenth.rst`_
H5   top    hold buffers *     stopped   stopped    stopped    n/a       1290     n/a         `top_route_tenth.rst`_
B14  tile   sign-off           16.2      0.0        3.1        0         0        7854.7      `top_route_tenth.rst`_
P25  top    placement          4.7       0.0        10.9       not run   not      7972.2      `top_route_tenth.rst`_
C32  top    clock tree         7.2       0.0        2.1        not run   not      n/a         `top_route_tenth.rst`_
R18  top    detailed route     -38.1     -43.8      -12.6      0         1        n/a         `top_route_tenth.rst`_
E16  top    ECO                14.8      0.0        -5.0       n/a       n/a      n/a         `top_route_tenth.rst`_
H6   top    hold buffers       14.8      0.0        2.3        n/a       1        n/a         `top_route_tenth.rst`_
E17  top    ECO                15.0      0.0        2.3        n/a       n/a      n/a         `top_route_tenth.rst`_
S15  top    sign-off           12.9      n/a        2.4        0         0        9663.9      `top_route_tenth.rst`_
B15  tile   sign-off           17.6      0.0        2.5        0         0        7883.8      `top_route_eleventh.rst`_
P26  top    placement          10.4      0.0        10.7       not run   not      7846.4      `top_route_eleventh.rst`_
C33  top    clock tree         7.3       0.0        -3.4       not run   not      n/a         `top_route_eleventh.rst`_
R19  top    detailed route *   -36.2     n/a        -6.3       0         8740     n/a         `top_route_eleventh.rst`_
R20  top    detailed route *   -36.2     n/a        -6.3       0         8734     n/a         `top_route_eleventh.rst`_
R21  top    detailed route *   -36.2     n/a        -6.3       0         8740     n/a         `top_route_eleventh.rst`_
P27  top    placement          0.4       0.0        10.8       not run   not      7905.7      `top_route_twelfth.rst`_
C34  top    clock tree         -24.0     -35.9      -4.2       not run   not      n/a         `top_route_twelfth.rst`_
R22  top    detailed route     -49.2     -1108.2    -7.5       0         0        n/a         `top_route_twelfth.rst`_
E18  top    ECO                -22.4     -25.0      -4.4       n/a       n/a      n/a         `top_route_twelfth.rst`_
H7   top    hold buffers       4.8       0.0        1.2        n/a       0        n/a         `top_route_twelfth.rst`_
E19  top    ECO                4.8       0.0        -6.8       n/a       n/a      n/a         `top_route_twelfth.rst`_
E20  top    ECO                4.8       0.0        1.2        n/a       n/a      n/a         `top_route_twelfth.rst`_
S16  top    sign-off           4.8       n/a        0.2        0         0        9696.6      `top_route_twelfth.rst`_
===  =====  =================  ========  =========  =========  ========  =======  ==========  ============================

Run R12 (marked \*) was ended by a machine stop in its detailed route,
at 1 violation in its 11th iteration; its slack is at global route after
the stage's repair. Run R13 repeated it through make to the end. Run R14
was stopped when its detailed route began; its slack is after the
stage's two hold rounds at global route. From run C29 on, the flow's
setup figures count a margin of 40 ps on the ready port's input delay,
which sign-off does not (record ``top_route_seventh.rst``); run R15
(marked \*) was stopped in its detailed route's first iteration, and
its slack is after the stage's two hold rounds. Run C30 was a trial by
hand with two threads outside the build folder. The ECO's figures (E9)
count the ready margin too; sign-off's (S10) do not. Run R17 (marked
\*) was a trial of the routing stage by hand, stopped in its second
hold round; its slack is at global route before repair. Runs H1 and H2
(marked \*) are the hold buffer stage on the routed top: H1 a trial by
hand, stopped in its detailed route's 0th iteration, H2 through make,
stopped by the router (DRT-1231) in its 2nd iteration; their DRC column
is the router's count when they stopped. Sign-off run S12 is on run
E10's database, which the hold stage, then off, passed through. Run E11
repeated E10 to the same swaps; run H3 (marked \*) stopped as H2 did.
Run E12 repeated E10 again on 14 threads. Run H4 routed the whole top
again after its buffers; its slack is as run E13 read it on H4's own
extraction before swapping. Sign-off run S14 is on E13's database; a
whole run before it on the same database (S13, marked \*) was stopped at its
slack check, which passed every item and failed only for the pending
row that then stood under it. Run E14 (marked \*) printed its setup figure from
timing kept in the session through its swaps; a fresh session on its
database read +14.8 ps. Run H5 (marked \*) was ended by a machine stop
in its detailed route's second iteration or later; its DRC column is the
router's count after the first. Runs B14 to S15 are the rebuild from an
empty build folder on commit ``731833f``: B14, P25, C32, R18 and E16
print the figures of runs B13, P24, C31, R16 and E15, and H6 makes
H5's buffers. Run H6's slack is as run E17 read it on H6's own
extraction before swapping.
Runs B15 to R19 are made from an empty build folder on the ring node
change of commit ``e3c4588``. Runs R19 to R21 (marked \*) stopped with
DRT-0206 after the detailed router's first pass, R20 and R21 being that
pass started again from R19's saved global repair; their slack is after the
stage's hold rounds at global route, and their DRC column is the
router's count after that pass. Runs P27 to S16 follow in the same
build folder on commits ``cc232cc`` and ``cc4b575`` (halo macro pins on
tracks, setup sizing in the hold stage). Run R22's slack is as run E18
read it on R22's own extraction before swapping, and run H7's as E19
and E20 read it on H7's. Run E19's database was replaced by E20's, run
again from H7 with the post stage's hold reserve; S16 is on E20.

2. Cell counts
==============

The counts below are taken by the scan stage from the synthesized
netlists of runs T6 and P4, before and after placement. The top's counts
are its own cells, without the eight tiles and sixteen halo macros. The
SLVT share is the fraction of cells in the SLVT flavour, against a limit
of 32%.

=====================  ========  ======  ========  ==========  ===========  ===========  ==========
Level                  Cells     Flops   Buffers   Inverters   Clock gates  SLVT share   Area (um2)
=====================  ========  ======  ========  ==========  ===========  ===========  ==========
Tile, synthesized      49,539    8,830   4,003     4,906       208          15.4%        6,477.6
Tile, placed (T6)      47,547    8,830   n/a       n/a         208          10.5%        7,046.5
Top, synthesized       37,385    12,471  2,622     7,048       81           18.5%        5,776.1
Top, placed (P4)       43,170    12,471  n/a       n/a         81           11.7%        7,430.1
=====================  ========  ======  ========  ==========  ===========  ===========  ==========

Synthesis maps the flops to LVT and lets ABC choose among the LVT, RVT
and SLVT cells for delay. The tile's own cells are nearly twice the
27,000 that the specification plans, and below the limit of 54,000.

3. Scan chains
==============

A chain holds flops of one clock domain and a top-level chain at most
1,200 flops. The chain counts that follow from runs T6 and P4 are listed
below, and the package now sets ``TILE_SCAN_CHAINS`` to 9 and
``TOP_SCAN_CHAINS`` to 12.

=========  ==========  ==========  ======  =============
Level      Domain      Scan flops  Chains  Longest chain
=========  ==========  ==========  ======  =============
Tile       core_clk    8,669       8       1,084
Tile       ring_clk    161         1       161
Top        core_clk    12,085      11      1,099
Top        ring_clk    382         1       382
=========  ==========  ==========  ======  =============

The flops that are not swapped are the four reset synchronizer flops of
the top, which have an asynchronous reset and no scan twin.

.. _tile_ties.rst: tile_ties.rst
.. _tile_placement.rst: tile_placement.rst
.. _check_floorplan_bad.rst: check_floorplan_bad.rst
.. _top_placement.rst: top_placement.rst
.. _tile_backend_first.rst: tile_backend_first.rst
.. _tile_route.rst: tile_route.rst
.. _ci_flow_check.rst: ci_flow_check.rst
.. _tile_hold_cells.rst: tile_hold_cells.rst
.. _tile_route_b4.rst: tile_route_b4.rst
.. _top_constraints_trial.rst: top_constraints_trial.rst
.. _top_clock_first.rst: top_clock_first.rst
.. _top_clock_tree.rst: top_clock_tree.rst
.. _top_floorplan_north.rst: top_floorplan_north.rst
.. _tile_signoff_first.rst: tile_signoff_first.rst
.. _tile_signoff_second.rst: tile_signoff_second.rst
.. _top_route_first.rst: top_route_first.rst
.. _tile_signoff_third.rst: tile_signoff_third.rst
.. _top_clock_balanced.rst: top_clock_balanced.rst
.. _top_route_second.rst: top_route_second.rst
.. _top_stream_fence.rst: top_stream_fence.rst
.. _top_route_third.rst: top_route_third.rst
.. _tile_mutant_tests.rst: tile_mutant_tests.rst
.. _top_mutant_tests.rst: top_mutant_tests.rst
.. _top_route_fourth.rst: top_route_fourth.rst
.. _tile_clock_balance.rst: tile_clock_balance.rst
.. _top_route_fifth.rst: top_route_fifth.rst
.. _top_route_sixth.rst: top_route_sixth.rst
.. _top_macro_clock.rst: top_macro_clock.rst
.. _top_route_seventh.rst: top_route_seventh.rst
.. _top_route_eighth.rst: top_route_eighth.rst
.. _top_route_ninth.rst: top_route_ninth.rst
.. _top_route_tenth.rst: top_route_tenth.rst
.. _top_route_eleventh.rst: top_route_eleventh.rst
.. _top_route_twelfth.rst: top_route_twelfth.rst

4. Early sign-off
=================

The early sign-off runs on the placed databases of runs T6 and P4 both
ended in SIGNOFF PARTIAL, with lock, placement taps, sdc, constrained and
exceptions passing. The top's run notes 72 scan pins without a driver,
since the chains are not stitched in these databases.
