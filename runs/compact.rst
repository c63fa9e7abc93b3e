.. ============================================================================
.. compact.rst     the compact derivative of release 1.1 (runs 26 to 29)
.. ============================================================================

==================================================================
Run record: the compact derivative of release 1.1 (runs 26 to 29)
==================================================================

1 The derivative
================

The derivative is the 1.1 sources (the 1.0 RTL with ECO 1's patch)
synthesized at 714 ps and placed, clocked and routed on a floorplan of its
own in ``build/compact``, in a die of 303.156 x 203.580 um (61,716.5 um2,
1.1: 68,607.7 um2). Its netlist is the synthesis of the patched copy that
ECO 1 makes for its proofs (same RTL, constraints, script and thread count),
its design description and constraints are 1.1's, and no RTL was changed.
The function checks of sign-off pass on it unchanged (12 bench runs, 1000
groups per 1000 cycles, tile update 8 cycles).

Its settings stand beside those of the full die in ``flow/settings.tcl``
(``by_die``, selected by ``FLOW_DIE=compact``): the outline, the column
widths, the pins, the M7 to M9 straps and the number of SRAM macros on each
SRAM clock buffer. Its pins are moved from the final DEF of 1.1 by
``scripts/pin_placement.py`` (``flow/pins_compact.tcl``), in 1.1's order on
each edge. The derivative repeats exactly at 7 threads. The 1.0 and grade
layouts were rebuilt with the derivative's changes to the scripts and gave
the final DEFs of the release run of 1.2 byte for byte (md5 ``ee2e5cad...``
and ``d86c9c2e...``); 1.1's ECO stage reads those unchanged inputs.

2 Runs
======

Sign-off's figures come from ``signoff run --only`` on each final layout
(runs 26 and 28) and from the whole run (run 29). Wire length is the
router's, after detailed routing (1.1: 652,350 um).

===  ================================  ========  ========  ==============  ===========  =====  ======  ==========
Run  Change                            Setup SS  Hold FF   Insertion SS    Drop VSS     DRC    SLVT    Wire (um)
                                       (ps)      (ps)      clk / axi_clk   /VDD (%)
===  ================================  ========  ========  ==============  ===========  =====  ======  ==========
26   first floorplan, grade's grid     +11.6     +6.6      353.9 / 363.6   2.11 / 2.08  0      6.5%    661,328
27   trial layouts of the grid         \-        \-        \-              2.06 to 2.2  0      \-      \-
28   M9 at 6.08 um, SRAM clock buffer  +6.5 *    +7.3 *    322.2 / 335.7   1.87 / 1.48  0      11.4%   672,217
     for every two macros
29   whole sign-off of run 28          +6.5      +7.3      319.9 / 333.9   1.87 / 1.48  0      11.4%   672,217
===  ================================  ========  ========  ==============  ===========  =====  ======  ==========

Insertion is the flow's clock report after the final stage, and
sign-off's own figures in run 29. SLVT of runs 28 and 29 is the share of the
final netlist's logic cells that the project's SLVT check counts, taps, fill
and macros left out. The flow's report counts the 10,261 tap cells as well
and gave 10.1% for the same layout, the figure that this table first showed.
Run 26's 6.5% is the flow's report. The timing of run 28 (*) is that of its
whole sign-off run, run 29, since its ``--only`` runs covered power, drop,
DRC and LVS alone. Runs 26 to 28
ran with 1.1's tree settings and no insertion target; the flow pads
``axi_clk`` to ``clk`` at SS after the tree, as in 1.0. Run 27 is a set of
trial layouts at 5 threads (Section 4), none signed off. The trial of run
28 at 7 threads and the make build that followed gave the same final DEF
(md5 ``fd11f1be...``).

3 Run 26: first floorplan and layout
====================================

The first floorplan kept the filter region at 1.1's 55.5 um and took the
16.5 um from the window channel (16.0 to 9.1 um), C0 (12.7 to 9.7 um), C1 to
C3 (7.0 to 5.9 um each) and the east channel (7.0 to 3.7 um). Before the
layout, each unit's cell area in 1.1's placement was tabled against the
rows each region of this floorplan gives (``scripts/region_density.py``).
The first placement (standard cells without taps and fill, before the tree
and repair) against 1.0's placement, which 1.1 shares:

============================== ========================= =========================
Region                         1.0 placed                run 26 placed
============================== ========================= =========================
window channel                 292 of 2,636 (11.1%)      369 of 1,088 (33.9%)
filter region                  6,117 of 11,073 (55.2%)   6,392 of 10,460 (61.1%)
filter region, macro band      5,211 of 8,893 (58.6%)    5,397 of 8,908 (60.6%)
strips of the line store       0 of 1,192                183 of 824 (22.2%)
accumulator column             877 of 2,115 (41.5%)      841 of 1,754 (47.9%)
C0                             1,134 of 2,004 (56.6%)    748 of 1,274 (58.7%)
thumbnail and history strips   1,602 of 4,768 (33.6%)    1,888 of 3,296 (57.3%)
C1 to C3                       1,057 of 2,265 (46.7%)    676 of 1,395 (48.5%)
east channel                   66 of 1,114 (5.9%)        30 of 372 (8.1%)
whole core                     11,145 of 27,161 (41.0%)  11,127 of 20,460 (54.4%)
============================== ========================= =========================

The filter region held 61% and its south strip 65%, under the 70% of the
plan. The loss fell on the strips over the thumbnail and history columns,
which hold the report queue (north) and the register block and shadow sets
(south), and which 1.1 left at a third. The classifier was not moved out of
the filter region: 1,554 of its 3,421 um2 stood there and in its south
strip (1.1: 1,418 of 3,668), beside the tile accumulators' logic.

Global routing found no edge over its real capacity. 52 edges exceeded the
adjusted capacity by 52 tracks before repair and 37 after (1.1: 19 and 24,
the grade 34 and 38), all with free tracks, at the mouths of the
accumulator column's pins and of C0. Detailed routing left no violation.
The flow's timing after routing was +39.7 ps setup and +6.8 ps hold, and
sign-off's ``slack``, ``clocks``, ``electrical`` and ``frozen`` passed on
the final layout at +11.6 ps (SS) and +6.6 ps (FF).

The drop failed on both rails, at 125.9 mW:

    fail drop/VDD: 2.0779 % (at most 2), 14.5 mV at _111641_ (136.971, 89.91)
    fail drop/VSS: 2.1053 % (at most 2), 14.7 mV at rebuffer1060 (21.789, 122.58)

The VSS node lay in the window channel, 28 um west of the first column of
VSS bumps. The cells around it were the two SRAM clock buffers of the line
store (``BUFx12f``, 46 uW each), which the tree step puts 3 um from the
clock pins of each line-store column. In the 16 um channel of 1.1 they
stood 10 um apart; in the 9.1 um channel of the derivative they stood 3.8 um
apart and drew 92 uW on the same rails and via stacks. The VDD node lay in
C0 beside the tree's second level.

4 Run 27: trials of the grid
============================

The grid was tried on trial layouts, each from the floorplan, with power
and drop from sign-off on its final layout. Each change rests on what the
drop maps of run 26 showed: the west edge lies 50 um from the first VSS
bump column, and the worst nodes sat at large clock buffers.

=============================================== ============ ============ ==========================
Trial                                           VSS (%)      VDD (%)      Note
=============================================== ============ ============ ==========================
M9 at 6.08 um (2 um wide), as M8                2.06         under 2      worst node as run 26
M8 4 um wide at 10.08 um                        \-           \-           refused: M8 and M9 take 2 um at most
M9 at 6.08 um, window channel 16 um, C1 to C3   passed       2.15         place -659.9 ps
and east channel without rows
the same, with M5 and M7 straps added in the    passed       2.15         place -323.9 ps, cts -79.9
window channel                                                            ps
M9 at 6.08 um, M5 and M7 straps added in the    2.13         under 2      worst node as run 26
window channel
the same, M7 also added over the filter region  2.20         under 2      worst node as run 26
=============================================== ============ ============ ==========================

The denser M9 took 0.04% off VSS and brought VDD under 2%, since it adds
M9 crossings under each pad. M8 and M9 straps cannot be wider than 2 um, so
M8 stands at its tightest pitch already. Straps added in the window channel
did not lower the node, which moves with the placement of the large
buffers. The wider window channel held VSS, because it puts the two SRAM
clock buffers 10 um apart again, but the floorplan without rows in C1 to C3
left the classifier's bank select to the strips and lost 324 to 660 ps at
placement, and the tree's root moved into the filter region, where VDD
read 2.15%. No straps were added on M5 or M6 over the filter region.

5 Run 28: an SRAM clock buffer for every two macros
===================================================

The cause in the window channel was the current of the SRAM clock buffers,
not the grid. The tree step now gives each column of SRAMs one buffer for
every two macros (``sram_macros_per_buffer``, the derivative only), placed
beside the two macros' clock pins, so the line store's clock current is
drawn at four heights in each column. With M9 at 6.08 um:

    pass drop/VDD: 1.4803 % (at most 2), 10.4 mV at clkbuf_2_0__f_clk (136.89, 99.63)
    pass drop/VSS: 1.8657 % (at most 2), 13.1 mV at clkbuf_0__016603_ (47.628, 179.82)

at 126.2 mW (1.1: 125.5 mW). The worst VSS node is now the root buffer of
a gated clock in the filter region's macro band near the north strip. The
SRAM clock pins of each group now arrive within 2 to 5 ps of each other at
SS (1.1: 35 ps), since each buffer drives two macros. The SRAM clock lead
over the register mean is 44 to 86 ps at SS and 24 to 47 ps at FF.

The worst path of each class at SS after sign-off's extraction (run 29),
against 1.1's, from ``make compact-paths``:

========================  =========  =========  =======  ===============================================
Class                     compact    1.1        change   Worst endpoint, compact
========================  =========  =========  =======  ===============================================
accumulator sums          +13.4      +9.4       +4.0     ``u_tile_accum.set_thumb[83]``
fog-energy products       +54.1      +11.1      +43.0    ``u_classifier.fog_energy_lo_2[19]``
window copies             +18.2      +15.4      +2.8     filter bank ``basis`` register
SRAM read                 +233.4     +307.4     -74.0    ``u_classifier.reference_1[13][1]``
SRAM write                +22.3      +21.7      +0.6     tile accumulator macro ``wd_in``
``rpt_ready``             +74.4      +30.1      +44.3    ``u_report_queue.head[11]``
``scan_in``               +87.8      +36.0      +51.8    ``u_regs.staging[49]`` (SI)
AXI4-Lite inputs          +121.4     +109.0     +12.4    ``u_regs.staging[49]``
AXI4-Lite outputs         +431.3     +418.2     +13.1    ``s_axi_rdata[3]``
pixel inputs              +26.4      +85.3      -58.9    ``u_ingest.in_data[5]``
report outputs            +83.0      +104.9     -21.9    ``rpt_data[5]``
``clk`` to ``axi_clk``    +269.1     +274.5     -5.4     ``u_regs.s_axi_rdata[16]``
``axi_clk`` to ``clk``    +218.6     +206.6     +12.0    ``u_shadow.g_set[1].values[49]``
everything else           +6.5       +22.8      -16.3    ``u_classifier.qlg_4[47]``
========================  =========  =========  =======  ===============================================

At FF the worst hold of a port class is +10.3 ps (AXI4-Lite inputs,
1.1 +8.9 ps), of the crossings +17.6 ps (``axi_clk`` to ``clk``) and of the
whole design +7.3 ps (line-store copies). No class fails. The worst path overall is a classifier product
(``qlg_pair_3`` to ``qlg_4``), which the placer spread between the filter
region's south strip and C0, 16.3 ps worse than the same class in 1.1. The
pixel inputs lose 58.9 ps: their ingest registers sit farther from the
pins, since the window channel is narrower and the ingest logic moved into
the filter region and the accumulator column. The SRAM read paths lose
74 ps and keep 233 ps. The SLVT share is 11.4% of the final netlist's cells
(1.1: 6.9%).


6 Sign-off of run 28 (run 29)
=============================

Run 29 is ``make compact-signoff-run SIGNOFF_ARGS=--record`` on run 28's
layout, which ended in::

    SIGNOFF PASS lieksa_iqd_compact: 29 passed; not applicable: antenna,
    rebuilt, levels, faults, record

and wrote the derivative's rows of ``runs/signoff.csv``. It took 35 minutes.
Its figures:

=============================  ==========================================
Item                           Result
=============================  ==========================================
setup, func, SS                +6.5 ps, ``qlg_pair_3`` to ``qlg_4``
hold, func, FF and SS          +7.3 ps and +22.6 ps (line-store copies)
report outputs, SS             +83.0 ps (``rpt_data[5]``)
shift setup, SS                +7.47 ns
port skew, SS                  13.0 ps on ``clk`` (at most 35.7 ps)
clock slew, TT                 30.0 ps (at most 60 ps)
frozen                         ports and pin order of 1.1: 0 changes
goals                          die 61,716 um2 (at most 61,740), tile
                               update 8 cycles, 1,000 groups per 1,000
power, drop                    126.2 mW at TT; 1.87% VSS, 1.48% VDD
DRC, LVS                       258 rules, 0 markers; LVS passes
gate simulation                24 of 24
coverage, mutants              100% and 100%; 28 of 30 and 17 of 20
cells                          80,223 placed, 65,879 synthesized
=============================  ==========================================

The project's checks of the final layout passed: floorplan (73.7% at the
floorplan with taps, 74.2% placed, 1.500:1), withdrawn shape, SLVT share
(11.4%), scan shift through 16 chains (2,645 bits compared), clock report
at SS and FF (``clk`` 322.3 and 211.8 ps, ``axi_clk`` 335.7 and 213.2 ps),
view check, routed figures and four-state netlist run. The early sign-off
on the placed DEF and the proof of the ECO-stage netlist against the 1.1
sources passed.


7 Not checked, and weaknesses
=============================

- The drop of 1.87% on VSS leaves 0.13%. Its worst nodes sit at large clock
  buffers, whose places move with every placement. The flow does not place
  them against the grid.
- The classifier's logic stays partly in the filter region and its south
  strip (45% of its cells against 39% in 1.1). The filter region's density
  holds within the plan's 70% without moving it.
- The trials of run 27 ran at 5 threads on layouts that were not signed
  off, and each was judged on its drop, placement and tree alone.
- The strips over the thumbnail and history columns stand at 65% after
  routing, against 39% in 1.1, and hold the report queue and the register
  block. The port classes of both keep 74 ps or more at SS.
- Setup at SS keeps 6.5 ps, on a classifier product that the placer
  spread over the filter region's south strip and C0.
