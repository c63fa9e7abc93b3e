.. ============================================================================
.. signoff_full2.rst     second whole sign-off run, from a clean checkout
.. ============================================================================

==================================================
Run record: make signoff from a clean checkout
==================================================

1 What was run
==============

``make signoff SIGNOFF_ARGS=--record THREADS=8`` ran in a fresh clone of
commit ``146e076``, updated to ``f972657`` before its sign-off step (the
RTL, constraints and flow of the two commits are the same; the later one
adds 1.5 mW to every SRAM in the drop analysis). It rebuilt the kit set-up,
synthesis, layout, GDS and views, then ran the project's checks and the
whole sign-off command (33 minutes on 8 cores).

::

    SIGNOFF FAIL lieksa_iqd (not signed off): 25 passed; failed: gatesim, ir;
    open: mutants

======================= ==================== ===========================
Figure                  Value                Target
======================= ==================== ===========================
setup slack, func SS    +5.6 ps              0 or more
hold slack, func FF     +6.7 ps              0 or more
static drop, VSS        2.74%                at most 2%
static drop, VDD        1.81%                at most 2%
power (workload, TT)    126.5 mW             with 1.5 mW a macro added
placed cells            79,952               about 84,000
utilization             68.3%                66% at the floorplan
DRC, router, LVS        0, 0, pass           clean
clock skew              38.0 ps              
======================= ==================== ===========================

2 Failures, causes and fixes
============================

**ir.** The drop on VSS was 2.74%, at a clock buffer between the two
line-store columns (32.5, 128.0 um). The line store is the hottest group,
eight macros accessed in most cycles, and the VSS bumps of the plan stand
half a pitch east of the VDD bumps, so the nearest VSS pad lies 20 um away.
The M8 and M9 straps were 1.6 um wide at a 10.8 um pitch, which put only 40
VSS feed points under the 24 VSS pads. The straps are now sized from this
workload power: 2.0 um (the widest that the technology allows on M8) at a
7.2 um pitch on M8 and M9, and 0.8 um on M7, which gives 104 VSS and 96 VDD
feed points.

**gatesim.** From the third random start and from all ones, every run of the
synthesized netlist and some runs of the final one failed at cycle 1 on an
unexpected report word. The bench took report words before any clock edge
had sampled the reset, when a netlist's queue can hold any state. It now
judges report words only after the first edge that samples ``rst_n`` low.

**mutants.** This run used the bench of commit ``146e076``, which caught 19
of 30 mutants over all modules and was listed as pending. The bench of
commit ``913ec33`` catches 28 of 30 and 17 of 20 in control logic
(``--only mutants``, run ``function_final``).

**Project checks.** The scan shift, four-state netlist and self-test steps
failed at once, because the Makefile did not include the simulator's
command lines (fixed in commit ``348524d``). The floorplan, withdrawn-shape,
routed-figure, SLVT (13.8%) and clock checks passed.
