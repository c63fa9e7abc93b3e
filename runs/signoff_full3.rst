.. ============================================================================
.. signoff_full3.rst     whole sign-off run with the sized grid (run 13)
.. ============================================================================

==================================================
Run record: make signoff with the sized grid
==================================================

1 What was run
==============

``make signoff SIGNOFF_ARGS=--record THREADS=8`` ran in a fresh clone of
commit ``3539916``, which sizes the top straps from the workload power and
lets the bench judge report words only after the reset. It rebuilt
everything, passed every project check of the final layout (floorplan,
withdrawn shape, routed figures, SLVT share 10.3%, scan shift through all
16 chains, clock report, four-state netlist run, self-tests) and ran the
whole sign-off command in 30 minutes.

::

    SIGNOFF FAIL lieksa_iqd (not signed off): 27 passed; failed: drc

The figures are these, with run 11 (``signoff_full2.rst``) beside them.

======================= ============= ============= =========================
Figure                  Run 11        Run 13        Target
======================= ============= ============= =========================
setup slack, func SS    +5.6 ps       +24.3 ps      0 or more
hold slack, FF          +6.7 ps       +7.2 ps       0 or more
static drop, worst      2.74% (VSS)   1.89%         at most 2%
gate simulation         0 of 22       22 of 22      every run
mutants, all / control  19/30, 16/20  28/30, 17/20  26/30, 14/20
coverage, lines, branch 100%, 100%    100%, 100%    90%
DRC markers             0             55            0
placed cells            79,952        78,979        about 84,000
clock skew              38.0 ps       36.9 ps
======================= ============= ============= =========================

2 Failure, cause and fix
========================

The deck found 55 markers of one rule, which stock blocks never break:

::

    fail rule/M7.W.2: 55 of 'Max. horizontal width of M7 : 640nm' at
    (229.96, 105.27), (235.36, 107.97), (89.56, 105.27) and 52 more

Run 12 had widened the M7 straps from 0.544 to 0.8 um along with the M8 and
M9 straps, and M7 allows at most 0.64 um. Commit ``741a726`` sets the M7
straps to 0.64 um, the widest the rule allows, and keeps M8 and M9 at
2.0 um on a 7.2 um pitch. Its whole run is run 14.

3 Not judged
============

The power and drop figures rest on the SRAMs' Liberty energies plus the
1.5 mW a macro that the analysis adds, and the SRAM timing views are
typical only, so those figures are estimates.
