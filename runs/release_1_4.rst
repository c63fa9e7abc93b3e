.. ============================================================================
.. release_1_4.rst     release run of LIEKSA-IQD 1.4 (run 35)
.. ============================================================================

==========================================
Run record: release run of 1.4 (run 35)
==========================================

1 What was run
==============

``make signoff SIGNOFF_ARGS=--release`` ran in a fresh clone of commit
``04b28ee`` with an empty build folder. It rebuilt the kit set-up, the 1.0
layout through its timing-repair stage, GDS and views, the patched copy of
1.1 with the ECO 1 stage on the 1.0 final database, its GDS and views, the
1.5 GHz grade from its synthesis at 666 ps to its GDS and views, the
compact derivative from the 1.1 sources' synthesis at 714 ps to its GDS and
views, and stepping B from the synthesis of its patched copy at 714 ps to
its GDS and views. It ran the project's checks of the five final layouts,
the stepping's two proofs, and the whole sign-off command on the five
configurations with the release bars, under which nothing may be open::

    SIGNOFF PASS lieksa_iqd: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults
    SIGNOFF PASS lieksa_iqd_eco1: 31 passed; not applicable: antenna,
    rebuilt, levels
    SIGNOFF PASS lieksa_iqd_1g5: 30 passed; not applicable: antenna,
    rebuilt, levels, faults
    SIGNOFF PASS lieksa_iqd_compact: 30 passed; not applicable: antenna,
    rebuilt, levels, faults
    SIGNOFF PASS lieksa_iqd_lowpower: 30 passed; not applicable: antenna,
    rebuilt, levels, faults
    52 passed, 0 failed

The whole target took 259 minutes. The five layouts and their views were
built in its first 27 minutes; the five sign-off runs took 36.6, 38.6,
40.5, 38.2 and 46.5 minutes, each after its layout's project checks (7.0,
4.6, 6.1, 4.4 and 9.0 minutes, the stepping's two proofs included). Each
``record`` check compared the main figures with ``runs/signoff.csv`` and
found them within its tolerance: the 1.0 rows from run 16, the 1.1 rows
from run 18, the grade's rows from run 24, the derivative's rows from run
29 and the stepping's rows from run 33. The lock check compared the locked
limits, testbench, model and ECO 1 patch in all five runs.

2 Project checks
================

The table gives each step of the target and its result. The ``eco1-``,
``grade-``, ``compact-`` and ``lowpower-`` steps are the same checks on the
ECO layout in ``build/eco1``, on the grade in ``build/grade``, on the
derivative in ``build/compact`` and on the stepping in ``build/lowpower``.

================================ ========================================================
Step                             Result
================================ ========================================================
check-floorplan to               every check of the 1.0 layout passed, as in the release
check-selftest-views             runs of 1.1 to 1.3
signoff-run                      ``SIGNOFF PASS lieksa_iqd: 29 passed``
eco1-check-floorplan to          every check of the ECO layout passed
eco1-check-xcheck-netlist
eco1-signoff-run                 ``SIGNOFF PASS lieksa_iqd_eco1: 31 passed``
grade-check-floorplan to         every check of the grade passed, its pin, supply-pin and
grade-check-selftest-clock-      insertion comparisons with 1.1 included
reference
grade-signoff-run                ``SIGNOFF PASS lieksa_iqd_1g5: 30 passed``
compact-check-floorplan to       every check of the derivative passed, as in the release
compact-check-xcheck-netlist     run of 1.3
compact-signoff-run              ``SIGNOFF PASS lieksa_iqd_compact: 30 passed``
lowpower-check-floorplan         the stepping's floorplan checks passed, its spare count by
                                 region and reach included; 17 planted faults caught
lowpower-check-withdrawn         no ``fakeram_256x128`` in its set-up, netlist, DEF or GDS
lowpower-check-route             routed and ECO figures at zero, no negative slack
lowpower-check-vt                SLVT 12.8% of 75,308 cells
lowpower-check-scan              16 chains shifted (15 of 868 and one of 291), 2,643 bits
                                 compared
lowpower-check-clocks            clock report of both modes at SS and FF; insertion
                                 322.3 / 345.6 ps at SS and 200.8 / 219.3 ps at FF,
                                 within 5 ps of 1.1's (+0.1 / +3.9 and -2.3 / +2.0 ps)
lowpower-check-views             every port group within its budget; LEF signal and
                                 supply pins equal to 1.1's
lowpower-check-xcheck-netlist    no unknown control output after each reset, on the netlist
lowpower-equivalence             final netlist equal to the patched RTL
lowpower-proof-release           patched RTL against the 1.1 sources: 13,233 register bits
                                 and 124 output bits equal, 43 macros with equal pins and
                                 sound clock enables; both macro models hold on an edge
                                 with ``ce`` low
lowpower-signoff-run             ``SIGNOFF PASS lieksa_iqd_lowpower: 30 passed``
================================ ========================================================

3 Layouts
=========

The final DEF of each layout equals that of the working build byte for
byte: 1.0 (``ee2e5cad...``) as in runs 16 and 17, 1.1 (``04faa51c...``) as
in runs 18 and 19, the grade (``d86c9c2e...``) as in runs 23 and 24, the
derivative (``fd11f1be...``) as in runs 28 and 29, and the stepping
(``5f49f4e9...``) as in runs 33 and 34; the stepping's routed and ECO-stage
DEFs (``67e51e5f...``, ``581e57d9...``) equal those of the working build as
well, and its layout picture equals ``runs/layout_lowpower.png``. Every
sign-off figure of the stepping is therefore that of run 33, so the tables
of ``lowpower.rst`` hold for this run, and the README gives them with this
run's commit.

4 Not run or not met
====================

* Antenna: not applicable, since the kit's LEFs state no antenna rule.
* Rebuilt and levels: not applicable for the five configurations, since
  none lists a committed view and the block has one level. Frozen and
  faults are not applicable for 1.0, which freezes nothing and plants no
  fault; faults for the grade, the derivative and the stepping, which plant
  none of their own.
* The macro clock path check (``make check-macro-clocks``) came after the
  release commit and is not part of this run; it was run on the working
  build's final netlists, which equal this run's.
* Paths, power and drop figures that rest on the typical-only SRAM views are
  estimates. Sign-off's power figure leaves out the SRAMs' address and data
  pin energy (3.47 mW at the workload's activity).
* No CI rehearsal ran beside this run. CI passed on the release commit
  ``04b28ee`` in 26 minutes, and a rehearsal of ``.ci/run`` (empty home
  folder, clean clone) on commit ``5c8cd66``, after this run, gave 14
  passed, 0 failed in 32 minutes.
