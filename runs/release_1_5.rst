.. ============================================================================
.. release_1_5.rst     release 1.5, kept commits and scan_en in shift (run 36)
.. ============================================================================

===================================================================
Run record: release 1.5, kept commits and scan_en in shift (run 36)
===================================================================

1 The change
============

Three faults of release 1.4 were corrected in the sources that every
implementation is built from.

A commit copied at the edge where a start of frame took the pending set,
while the last tile row of the frame before was still classified and the
frame that the start cut short held the third set, found no free set and
was dropped. The sets in use counted the aborted frame's set through
``frame_active``/``frame_set`` and through the context of the tile-row
buffer that it was filling, although that partial row is discarded. The
tile accumulators now give the buffers' pending flags (``buf_waiting``),
the top level splits the sets into those of complete rows waiting for the
classifier and those of the frame in progress and the open row, and the
shadow sets take a set free of both where there is one, else one that only
frames cut short and their open rows use. ``test=commit`` now expects the
late commit to be taken. On the RTL of release 1.4 it fails (region words of
the frame after Z that the model does not give, ``STATUS`` 00030047); on the
corrected RTL it passes, as do the other bench runs, with the new
assertions ``a_copy_kept`` and ``a_swap_free`` compiled in.

The shift constraints held ``scan_en`` at 1 by case analysis. No path from
the port was timed, and the timer passed no clock through a clock gate whose
test enable was held, so sign-off timed no register behind a gate in shift
(59,508 endpoints). The case analysis is gone: ``scan_en`` is timed with the
2,000 ps of every port to each SE pin and clock gate test enable, every
register is clocked in shift, and sign-off times 72,796 endpoints (stepping
B 73,291). The flow's own shift timing, which held the scan flops' SE pins
instead, now reads the committed constraints unchanged.

The coverage exclusion of the tile accumulators' swap branch claimed a
bound of 512 cycles. The classifier's bound was derived from the RTL: 148
cycles from a swap to the release of the buffer, against the 256 cycles of
the last tile row of a 512 x 64 frame. The exclusion states it, and
``a_swap_free`` asserts the excluded condition in every simulation.

2 Layouts
=========

Every implementation was laid out again from the corrected sources in the
working build. The first layouts showed that a new layout of 1.0 does not
keep its slot by itself, and four flow changes followed, each read from the
layout that showed it:

================================ ==================================================
Layout of 1.0                    Result
================================ ==================================================
first, stock pin placement,      205 pins in another order than 1.1's; mean register
"cost" SRAM gate search          arrival 343.0 / 349.4 ps at SS and 238.2 / 223.0 ps
                                 at FF (clk / axi_clk; 1.1: 322.2 / 341.7 and 203.1 /
                                 217.3), seven of ten SRAM gates on the root net of clk
"tap" search, trim to 1.1's      tree 310.8 ps at placement, 317.5 ps after the trim
insertion                        (-4.7 ps)
1.1's pins                       tree 344.0 ps at placement, 325.0 ps after routing
padding aimed at target plus     326.5 / 345.2 ps at SS, 203.8 / 218.9 ps at FF
routing gain (final)
================================ ==================================================

The same layouts of the old RTL with the new constraints and of the new RTL
with the old constraints put the tree at 375.6 and 365.9 ps at placement,
against 340.9 ps for release 1.4, so each change alone moved it. The
analysis of the tree found the whole clk tree about 31 ps later than in
release 1.4, with the register groups behind every gate and the ungated
registers alike, and the root net of clk carrying seven SRAM gates with up
to 260 um of wire.

The changes, in ``flow/settings.tcl`` and ``flow/cts.tcl``:

* Every full-die layout, 1.0 included, draws the pins of release 1.1.
* Every full-die layout hangs the SRAM gates with the "tap" search, which
  leaves out the trunk and the nets behind register gates; the compact
  derivative keeps "cost", and its layout is byte for byte what it was
  before the change.
* 1.0 trims its trees to the insertion of release 1.1, like the grade and
  the stepping.
* The padding at placement aimed each tree at the target less the routing
  gain, though routing takes the gain off the estimate, so it aimed 45 ps
  low; it now aims at the target plus the gain. The grade's tree had come
  40 ps early after routing and missed by 8.6 ps after a large trim; it now
  ends within 1.3 ps.
* The grade's spaced, half-NDR tree came at 357 ps at placement on its
  present netlist against 311 ps for the plain tree of 1.0; the grade takes
  the plain tree.

Two trials that limited which trunk cells the trim may resize (all but the
last, then only the delay buffers) left the grade 5.7 and 8.6 ps early and
were not taken: the cause was the size of the step that the padding's
wrong target left to the trim.

3 Project checks
================

The project's checks of ``make signoff`` ran on each final layout in the
working build, with the macro clock path check beside them.

================================ ========================================================
Step                             Result
================================ ========================================================
check-floorplan to               11 passed, 0 failed; SLVT 6.9% of 81,778 cells; 16 chains
check-selftest-views (1.0)       shifted, 2,645 bits compared; every self-test caught its
                                 planted fault
eco1-check-floorplan to          8 passed, 0 failed; SLVT 6.9% of 81,786 cells; the clock
eco1-check-xcheck-netlist        report gives 326.7 / 345.1 ps at SS and 204.0 / 218.9 ps
                                 at FF (``clk`` / ``axi_clk``)
grade-check-floorplan to         10 passed, 0 failed; SLVT 17.5%; insertion 322.1 / 343.1
grade-check-selftest-clock-      ps at SS and 204.0 / 217.1 ps at FF, within 5 ps of the
reference                        new 1.1's; LEF signal and supply pins equal to 1.1's
compact-check-floorplan to       8 passed, 0 failed; SLVT 10.9%; insertion 309.8 / 310.2
compact-check-xcheck-netlist     ps at SS and 198.6 / 197.9 ps at FF
lowpower-check-floorplan to      10 passed, 0 failed; SLVT 8.9% of 74,975 cells; insertion
lowpower-proof-release           324.0 / 348.1 ps at SS and 205.5 / 220.0 ps at FF; the
                                 proof against the 1.1 sources: 13,233 register bits, 124
                                 outputs, 43 macros
check-macro-clocks               each of the 43 macros of the five final netlists behind
                                 exactly its own gate
================================ ========================================================

After the flow's last comment change every layout was built again from
the committed scripts: 1.0 (final DEF ``dd55a452...``), 1.1
(``07d17209...``), the grade (``594c1f01...``), the derivative
(``9fdbd817...``) and the stepping (``2dc2c0eb...``) came out byte for
byte the same.

4 Sign-off
==========

Each configuration ran ``signoff run signoff/NAME.toml --release`` in the
working build, two at a time, after ``--record --only
constrained,exceptions`` had renewed the figures that the shift
constraints moved (timed endpoints 59,508 to 72,796, 73,291 for the
stepping; exceptions 2 to 1); every other recorded figure was compared
with the earlier rows and found within the record check's tolerance::

    SIGNOFF PASS lieksa_iqd_lowpower: 30 passed; not applicable: antenna,
    rebuilt, levels, faults
    SIGNOFF PASS lieksa_iqd_1g5: 30 passed; not applicable: antenna,
    rebuilt, levels, faults
    SIGNOFF PASS lieksa_iqd_compact: 30 passed; not applicable: antenna,
    rebuilt, levels, faults
    SIGNOFF PASS lieksa_iqd_eco1: 31 passed; not applicable: antenna,
    rebuilt, levels
    SIGNOFF PASS lieksa_iqd: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

The first whole run of 1.1 failed the ECO's goal on nets routed again
(29 against 22): its limit and the two removed cells that ``frozen``
excepts by name were those of the 1.0 netlist of release 1.4. Both were
set to the new netlist's (``_105128_`` and ``_105129_``, 29 nets, each on
a pin of an added or removed cell) and the run was made again. The first
whole run of the derivative failed ``frozen`` against a 1.1 whose pins
the first layout of 1.0 had moved, and ``record`` before the partial
record runs; it was made again on the final layouts.

Lines of 1.1's run (slack items from its report)::

    PASS  slack        36 of 36 items passed
        setup/func/SS    0.001898 ns, scan_in[15] to u_regs.staging[62]$_SDFFE_PP0P_/SI
        hold/func/FF     0.007374 ns, u_classifier.cluster_free$_DFF_P_/QN to
                         u_classifier.tile[2]$_DFFE_PP_/SI
        setup/shift/SS   7.1661 ns, scan_en to u_classifier.g_column[0].u_thumb_gate.u_icg/SE
        hold/shift/FF    0.007374 ns, as in the functional mode
    PASS  constrained  19 of 19 items passed
    PASS  frozen       7 of 7 items passed
    PASS  goals        8 of 8 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS lieksa_iqd_eco1: 31 passed; not applicable: antenna, rebuilt, levels

The table gives the main figures of each whole run.

========================== =========== =========== =========== =========== ===========
Figure                     1.0         1.1         Grade       Derivative  Stepping B
========================== =========== =========== =========== =========== ===========
Setup, func, SS (ps)       +1.9        +1.9        +19.2       +5.4        +16.3
Hold, FF (ps)              +7.4        +7.4        +7.1        +5.6        +6.9
Shift setup, SS (ns)       7.17        7.17        7.15        7.27        7.24
Drop VSS / VDD (%)         1.91 / 1.42 1.91 / 1.42 1.67 / 1.47 1.82 / 1.27 1.40 / 1.79
Power at TT (mW)           125.52      125.52      130.05      126.32      117.06
Placed cells               81,778      81,786      81,052      80,240      74,975
Synthesized cells          66,683      66,540      66,658      66,540      65,796
Wire (mm)                  644.2       644.2       656.2       662.7       651.6
Port skew (ps)             23.9        24.0        25.1        18.7        27.7
Coverage, lines / branches 100 / 100   100 / 100   100 / 100   100 / 100   100 / 99.8
Mutants, all / control     28 / 17     28 / 17     28 / 17     28 / 17     27 / 17
========================== =========== =========== =========== =========== ===========

Against release 1.4 the grade's setup slack rose from +8.0 to +19.2 ps and
its drop fell from 1.96% to 1.67% on VSS; 1.1's setup slack fell from
+9.4 to +1.9 ps, on the path from ``scan_in[15]`` to a scan input of the
register block, and its drop rose from 1.78% to 1.91% on VSS.

5 Not run or not met
====================

* No release run from a clean checkout was made: ``make signoff`` takes
  about four and a half hours. Each layout was rebuilt from the committed
  scripts in the working build with the same final DEF (Section 3), and
  the whole sign-off runs read those layouts.
* Antenna: not applicable, since the kit's LEFs state no antenna rule.
  Rebuilt and levels: not applicable, no committed view and one level.
  Frozen and faults are not applicable for 1.0; faults for the grade, the
  derivative and the stepping, which plant none of their own.
* The record rows other than timed endpoints and exceptions hold the
  figures of the earlier runs (runs 16, 18, 24, 29 and 33), within the
  record check's tolerance of this run's; no whole run with ``--record``
  was made.
* The SRAM clock leads of 1.0, 1.1 and the grade stand below the plan's
  60 ps (the README's known weaknesses); hold into every macro and setup
  are met in sign-off.
* A CI rehearsal (``.ci/run`` on a clean clone with an empty home folder)
  on commit ``a37226e`` gave 14 passed, 0 failed in 23 minutes; its routed
  layouts of 1.0, the grade, the derivative and the stepping and its final
  ECO 1 layout equal the working build's byte for byte.
* Paths, power and drop figures that rest on the typical-only SRAM views
  are estimates.
