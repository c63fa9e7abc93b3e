.. ============================================================================
.. synthesis_full_adder.rst     first placements and the full-adder cell
.. ============================================================================

=====================================
Run record: the full-adder cell
=====================================

1 Failure
=========

The first synthesis of the full RTL gave 57,415 cells, 13,172 of them
registers, and synthesis reported the 714 ps clock missed by 32 ps. After
global placement and design repair the worst setup slack at SS was -982 ps,
on the classifier's ratio products. The worst path ran through one full-adder
cell that took half a nanosecond:

::

     1    9.55  122.46  130.41  665.51 ^ _087805_/Y (AO32x1_ASAP7_75t_L)
     2    8.10  284.11  504.39 1169.90 v _096754_/SN (FAx1_ASAP7_75t_L)
     3    2.34   92.00   68.07 1237.97 ^ _096756_/Y (INVx1_ASAP7_75t_SL)
    ...
                               -982.24   slack (VIOLATED)

2 Cause and fix
===============

``FAx1`` is the kit's only full adder, with one drive strength, and its sum
output cannot drive the loads of a product tree. Timing repair can only buffer
behind it. Synthesis now bars ``FAx1_*`` (and so does repair), and builds sums
of plain gates, which come in several sizes.

3 Results
=========

The table gives the placed design before and after the change, with design
repair and no timing repair, at SS.

================  ==========  ==========  ==========  ==============
Synthesis         Cells       Setup WNS   Setup TNS   Cell area
================  ==========  ==========  ==========  ==============
with ``FAx1``     72,845      -982 ps     -195.4 ns   10,359 um2
without           80,908      -195 ps     -94.6 ns    11,447 um2
================  ==========  ==========  ==========  ==============

The change costs 11% of cell area and 8,000 cells. The RTL moved a little
between the two runs (13,172 and 13,194 registers). A run of the first RTL
without ``FAx1`` placed at -274 ps, so the change and not the RTL gave the
gain. Hold and congestion were not compared, as both runs stopped after
placement.
