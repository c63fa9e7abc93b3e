.. ============================================================================
.. README.rst     layout runs of lieksa_iqd
.. ============================================================================

======================
LIEKSA-IQD layout runs
======================

Each run took the RTL of its day through synthesis and the flow of this
repository on the full design. Figures are at SS in the functional mode
(setup) and at FF (hold), from the router's own timing with estimated wires
up to global routing and extracted wires after detailed routing. The SRAM
views are typical only, so every figure that crosses an SRAM is an estimate.

1 Runs
======

The table gives each run that decided something, one row per stage reached.
Overflow counts global-routing edges over their real capacity, DRC the
router's violations after detailed routing, and area the standard cells
without fill. The SLVT share was 32% after the tree in run 3, 69% in run 4 and
11% after routing in run 5.

===  ============================  ==========  =========  ==========  ========  ========  =====  ==========
Run  Netlist                       Stage       WNS (ps)   TNS (ns)    Hold      Overflow  DRC    Area (um2)
===  ============================  ==========  =========  ==========  ========  ========  =====  ==========
1    57,415 cells, with ``FAx1``   place       -982.2     -195.4      -41.4                      10,359
2    65,653 cells, no ``FAx1``     place       -194.8     -94.6       -42.5                      11,447
2                                  cts         -269.8     -218.4      -66.7                      13,033
2                                  route       -193.8     -171.3      -4.0        0         16     13,396
3    RTL update, SLVT clock tree   place       -235.4     -107.6      -40.5                      11,447
3                                  cts         -273.1     -408.3      -59.4                      13,177
3                                  route       -182.8     -177.1      -2.4        0         0      13,397
4    65,745 cells                  cts         -573.6     -2,692.4    -163.1                     14,180
5    as run 4, no crosstalk        place       -56.1      -3.8        -7.9                       11,399
5                                  cts         -54.6      -25.6       0.7                        12,048
5                                  route       -7.8       -0.05       1.5         0         0      12,247
6    65,575 cells, shift by flops  place       -142.7     -23.7       -8.3                       11,389
6                                  route       -26.0      -11.0       2.8         0         0      12,324
7    as run 6, routed repair       cts         -103.6     -67.4       0.0                        11,920
7                                  route       -13.6      -3.1        4.8         0         0      12,249
7                                  final       -13.7      -3.1        4.8         0         0      12,249
8    as run 7, port buffers        route       -76.0      -41.5       0.4         0         0      12,253
8                                  final       -76.2      -41.6       0.4         0         0      12,253
9    synthesis derate, margins     route       -16.4      -4.9        2.6         0         0      12,294
10   registered start of frame     route       32.7       0.0         6.9         0         0      12,539
10                                 final       32.6       0.0         2.7         0         0      12,539
11   run 10, clean checkout        final       32.6       0.0         2.7         0         0      12,229
12   wider M7, M8 and M9 straps    route       45.1       0.0         7.2         0         0      12,228
13   run 12, clean checkout        final       44.9       0.0         7.2         0         0      11,985
14   M7 straps at 0.64 um          final       37.0       0.0         7.3         0         0      12,000
15   40 ps clock-port skew         route       30.8       0.0         8.7         0         0      12,453
15                                 final       30.7       0.0         8.8         0         0      12,453
16   run 15, clean checkout        final       30.7       0.0         8.8         0         0      12,143
17   release, clean checkout       final       30.7       0.0         8.8         0         0      12,143
18   ECO 1 on the run 17 layout    eco1        30.7       0.0         8.8         0         0      12,143
19   release 1.1, clean checkout   eco1        30.7       0.0         8.8         0         0      12,143
20   1.1 at 666 ps, 66,993 cells   route       29.0       0.0         6.5         0         0      12,380
21   run 20, M8 at 5.4 um          route       25.3       0.0         8.0         0         77     12,515
22   1.1's pins, M8 6.08, M7 5.4   route       34.4       0.0         6.7         0         0      12,381
23   SLVT gates, insertion trim    route       29.3       0.0         7.3         0         0      12,429
23                                 final       29.2       0.0         6.8         0         0      12,429
24   run 23, whole sign-off        final       29.2       0.0         6.8         0         0      12,429
25   release 1.2, clean checkout   final       29.2       0.0         6.8         0         0      12,429
26   compact die, first floorplan  route       39.7       0.0         6.8         0         0      12,431
27   compact, trials of the grid   route       26.4       0.0         5.8         0         0      12,411
28   M9 6.08, SRAM buffer per two  route       32.8       0.0         7.3         0         0      12,408
28                                 final       39.6       0.0         6.8         0         0      12,408
29   run 28, whole sign-off        final       39.6       0.0         6.8         0         0      12,109
30   release 1.3, clean checkout   final       39.6       0.0         6.8         0         0      12,109
31   stepping B on 1.3's scripts   final       35.0       0.0         5.8         0         0      12,654
32   spares, chains by branch      final       47.2       0.0         6.4         0         0      12,093
33   run 32, tie nets renamed      final       47.2       0.0         6.4         0         0      11,783
34   run 33, release bars          final       47.2       0.0         6.4         0         0      11,783
35   release 1.4, clean checkout   final       47.2       0.0         6.4         0         0      11,783
36   1.0, kept commit, 1.1's slot  final       35.4       0.0         7.5         0         0      12,556
36   1.1, ECO 1 on run 36's 1.0    final       \-         \-          \-          0         0      12,247
36   grade, plain tree             final       40.1       0.0         7.2         0         0      12,542
36   compact derivative            final       31.7       0.0         5.7         0         0      12,381
36   stepping B                    final       42.6       0.0         7.0         0         0      12,092
37   release 1.5, clean checkout   final       42.6       0.0         7.0         0         0      12,092
===  ============================  ==========  =========  ==========  ========  ========  =====  ==========

Sign-off's timing, electrical and clock checks passed on the final layout of
run 10, at 5.6 ps of setup slack (SS) and 6.7 ps of hold slack (FF). Run 11
rebuilt run 10 from a clean checkout by ``make signoff`` (its area figure is
sign-off's, without fill and taps), and its whole sign-off run failed only
the static drop on VSS (2.74%) and, through the bench, gate simulation. Run
12 widens the top straps for the drop. Run 13 rebuilt it from a clean
checkout, and its whole sign-off run failed DRC alone, on the M7 straps'
width; run 14 is that fix, and its whole sign-off run from a clean checkout
gave SIGNOFF PASS. Run 15 adds 40 ps of skew between the two clock ports as
inter-clock uncertainty, and an ECO stage between routing and the final
stage, which found nothing to repair. Sign-off's timing, electrical and
clock checks passed on it at 9.4 ps of setup slack (SS) and 8.9 ps of hold
slack (FF). Run 16 rebuilt it from a clean checkout into the same final
DEF, and its whole sign-off run gave SIGNOFF PASS. Run 17 is the release run of 1.0: the
same rebuild from a clean checkout, with the sign-off command's release bars,
gave SIGNOFF PASS and the same layout. Run 18 is functional ECO 1 of
release 1.1 on the final database of run 17: 5 cells added, 2 removed and
20 nets routed again, with no cell of 1.0 moved and the worst slack of each
mode and corner within 0.1 ps of run 17's. Run 19 is the release run of 1.1:
``make signoff`` with the release bars on a clean checkout rebuilt both
layouts as in runs 17 and 18 and gave SIGNOFF PASS for both configurations.
Runs 20 to 23 are the 1.5 GHz grade of release 1.1, built from the 1.1
sources at a 666 ps core clock in its own folder (record
``grade_1g5.rst``). Run 20 met timing at sign-off but not the drop, the
pins or the clock insertion of 1.1; run 21 broke the M8 spacing rule; run
22 took 1.1's pins and a denser grid, and its tree came late; run 23 passed
every project check of the grade. Run 24 is the whole sign-off run of run
23's layout with ``--record``, which gave SIGNOFF PASS. Run 25 is the
release run of 1.2: ``make signoff`` with the release bars on a clean
checkout rebuilt the layouts of runs 17, 18 and 23 byte for byte and gave
SIGNOFF PASS for the three configurations.
Runs 26 to 28 are the compact derivative of release 1.1, the 1.1 sources at
1.4 GHz in a die of 303.156 x 203.580 um (record ``compact.rst``). Run 26
routed clean on its first floorplan and met timing, but dropped 2.11% on
VSS; run 27 is a set of trial layouts of the grid and the window channel
(the figures of one), none signed off; run 28 adds the derivative's M9
straps at 6.08 um and an SRAM clock buffer for every two macros. Run 29 is
the whole sign-off run of run 28's layout with ``--record``, which gave
SIGNOFF PASS (its area figure is sign-off's, without fill and taps). Run
30 is the release run of 1.3: ``make signoff`` with the release bars on a
clean checkout rebuilt the layouts of runs 17, 18, 23 and 28 byte for byte
and gave SIGNOFF PASS for the four configurations.
Runs 31 to 33 are stepping B, the 1.1 sources with a power patch, in the
slot of 1.1 (record ``lowpower.rst``). Run 31 is a trial of the patched
netlist on the scripts of 1.3, outside make, which drew 117.85 mW; run 32
adds the spare cells, the chains ordered by clock branch and the trim to
1.1's insertion, and its whole sign-off run stopped on a net named like a
cell; run 33 renames the spare tie nets, and its whole sign-off run with
``--record`` gave SIGNOFF PASS at 117.10 mW (its area figure is
sign-off's); run 34 signed off the same layout with the release bars in
the working build. Cell area of runs 31 and 32 is the flow's, with the
taps. Run 35 is the release run of 1.4: ``make signoff`` with the release
bars on a clean checkout rebuilt the layouts of runs 17, 18, 23, 28 and 33
byte for byte and gave SIGNOFF PASS for the five configurations.
Run 36 lays out all five implementations again from the corrected sources
of release 1.5 (the kept commit, ``scan_en`` timed in shift) in the working
build, with 1.0 on 1.1's pins and trimmed to 1.1's insertion, the SRAM
gates of every full-die layout hung off the trunk, and the padding aimed at
the target plus the routing gain (record ``release_1_5.rst``). Each
configuration was signed off with the release bars in the working build.
The figures are the flow's; 1.1's area is sign-off's, without taps.
Run 37 is the release run of 1.5: ``make signoff`` with the release bars on
a clean checkout of the commit that adds the eight-entry frame to
``test=regions`` rebuilt the five layouts of run 36 byte for byte and gave
SIGNOFF PASS for the five configurations (record ``release_run_1_5.rst``);
its row repeats the stepping's figures.

Run 6 times shift with the scan flops held in shift rather than the port, so
that the registers behind clock gates are timed in shift. Run 7 adds a second
pass to the placing of the SRAM gates on the tree and a timing repair on
extracted wires after detailed routing. Its routed netlist is proved equal to
the RTL, and its placed DEF passes the early sign-off checks of constraints
and taps. The routed netlist of run 9 failed the proof, and its layout was
not taken further.

2 Records
=========

The records below give the cause and the fix of each change.

==============================  ====================================================
Record                          Subject
==============================  ====================================================
``synthesis_full_adder.rst``    the kit's full adder and the classifier's products
``first_route.rst``             macro spacing at routing, clock tree and port paths
``router_crosstalk.rst``        crosstalk in the router's timing estimate (run 4)
``signoff_timing_run7.rst``     sign-off timing, electrical and clock checks (run 7)
``signoff_timing_run8.rst``     port buffers and the margins of repair (run 8)
``sram_gate_tap.rst``           an SRAM clock gate hung on a data net (run 9)
``run10_final.rst``             a layout that meets sign-off timing (run 10)
``orientations.rst``            cell counts at 3 to 6 orientations
``mutants_baseline.rst``        the mutant check and the bench's input handover
``signoff_full1.rst``           first whole sign-off run (run 7)
``signoff_full2.rst``           make signoff from a clean checkout (run 11)
``signoff_full3.rst``           make signoff with the sized grid (run 13)
``signoff_full4.rst``           make signoff that passes (run 14)
``signoff_full5.rst``           closing run under the updated limits (run 16)
``release_1_0.rst``             release run of 1.0 (run 17)
``eco1.rst``                    functional ECO 1, the loss flag (run 18)
``release_1_1.rst``             release run of 1.1 (run 19)
``grade_1g5.rst``               the 1.5 GHz grade of 1.1 (runs 20 to 24)
``release_1_2.rst``             release run of 1.2 (run 25)
``compact.rst``                 the compact derivative of 1.1 (runs 26 to 29)
``release_1_3.rst``             release run of 1.3 (run 30)
``lowpower.rst``                stepping B of the 1.4 GHz block (runs 31 to 34)
``release_1_4.rst``             release run of 1.4 (run 35)
``release_1_5.rst``             release 1.5, kept commits and scan_en (run 36)
``release_run_1_5.rst``         release run of 1.5, eight-entry bench case (run 37)
==============================  ====================================================
