.. ======================================================================
.. tile_ties.rst  Run T1, clock gate test enables on one tie cell
.. ======================================================================

##############################
Run T1: tile tie cell fan-out
##############################

1. Cause
========

The first tile placement (run T1) was made on the working RTL, with the
header parser's declaration order passed by read_slang's
``--allow-use-before-declare``, and the flow otherwise as committed. It
placed 48,031 cells at a worst slack of -111.2 ps, and its electrical
report held 236 slew violations.

.. code-block:: text

   _89626_/SE                            320.00 1516.84 -1196.84 (VIOLATED)
   _89599_/SE                            320.00 1516.08 -1196.08 (VIOLATED)
   u_parser.range_last[4]$_DFF_P_/D      320.00 1506.23 -1186.23 (VIOLATED)

Of the 236 pins, 231 were SE pins of the clock gates that Yosys inserts.
Their test enable is tied low in synthesis, and ``hilomap -singleton``
leaves one TIELO cell for the whole tile, so a single tie output drove
every gate's SE pin across the block. repair_design does not buffer a tie
net, and the slew reached 1.5 ns against the library's 320 ps.

2. Fix
======

The placement stage now runs ``repair_tie_fanout`` for the TIELO and TIEHI
cells ahead of global placement, so every tied pin has its own tie cell
within 2 um. Run T2 inserted 244 TIELO cells and ended with no slew,
capacitance or fanout violation.

The following table compares the two runs. The RTL changed between them
as well, so the slack figures are not a measure of the fix.

=====================  ========  ========
Figure                 T1        T2
=====================  ========  ========
Slew violations        236       0
Worst slack (ps)       -111.2    -98.3
Placed cells           48,031    48,400
=====================  ========  ========

The clock gates' SE pins stay tied low until scan insertion connects them
to the test enable, which has not been done yet.
