.. ============================================================================
.. release_run_1_5.rst     release run of 1.5 with the eight-entry bench case (run 37)
.. ============================================================================

=======================================================================
Run record: release run of 1.5 with the eight-entry bench case (run 37)
=======================================================================

1 The change
============

``test=regions`` gained a frame that keeps all eight entries of
clustering's region table open while the runs below continue them (commit
``04a81b0``; block specification 5.2 states the rule that it tests). A
one-line fault of the touch search in clustering (``lowest_from`` never
reporting a set bit) passed every bench run of release 1.5 and fails this
frame at the report port; the run record of the mutant check, Section 6,
gives the fault, the failing words and why survivor 1 stays unseen at
every output. No RTL, constraint, flow script or limit changed.

2 The run
=========

``make signoff SIGNOFF_ARGS=--release`` ran in a fresh clone of commit
``04a81b0`` under ``/work``, with ``build`` linked to an empty folder, from
02:58 to 07:23 (265 minutes). It rebuilt the kit set-up, synthesis
and the five layouts and views, ran the project's checks of each final
layout and the stepping's two proofs, and the whole sign-off run of each
configuration with the release bars.

Every final DEF came out byte for byte as in layout run 36: 1.0
``dd55a452...``, 1.1 ``07d17209...``, the grade ``594c1f01...``, the
derivative ``9fdbd817...`` and stepping B ``2dc2c0eb...``. The layout
figures of release 1.5 therefore stand as recorded in run 36.

::

    ==== signoff-run: PASS, 37.4 min
    SIGNOFF PASS lieksa_iqd: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults
    ==== eco1-signoff-run: PASS, 46.6 min
    SIGNOFF PASS lieksa_iqd_eco1: 31 passed; not applicable: antenna,
      rebuilt, levels
    ==== grade-signoff-run: PASS, 39.2 min
    SIGNOFF PASS lieksa_iqd_1g5: 30 passed; not applicable: antenna,
      rebuilt, levels, faults
    ==== compact-signoff-run: PASS, 37.2 min
    SIGNOFF PASS lieksa_iqd_compact: 30 passed; not applicable: antenna,
      rebuilt, levels, faults
    ==== lowpower-signoff-run: PASS, 41.5 min
    SIGNOFF PASS lieksa_iqd_lowpower: 30 passed; not applicable: antenna,
      rebuilt, levels, faults
    52 passed, 0 failed

All 52 steps passed: the 47 project checks of the five final layouts
(the stepping's equivalence proof and its proof against the 1.1 sources
among them) and the five sign-off runs. Lock passed in each run, and each
record check found its recorded figures (19 of 19). ``make
check-macro-clocks`` on the five final netlists of the run afterwards:
each of the 43 macros behind exactly its own gate, in all five.

Lines of 1.1's run::

    PASS  slack        36 of 36 items passed
        setup/func/SS    0.001898 ns, scan_in[15] to u_regs.staging[62]$_SDFFE_PP0P_/SI
        hold/func/FF     0.007374 ns, u_classifier.cluster_free$_DFF_P_/QN to
                         u_classifier.tile[2]$_DFFE_PP_/SI
        setup/shift/SS   7.1661 ns, scan_en to u_classifier.g_column[0].u_thumb_gate.u_icg/SE
    PASS  bench        16 of 16 items passed     (run/test=regions: BENCH PASS)
    PASS  gatesim      24 of 24 items passed     (synth/test=regions, final/test=regions: pass)
    PASS  coverage     5 of 5 items passed
    PASS  mutants      2 of 2 items passed       (28 of 30, 17 of 20)
    PASS  record       19 of 19 items passed

3 Figures
=========

The figures of each whole run equal those of run 36 (record of release
1.5, Section 4) in every row below.

========================== =========== =========== =========== =========== ===========
Figure                     1.0         1.1         Grade       Derivative  Stepping B
========================== =========== =========== =========== =========== ===========
Setup, func, SS (ps)       +1.9        +1.9        +19.2       +5.4        +16.3
Hold, FF (ps)              +7.4        +7.4        +7.1        +5.6        +6.9
Shift setup, SS (ns)       7.17        7.17        7.15        7.27        7.24
Drop VSS / VDD (%)         1.91 / 1.42 1.91 / 1.42 1.67 / 1.47 1.82 / 1.27 1.40 / 1.79
Power at TT (mW)           125.52      125.52      130.05      126.32      117.06
Coverage, lines / branches 100 / 100   100 / 100   100 / 100   100 / 100   100 / 99.8
Mutants, all / control     28 / 17     28 / 17     28 / 17     28 / 17     27 / 17
========================== =========== =========== =========== =========== ===========

4 Not run or not met
====================

* Antenna: not applicable, since the kit's LEFs state no antenna rule.
  Rebuilt and levels: not applicable, no committed view and one level.
  Frozen and faults are not applicable for 1.0; faults for the grade, the
  derivative and the stepping, which plant none of their own.
* The record rows other than timed endpoints and exceptions hold the
  figures of the earlier runs (runs 16, 18, 24, 29 and 33), within the
  record check's tolerance of this run's; the run did not renew them.
* The SRAM clock leads of 1.0, 1.1 and the grade stand below the plan's
  60 ps (the README's known weaknesses); hold into every macro and setup
  are met in sign-off.
* The mutant survivors are those of the mutant record, Section 5 (and the
  stepping's sixth); the new frame catches none of them, and survivor 1
  changes no output.
* Paths, power and drop figures that rest on the typical-only SRAM views
  are estimates.
* A CI rehearsal (``.ci/run`` on a clean clone with an empty home folder)
  on commit ``e330382``, which holds every change but this record and the
  README, gave 14 passed, 0 failed in 35 minutes; its routed layouts of
  1.0, the grade, the derivative and the stepping and its final ECO 1
  layout equal this run's byte for byte.
