.. ============================================================================
.. grade_1g5.rst     the 1.5 GHz grade of release 1.1 (runs 20 to 24)
.. ============================================================================

=====================================================
Run record: the 1.5 GHz grade of release 1.1 (runs 20 to 24)
=====================================================

1 The grade
===========

The grade is the 1.1 sources (the 1.0 RTL with ECO 1's patch) synthesized
with ``clk`` at 666 ps and ``axi_clk`` at 1,332 ps, and placed, clocked and
routed again on the 1.0 floorplan in ``build/grade``. It has its own design
description, so the bench, the workload's activity, power and drop run at
its clock, and its own functional constraints (``lieksa_iqd_1g5_func.sdc``),
which differ from 1.1's in the two periods alone. The port budgets, the
uncertainties and the 40 ps clock-port skew allowance are 1.1's. No RTL was
changed for the grade and no latency moved: the function checks of sign-off
pass on it unchanged (12 bench runs, coverage 100/100, mutants 28/30 and
17/20, 1000 groups per 1000 cycles, tile update 8 cycles).

The settings of the grade stand beside the 1.4 GHz ones in
``flow/settings.tcl`` (``by_grade``). Every run of the grade at 7 threads
repeats exactly, and the 1.0 and 1.1 layouts rebuild byte for byte with the
grade's changes to the scripts (final DEF md5 ``ee2e5cad...`` and
``04faa51c...``, as in the release run of 1.1).

2 Runs
======

Sign-off's figures below come from ``signoff run --only`` on each final
layout; insertion is the project's clock report (mean register arrival)
against 1.1's 322.2/341.7 ps at SS and 203.1/217.3 ps at FF.

===  ==============================  ========  ========  ==============  ==============  ===========  ======
Run  Change                          Setup SS  Hold FF   Insertion SS    Insertion FF    Drop VSS     DRC
                                     (ps)      (ps)      clk / axi_clk   clk / axi_clk   /VDD (%)
===  ==============================  ========  ========  ==============  ==============  ===========  ======
20   1.1 sources at 666 ps           +7.3      +6.4      332.7 / 355.7   228.8 / 227.5   2.31 / 2.08  0
21   M8 at 5.4 um, tree settings     route     route     346.9 / 364.6   234.1 / 230.4                77
22   1.1's pins, M8 6.08, M7 5.4     met *     met *     333.3 / 347.0   209.0 / 221.3                0
23   SLVT gates, insertion trim      +8.0      +7.0      321.3 / 343.6   202.5 / 218.4   1.96 / 1.39  0
24   whole sign-off of run 23        +8.0      +7.0      sign-off 318.9  sign-off 201.7  1.96 / 1.39  0
===  ==============================  ========  ========  ==============  ==============  ===========  ======

Run 24 is ``signoff run`` with ``--record`` on run 23's layout, which
ended in ``SIGNOFF PASS lieksa_iqd_1g5: 29 passed`` (antenna, rebuilt
views, levels, faults and record not applicable) and wrote the grade's rows
of ``runs/signoff.csv``. Its DRC deck ran 258 rules with no marker, LVS and
the 24 gate-simulation runs passed, port skew was 9.5 ps at SS (limit
33.3 ps), and the insertion columns give sign-off's own ``clk`` figures
(``axi_clk`` 347.7 and 222.8 ps).

The SLVT share of the routed layout was 12.5% in run 20, 18.4% in run 21,
12.3% in run 22 and 11.6% in run 23 (13.2% of the final netlist's cells by
the project's check, limit 35%). Run 22's sign-off run passed ``slack`` (36
of 36 items) and was stopped
after ``clocks`` failed on port skew (below), before it wrote its figures
(*). Run 21 stopped at the ECO stage on the router's violations. Runs 21 and
22 are layouts that failed and were not signed off.

3 Run 20: first synthesis and layout at 666 ps
==============================================

Synthesis at the grade's period built faster logic than at 714 ps (66,993
cells against 65,879, both sign-off's count without the 43 macros; the
synthesis log gives 67,036 with them), and the layout closed with 12.5% SLVT against 6.1%.
Sign-off's setup slack was +7.3 ps at SS, where the plan had expected the
worst paths of 1.1 to be about 38 ps short on the same netlist. The worst
endpoints were the accumulate loop behind ``take_this`` (+7.3 ps, into
``set_thumb[69]``) and a filter-bank square (+9.3 ps). The port groups at
SS were ``rpt_ready`` +36.6, ``scan_in[15]`` +57.0, AXI4-Lite inputs +35.0
and pixel inputs +45.0 ps, all met, so no RTL change and no exception on
``scan_in`` was needed (G1, G2).

Three things failed:

- The static drop, 2.31% on VSS and 2.08% on VDD (power 130.1 mW). The
  worst nodes lay over the window channel between the line-store columns,
  25 um west of the first VSS bump column, where the eight line-store
  macros, each taken at 1.5 mW, draw their current.
- The insertion: 10.5 ps late at SS and 25.7 ps at FF on ``clk``. The
  tree had 9 levels against 1.1's 12, with the first two nets 60 to 67 ps
  each; it spent less on cells and more on long wires, which the FF corner
  shows most.
- 198 of the 250 signal pins stood elsewhere than in 1.1, since the pin
  placer ran on the grade's netlist.

4 Runs 21 and 22: pins, grid and tree
=====================================

Run 21 set M8 at a 5.4 um pitch. The router found 77 spacing violations on
M8 (``Metal Spacing``, VDD to VSS): a 2 um strap needs 1 um to the next one,
and the pitch left 0.7 um. The tightest pitch that keeps the rule is
6.08 um (1.04 um apart). Since run 22 the grade's pins are drawn from the
final DEF of 1.1 (``flow/pins_release_1_1.tcl``, written by
``scripts/pin_placement.py``), and its floorplan DEF carries the PINS
section of 1.1 unchanged, the M9 straps included.

The tree was tried on the placement of run 20 with the flow stopped after
the ECO stage (trial layouts, 4 threads, not signed off). The table gives the
mean register arrival of ``clk`` after routing at SS and FF, with the
flow's own extraction.

=================================================  ===========  ===========
Tree settings                                      SS (ps)      FF (ps)
=================================================  ===========  ===========
defaults of run 20                                 334.6        229.4
buffers at most 60 um apart                        379.4        230.7
buffers at most 80 um apart                        335.4        210.8
buffers at most 100 um apart                       329.5        205.5
buffers at most 120 um apart                       324.6        211.4
100 um, NDR on the upper half of the tree          325.8        203.7
120 um, NDR on the upper half of the tree          315.8        205.2
100 um, skew limit 45 or 60 ps                     329.5        205.5
100 um, clock wires on M6 and M7 only              327.4        210.4
sinks clustered by 12                              367.0        239.5
=================================================  ===========  ===========

Spacing the buffers at 100 um with NDR on the upper half brought FF back to
1.1's mix of cell and wire delay, and was kept. On other placements the
same settings gave 309 to 347 ps at SS: the builder's latency moves by 20
ps and more with small changes, and it takes no latency target. Inserting
buffers on long clock nets (``repair_clock_nets``, 80 and 150 um) did not
bring it down. Run 22 with these settings came 11.1 ps late at SS and
5.9 ps at FF, which the ECO stage could not trim, since a tree that comes
late can only be padded. Its sign-off run also failed ``clocks``: a report
queue register on the ``rpt_ready`` path was clocked 36.0 ps after the mean,
over the 33.3 ps (5% of the period) allowed for port registers.

5 Run 23: SLVT clock gates and the insertion trim
=================================================

On run 22's placement, register clock gates of ``ICGx3`` SLVT in place of
1.1's ``ICGx2`` LVT gave a tree 22 ps earlier at SS on placement
(330.9 against 352.9 ps). ``ICGx2`` SLVT gave 347.9 and ``ICGx4`` SLVT
371.0 ps, so the gain is the builder's response to that netlist, not a rule.
The grade keeps ``ICGx3`` SLVT, which leaves the tree early. Each tree is
then padded at its port on placement toward its target, less the 22.5 ps
(``clk``) and 10.2 ps (``axi_clk``) that routing took off the estimate over
five layouts with these settings.

The ECO stage trims both trees on the routed, extracted layout. The cells
ahead of each tree's first branch move every register alike, so it adds
buffers at the port of a tree that is early by more than half a buffer,
takes out delay buffers of one that is late, and then resizes those cells
one at a time to the size that brings the means nearest their targets at
both corners::

    eco: clk at func_slow, mean register arrival 309.8 ps against 322.2 ps
    eco: clk at func_fast, mean register arrival 198.4 ps against 203.1 ps
    eco: axi_clk at func_slow, mean register arrival 328.6 ps against 341.7 ps
    eco: axi_clk at func_fast, mean register arrival 211.4 ps against 217.3 ps
    eco: axi_clk trunk cell axi_clk_trim19563 put in, 13.1 ps early
    eco: trunk cell clkbuf_0_clk now BUFx12_ASAP7_75t_L, insertion off by 7.8 ps at worst
    eco: trunk cell axi_clk_delay9500 now BUFx6f_ASAP7_75t_L, insertion off by 1.6 ps at worst
    ...
    eco: clk at func_slow, mean register arrival now 320.9 ps against 322.2 ps
    eco: clk at func_fast, mean register arrival now 202.3 ps against 203.1 ps
    eco: axi_clk at func_slow, mean register arrival now 343.6 ps against 341.7 ps
    eco: axi_clk at func_fast, mean register arrival now 218.4 ps against 217.3 ps
    eco: 1 cells added, 7 nets routed again

Run 23 put in one buffer and resized four cells. The branch that takes out
delay buffers was run once on run 23's routed layout with an ``axi_clk``
target of 318.0 and 200.0 ps: it took out ``axi_clk_delay9506`` (10.6 ps
late) and ended 1.8 ps late at SS and 1.4 ps at FF, with no router
violation.

The project's clock report on the final layout gives 321.3 and 343.6 ps at
SS and 202.5 and 218.4 ps at FF, within 1.9 ps of 1.1's. Sign-off's own
extraction reads ``clk`` as 1.1 (318.9 against 319.5 ps at SS, 201.7 against
202.8 at FF) but ``axi_clk`` 5.5 ps later at SS and 4.4 ps at FF (347.7 and
222.8 ps, 1.1 342.2 and 218.4). The ``axi_clk`` trunk runs 72 um on a
non-default rule, which sign-off extracts slower than the router does.

The grid of run 23 has M8 straps at 6.08 um and M7 straps at 5.4 um. The
drop was tried on trial layouts first: M8 at 6.08 um alone gave 1.996% on
VSS and 1.387% on VDD, with M7 at 5.4 um as well 1.929% and 1.243%. Run 23
reads 1.960% and 1.393%, with the worst VSS node at the line store's SRAM
clock buffer over the window channel (32.454, 127.980 um). The M9 straps and
the pins are 1.1's: sign-off's ``frozen`` passes (ports, pins, pin order,
outline), and the view check finds the 250 signal pins and both supply pins
of the LEF equal to 1.1's. The IR feed points are the crossings of the
grade's M8 straps with the same M9 straps under the same bumps (120 for VDD
and 143 for VSS, 1.1 96 and 104).

6 Worst paths by class
======================

``make grade-paths`` tables the worst setup path of each class at SS on
sign-off's parasitics (``scripts/path_classes.tcl``). Run 23 against 1.1, in
ps, none failing in either:

======================================  ========  =======  =======
Class                                   Grade     1.1      Change
======================================  ========  =======  =======
accumulator sums (take_this, set_clear)  +11.7    +9.4     +2.3
fog-energy products                      +31.4    +11.1    +20.3
window copies into the filter bank       +12.5    +15.4    -2.9
SRAM reads                              +246.4    +307.4   -61.0
SRAM writes                              +17.5    +21.7    -4.2
``rpt_ready`` into the report queue      +10.0    +30.1    -20.1
``scan_in``                              +33.5    +36.0    -2.5
AXI4-Lite inputs                         +32.0    +109.0   -77.0
AXI4-Lite outputs                       +325.5    +418.2   -92.7
pixel inputs                             +13.5    +85.3    -71.8
report outputs                          +104.0    +104.9   -0.9
``clk`` to ``axi_clk``                  +220.6    +274.5   -53.9
``axi_clk`` to ``clk``                  +199.0    +206.6   -7.6
everything else                           +8.0    +22.8    -14.8
======================================  ========  =======  =======

At FF the worst hold of every class is +7.0 ps or more (AXI4-Lite inputs,
1.1 +8.9 ps), the crossings +33.9 ps from ``clk`` to ``axi_clk`` and +27.7
ps back (1.1 +43.9 and +22.2 ps), and SRAM writes +22.6 ps (1.1 +29.4 ps).

The port classes lose what the shorter periods take from a fixed budget
(48 ps for ``clk``, 96 ps for AXI4-Lite inputs), less what the layout won
back. The worst path of the grade is a classifier decay register
(``persist_1[1]`` to ``decay_2[1][15]``, +8.0 ps), and the worst hold at FF
an AXI4-Lite write-data input (+7.0 ps). The SRAM clock lead over the mean
register arrival runs from 61 to 106 ps at SS (mean 83.3 ps, 1.1 91.5 ps)
and averages 43.8 ps at FF, against the planned 60 ps. SRAM reads gain it,
and SRAM writes keep +17.5 ps.

7 Not checked, and weaknesses
=============================

- The drop of 1.96% leaves 0.04% under the limit, and it rests on the
  SRAMs' typical views and the 1.5 mW a macro. A trial layout with the M6
  straps at 2.7 um as well read 1.58% on VSS and 1.44% on VDD, but its tree
  came 33.5 ps late at SS, and the ECO stage's incremental global route
  started from 114 tracks of overflow, so it was not taken. Wider M5 straps
  were not tried (the grid accepts 0.216 um, not 0.24 um).
- The tree settings were chosen from trial layouts on one or two
  placements. The builder's latency is not under control, and a later change
  that leaves the tree late by more than the trim can take out fails the
  ECO stage's insertion figures and the clock check.
- The ``axi_clk`` insertion by sign-off's extraction is 5.5 ps later than
  1.1's at SS, and the project's clock report, which the check and the views
  use, is 1.9 ps later.
- The run-22 failure of port skew was not seen in run 23, but nothing holds
  port registers near the mean in the flow.

8 Sign-off of run 24
====================

The release run of 1.2 (run 25, ``release_1_2.rst``) rebuilt run 23's
layout byte for byte, and its sign-off run of the grade gave ``SIGNOFF PASS
lieksa_iqd_1g5: 30 passed``, with the record check finding every figure of
run 24 (19 of 19 items). The check lines of run 24, in the order they
ended::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 45 s
    PASS  size         2 of 2 items passed, 58 s
    PASS  structure    7 of 7 items passed, 66 s
    PASS  equiv        6 of 6 items passed, 161 s
    PASS  parasitics   3 of 3 items passed, 171 s
    PASS  bench        16 of 16 items passed, 177 s
    PASS  electrical   13 of 13 items passed, 179 s
    PASS  slack        36 of 36 items passed, 186 s
    PASS  corners      11 of 11 items passed, 195 s
    PASS  grid         7 of 7 items passed, 204 s
    PASS  frozen       4 of 4 items passed, 207 s
    PASS  crossings    2 of 2 items passed, 209 s
    PASS  design       14 of 14 items passed, 220 s
    PASS  macros       11 of 11 items passed, 281 s
    PASS  coverage     5 of 5 items passed, 309 s
    PASS  lvs          7 of 7 items passed, 345 s
    PASS  exceptions   3 of 3 items passed, 425 s
    PASS  constrained  19 of 19 items passed, 426 s
    PASS  clocks       16 of 16 items passed, 426 s
    PASS  sdc          21 of 21 items passed, 426 s
    PASS  routing      6 of 6 items passed, 729 s
    PASS  rtl          7 of 7 items passed, 874 s
    PASS  power        4 of 4 items passed, 1174 s
    PASS  ir           2 of 2 items passed, 1468 s
    PASS  gatesim      24 of 24 items passed, 1808 s
    PASS  drc          3 of 3 items passed, 1910 s
    PASS  mutants      2 of 2 items passed, 2018 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lieksa_iqd_1g5: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
