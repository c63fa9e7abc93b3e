.. ============================================================================
.. release_1_2.rst     release run of LIEKSA-IQD 1.2 (run 25)
.. ============================================================================

==========================================
Run record: release run of 1.2 (run 25)
==========================================

1 What was run
==============

``make signoff SIGNOFF_ARGS=--release`` ran in a fresh clone of commit
``1d06cfc`` with an empty build folder. It rebuilt the kit set-up, the 1.0
layout through its timing-repair stage, GDS and views, the patched copy of
1.1 with the ECO 1 stage on the 1.0 final database, its GDS and views, and
the 1.5 GHz grade from its synthesis at 666 ps to its GDS and views. It ran
the project's checks of the three final layouts and the whole sign-off
command on the three configurations with the release bars, under which
nothing may be open::

    SIGNOFF PASS lieksa_iqd: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults
    SIGNOFF PASS lieksa_iqd_eco1: 31 passed; not applicable: antenna,
    rebuilt, levels
    SIGNOFF PASS lieksa_iqd_1g5: 30 passed; not applicable: antenna,
    rebuilt, levels, faults
    32 passed, 0 failed

The whole target took 130 minutes, of which the three sign-off runs
took 32, 35 and 33. Each ``record`` check compared the main figures with
``runs/signoff.csv`` (19 of 19 items) and found them within its tolerance, the 1.0 rows from
run 16, the 1.1 rows from run 18 and the grade's rows from run 24. The lock
check compared the locked limits, testbench, model and ECO 1 patch in all
three runs. A CI rehearsal of ``.ci/run`` on the same commit ran beside the
first half of this run and gave 11 passed, 0 failed in 15.5 minutes.

2 Project checks
================

The table gives each step of the target and its result. The ``eco1-``
and ``grade-`` steps are the same checks on the ECO layout in
``build/eco1`` and on the grade in ``build/grade``.

============================== ========================================================
Step                           Result
============================== ========================================================
check-floorplan to             as in the release run of 1.1 (``release_1_1.rst``):
check-selftest-views           every check of the 1.0 layout passed
signoff-run                    ``SIGNOFF PASS lieksa_iqd: 29 passed``
eco1-check-floorplan to        every check of the ECO layout passed, as in the release
eco1-check-xcheck-netlist      run of 1.1
eco1-signoff-run               ``SIGNOFF PASS lieksa_iqd_eco1: 31 passed``
grade-check-floorplan          10 checks passed on the grade's layout
grade-check-withdrawn          no ``fakeram_256x128`` in the grade's netlist, DEF or GDS
grade-check-route              routed and ECO figures at zero, no negative slack
grade-check-vt                 SLVT 13.2% of 80,455 cells
grade-check-scan               16 chains shifted, 2,645 bits compared
grade-check-clocks             clock report of both modes at SS and FF; insertion
                               321.3 / 343.6 ps at SS and 202.5 / 218.4 ps at FF
                               against 1.1's, within 1.9 ps (tolerance 5 ps)
grade-check-views              every port group within its budget at the grade's
                               periods; 250 signal pins and both supply pins equal
                               to 1.1's LEF
grade-check-xcheck-netlist     no unknown control output after each reset, on the netlist
grade-check-selftest-views     the view check failed on each of 16 broken copies,
                               a moved pin and a moved M9 strap among them
grade-check-selftest-clock-    the insertion comparison failed on a reference past
reference                      its tolerance and on a missing reference
grade-signoff-run              ``SIGNOFF PASS lieksa_iqd_1g5: 30 passed``
============================== ========================================================

3 Layouts
=========

The final DEF and database of each layout equal those of the working build
byte for byte: 1.0 (``ee2e5cad...``) as in runs 16 and 17, 1.1
(``04faa51c...``) as in runs 18 and 19, and the grade (``d86c9c2e...``) as
in runs 23 and 24. Every sign-off figure of the grade is that of run 24, so
the tables of ``grade_1g5.rst`` hold for this run, and the README gives
them with this run's commit.

4 Not run or not met
====================

* Antenna: not applicable, since the kit's LEFs state no antenna rule.
* Rebuilt and levels: not applicable for the three configurations, since
  none lists a committed view and the block has one level. Frozen and
  faults are not applicable for 1.0, which freezes nothing and plants no
  fault; faults for the grade, which plants none of its own.
* Paths, power and drop figures that rest on the typical-only SRAM views are
  estimates.
