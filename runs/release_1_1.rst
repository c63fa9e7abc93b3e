.. ============================================================================
.. release_1_1.rst     release run of LIEKSA-IQD 1.1 (run 19)
.. ============================================================================

==========================================
Run record: release run of 1.1 (run 19)
==========================================

1 What was run
==============

``make signoff SIGNOFF_ARGS=--release`` ran in a fresh clone of commit
``d2d3340`` with an empty build folder, on 8 threads. It rebuilt the kit
set-up, synthesis, the 1.0 layout through its timing-repair stage, GDS and
views, then
the patched copy of 1.1, its synthesis, the ECO 1 stage on the 1.0 final
database, its GDS and views. It ran the project's checks of both final
layouts and the whole sign-off command on both configurations with the
release bars, under which nothing may be open::

    SIGNOFF PASS lieksa_iqd: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults
    SIGNOFF PASS lieksa_iqd_eco1: 31 passed; not applicable: antenna,
    rebuilt, levels
    21 passed, 0 failed

The whole target took 82 minutes, of which the two sign-off runs took 32
and 35. Both ``record`` checks compared every main figure with
``runs/signoff.csv`` (19 of 19 items) and found each equal to its recorded
value, the 1.0 rows from run 16 and the 1.1 rows from run 18. In the run of 1.1 the ``frozen`` check found no change
of ports, pins, pin order, outline, clock tree or placement but the two
listed removals (5 cells added, 2 removed, 0 resized, 0 moved, 22 nets
routed again), every goal held, and the ``faults`` check saw the planted 1.0
rule caught by ``run/test=loss_next`` (``BENCH FAIL: 4 errors``). The lock
check compared the locked limits in both runs.

An earlier release run of the same commit, in a clone in which the lock copy
could not be compared (lock not applicable), passed the 1.0 sign-off run and
the ECO's project checks and was then stopped. This run is the second.

2 Project checks
================

The project's checks passed on both final layouts, in the order below.

The table gives each step of the target and its result. The ``eco1-``
steps are the same checks on the ECO layout in ``build/eco1``.

============================== ========================================================
Step                           Result
============================== ========================================================
check-floorplan                10 checks passed
check-withdrawn                no ``fakeram_256x128`` in the kit set-up, netlist, DEF or GDS
check-route                    routed and ECO figures at zero, no negative slack
check-vt                       SLVT 6.9% of 80,287 cells
check-scan                     16 chains shifted, 2,645 bits compared
check-clocks                   clock report of both modes at SS and FF
check-views                    every port group within its budget at SS and FF
check-xcheck-netlist           no unknown control output after each reset, on the netlist
check-selftest, -layout,       every project check failed on its bad input
-views
signoff-run                    ``SIGNOFF PASS lieksa_iqd: 29 passed``
eco1-check-floorplan           10 checks passed on the ECO layout
eco1-check-withdrawn           no ``fakeram_256x128`` in the patched netlist, ECO DEF or GDS
eco1-check-route               ECO figures at zero, no negative slack
eco1-check-vt                  SLVT 6.9% of 80,290 cells
eco1-check-scan                16 chains shifted, 2,645 bits compared
eco1-check-clocks              clock report of both modes at SS and FF
eco1-check-views               every port group within its budget at SS and FF
eco1-check-xcheck-netlist      no unknown control output after each reset, on the netlist
eco1-signoff-run               ``SIGNOFF PASS lieksa_iqd_eco1: 31 passed``
============================== ========================================================

3 Layouts
=========

The 1.0 final DEF equals that of run 17 and the ECO's final DEF that of
run 18, byte for byte. Both GDS files equal those runs' but for the dates in
their library and structure headers. Every sign-off figure of both runs is
that of run 17 and run 18, so the tables of ``release_1_0.rst``,
``signoff_full5.rst`` and ``eco1.rst`` hold for this run, and the README
gives them with this run's commit.

4 Not run or not met
====================

* Antenna: not applicable, since the kit's LEFs state no antenna rule.
* Rebuilt and levels: not applicable for both configurations, since neither
  lists a committed view and the block has one level. Frozen and faults are
  not applicable for 1.0, which freezes nothing and plants no fault.
* Paths, power and drop figures that rest on the typical-only SRAM views are
  estimates.
