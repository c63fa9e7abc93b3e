.. ============================================================================
.. orientations.rst     cell counts that set ORIENTATIONS
.. ============================================================================

=============================================
Run record: the orientation count
=============================================

1 Counts
========

The specification plans ``ORIENTATIONS`` at 4, legal from 2 to 6, to come
nearest 84,000 placed cells. The full RTL of commit ``5a35e59`` was
synthesized at each count below with the project's synthesis script and the
parameter set on the top, with 4 threads, at SS. Placed cells are known for
4 only, from the first whole sign-off run (``signoff_full1.rst``), where
placement added 20% to the synthesized count (buffers, repair and the clock
tree, taps and fill not counted). The other counts are scaled by that
ratio.

===== ================= =============== ================== ================
N     Synthesized cells Registers       Cell area (um2)    Placed cells
===== ================= =============== ================== ================
3     61,903            12,155          41,295 (with SRAM) about 74,300
4     66,406            13,195          41,955 (with SRAM) 78,748 measured
5     81,441            14,915          44,028 (with SRAM) about 97,700
6     84,738            15,923          44,616 (with SRAM) about 101,700
===== ================= =============== ================== ================

2 Decision
==========

``ORIENTATIONS`` stays at 4, which is nearest the planned 84,000 placed
cells. The step from 4 to 5 is large because at 4 two orientations lie on
the axes and need one coefficient, and the diagonals' coefficients
(4, 4, 4) divide down to (1, 1, 1), while at 5 four of the five
orientations need three different coefficients. The plan's estimate of
14,000 cells an orientation was high: an orientation takes 2,300 to 4,000
cells at 4, so the whole block has fewer cells than planned.
