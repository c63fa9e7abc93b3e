.. ============================================================================
.. signoff_full4.rst     whole sign-off run that passes (run 14)
.. ============================================================================

==================================================
Run record: make signoff that passes (run 14)
==================================================

1 What was run
==============

``make signoff SIGNOFF_ARGS=--record THREADS=8 SIGNOFF_THREADS=12`` ran in a
fresh clone of commit ``741a726``, which holds the M7 straps to 0.64 um. It
rebuilt the kit set-up, synthesis, layout, GDS and views, passed every
project check of the final layout (10 passed, 0 failed) and ran the whole
sign-off command in 23 minutes.

::

    SIGNOFF PASS lieksa_iqd: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

2 Figures
=========

The main figures are given beside those of run 13 (``signoff_full3.rst``).

======================= ============= ============= =========================
Figure                  Run 13        Run 14        Target
======================= ============= ============= =========================
setup slack, func SS    +24.3 ps      +12.7 ps      0 or more
hold slack, FF          +7.2 ps       +7.3 ps       0 or more
static drop, worst      1.89%         1.76%         at most 2%
power at TT             125.3 mW      125.9 mW
DRC markers             55            0             0
mutants, all, control   28/30, 17/20  28/30, 17/20  26/30, 14/20
SLVT share              10.3%         8.0%          at most 35%
placed cells            78,979        78,875        about 84,000
clock skew              36.9 ps       41.2 ps
======================= ============= ============= =========================

Narrower M7 straps left the signals more M7 tracks, and the router found
other paths, so setup slack moved by 12 ps while staying positive. The DRC
deck ran on 141 of the die's 704 windows, as the command draws them, and
found no marker outside the rules that stock blocks break too.

3 Not judged
============

The SRAM timing views are typical only, and the SRAM power is what their
Liberty energy gives plus the 1.5 mW a macro that the analysis adds, so the
figures through the macros are estimates.
