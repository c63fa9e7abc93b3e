.. ============================================================================
.. release_1_3.rst     release run of LIEKSA-IQD 1.3 (run 30)
.. ============================================================================

==========================================
Run record: release run of 1.3 (run 30)
==========================================

1 What was run
==============

``make signoff SIGNOFF_ARGS=--release`` ran in a fresh clone of commit
``ba21ae5`` with an empty build folder. It rebuilt the kit set-up, the 1.0
layout through its timing-repair stage, GDS and views, the patched copy of
1.1 with the ECO 1 stage on the 1.0 final database, its GDS and views, the
1.5 GHz grade from its synthesis at 666 ps to its GDS and views, and the
compact derivative from the 1.1 sources' synthesis at 714 ps to its GDS and
views. It ran the project's checks of the four final layouts and the whole
sign-off command on the four configurations with the release bars, under
which nothing may be open::

    SIGNOFF PASS lieksa_iqd: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults
    SIGNOFF PASS lieksa_iqd_eco1: 31 passed; not applicable: antenna,
    rebuilt, levels
    SIGNOFF PASS lieksa_iqd_1g5: 30 passed; not applicable: antenna,
    rebuilt, levels, faults
    SIGNOFF PASS lieksa_iqd_compact: 30 passed; not applicable: antenna,
    rebuilt, levels, faults
    41 passed, 0 failed

The whole target took 173 minutes, of which the four sign-off runs
took 32.0, 34.4, 34.7 and 33.0. Each ``record`` check compared the main figures with
``runs/signoff.csv`` and found them within its tolerance, the 1.0 rows from
run 16, the 1.1 rows from run 18, the grade's rows from run 24 and the
derivative's rows from run 29. The lock check compared the locked limits,
testbench, model and ECO 1 patch in all four runs. A CI rehearsal of
``.ci/run`` (empty home folder, clean clone) on commit ``ed35811``, whose
CI inputs equal the release commit's (the later commit adds run records and
the README), ran just before this run and beside its first minutes and gave
12 passed, 0 failed in 18.8 minutes.

2 Project checks
================

The table gives each step of the target and its result. The ``eco1-``,
``grade-`` and ``compact-`` steps are the same checks on the ECO layout in
``build/eco1``, on the grade in ``build/grade`` and on the derivative in
``build/compact``.

============================== ========================================================
Step                           Result
============================== ========================================================
check-floorplan to             every check of the 1.0 layout passed, as in the release
check-selftest-views           runs of 1.1 and 1.2
signoff-run                    ``SIGNOFF PASS lieksa_iqd: 29 passed``
eco1-check-floorplan to        every check of the ECO layout passed
eco1-check-xcheck-netlist
eco1-signoff-run               ``SIGNOFF PASS lieksa_iqd_eco1: 31 passed``
grade-check-floorplan to       every check of the grade passed, its pin, supply-pin and
grade-check-selftest-clock-    insertion comparisons with 1.1 included
reference
grade-signoff-run              ``SIGNOFF PASS lieksa_iqd_1g5: 30 passed``
compact-check-floorplan        10 checks passed on the derivative's layout (73.7% at the
                               floorplan, 1.500:1)
compact-check-withdrawn        no ``fakeram_256x128`` in its netlist, DEF or GDS
compact-check-route            routed and ECO figures at zero, no negative slack
compact-check-vt               SLVT 11.4% of 80,223 cells
compact-check-scan             16 chains shifted, 2,645 bits compared
compact-check-clocks           clock report of both modes at SS and FF; insertion
                               322.3 / 335.7 ps at SS and 211.8 / 213.2 ps at FF
compact-check-views            every port group within its budget
compact-check-xcheck-netlist   no unknown control output after each reset, on the netlist
compact-signoff-run            ``SIGNOFF PASS lieksa_iqd_compact: 30 passed``
============================== ========================================================

3 Layouts
=========

The final DEF of each layout equals that of the working build byte for
byte: 1.0 (``ee2e5cad...``) as in runs 16 and 17, 1.1 (``04faa51c...``) as
in runs 18 and 19, the grade (``d86c9c2e...``) as in runs 23 and 24, and
the derivative (``fd11f1be...``) as in runs 28 and 29. Every sign-off
figure of the derivative is therefore that of run 29, so the tables of
``compact.rst`` hold for this run, and the README gives them with this
run's commit.

4 Not run or not met
====================

* Antenna: not applicable, since the kit's LEFs state no antenna rule.
* Rebuilt and levels: not applicable for the four configurations, since
  none lists a committed view and the block has one level. Frozen and
  faults are not applicable for 1.0, which freezes nothing and plants no
  fault; faults for the grade and the derivative, which plant none of
  their own.
* Paths, power and drop figures that rest on the typical-only SRAM views are
  estimates.
