.. ============================================================================
.. release_1_0.rst     release run of LIEKSA-IQD 1.0 (run 17)
.. ============================================================================

==========================================
Run record: release run of 1.0 (run 17)
==========================================

1 What was run
==============

``make signoff SIGNOFF_ARGS=--release`` ran in a fresh clone of commit
``1724266`` with an empty build folder, on 8 threads. It rebuilt the kit
set-up, synthesis, layout, ECO stage, GDS and views, passed every project
check of the final layout, and ran the whole sign-off command with its
release bars, under which nothing may be open::

    SIGNOFF PASS lieksa_iqd: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults
    12 passed, 0 failed

The sign-off run took 33 minutes. The ``record`` check compared every main
figure with ``runs/signoff.csv``, which run 16 wrote, and all were equal,
so the file holds the release run's figures as well. The command does not
write the record in a release run.

2 Project checks
================

The project's checks of the final layout all passed, in the order below.

======================== ===========================================================
Step                     Result
======================== ===========================================================
check-floorplan          10 checks passed
check-withdrawn          no ``fakeram_256x128`` in the kit set-up, netlist, DEF or GDS
check-route              routed and ECO figures at zero, no negative slack
check-vt                 SLVT 6.9% of 80,287 cells
check-scan               16 chains shifted, 2,645 bits compared
check-clocks             clock report of both modes at SS and FF
check-views              every port group within its budget at SS and FF
check-xcheck-netlist     no unknown control output after each reset, on the netlist
self-tests               every project check failed on its bad input
======================== ===========================================================

3 Same layout as run 16
=======================

The release run's final DEF, scan chain file, layout picture and view check
table are the same as those of run 16 (``signoff_full5.rst``), byte for
byte, and every sign-off figure is equal. The figures, paths, clock trees
and before-and-after tables of that record therefore hold for the release
run, and the README's table gives them with this run's commit.

4 Not run or not met
====================

* Antenna: not applicable, since the kit's LEFs state no antenna rule
  (``signoff_full5.rst``, Section 7).
* Frozen, rebuilt, levels and faults: not applicable, since the
  configuration freezes nothing, lists no committed view and no fault, and
  the block has one level.
* Paths, power and drop figures that rest on the typical-only SRAM views are
  estimates.
