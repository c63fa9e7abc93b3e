.. ============================================================================
.. lowpower.rst     stepping B of the 1.4 GHz block (runs 31 to 34)
.. ============================================================================

===============================================================
Run record: stepping B of the 1.4 GHz block (runs 31 to 34)
===============================================================

1 The stepping
==============

Stepping B is the 1.1 sources (the 1.0 RTL with ECO 1's patch) with the
power patch ``eco/lowpower.patch``, synthesized at 714 ps and placed,
clocked and routed again on the floorplan of 1.0 in ``build/lowpower``,
with 1.1's pins, grid, constraints and tree settings. The patch adds 21
clock gates (114 against 93) and changes no register (13,195 in both). Its
settings stand beside the others in ``flow/settings.tcl`` (``by_stepping``,
selected by ``FLOW_STEPPING=b``): the spare-cell fabric, the chain order by
clock branch, the way the SRAM gates are hung on the tree, and the insertion
targets of 1.1, which the ECO stage trims both trees to. The stepping
repeats exactly at 7 threads.

The stage scripts changed for the stepping, so the four signed-off layouts
were rebuilt in the working build with the final scripts of this record.
1.0 gave the same floorplan, place, tree, route, ECO and final DEFs (final
md5 ``ee2e5cad...``), 1.1's ECO stage the same DEF (``04faa51c...``), the
grade ``d86c9c2e...`` and the compact derivative ``fd11f1be...``.

2 Runs
======

Run 31 is a trial outside make: the stepping's netlist on the stage scripts
of release 1.3, without spare cells, with the chains ordered by place and no
insertion target. Runs 32 and 33 are make builds with the stepping's
scripts. Sign-off's figures come from ``signoff run --only power`` (run 31)
and from whole runs (runs 32 and 33). The flow's figures are marked (*).

===  ============================  ========  =======  =============  ===========  ======  ===  =======  =======  =========
Run  Change                        Setup SS  Hold FF  Insertion SS   Drop VSS     Power   DRC  SLVT     Hold     Wire (um)
                                   (ps)      (ps)     clk / axi_clk  /VDD (%)     (mW)                  buffers
===  ============================  ========  =======  =============  ===========  ======  ===  =======  =======  =========
31   power patch on 1.3's scripts  +35.0 *   +5.8 *   294.2 / 298.3  \-           117.85  0 *  7.5% *   11,126   \-
32   spares, chains by branch      \-        \-       322.0 / 345.6  \-           \-      0 *  11.2% *  3,656    \-
33   run 32, tie nets renamed      +19.7     +6.9     322.3 / 345.6  1.35 / 1.39  117.10  0    12.8%    3,656    643,489
1.1  release 1.1 (run 19)          +9.4      +8.9     322.2 / 341.7  1.78 / 1.33  125.48  0    6.9%     9,068    652,371
===  ============================  ========  =======  =============  ===========  ======  ===  =======  =======  =========

Insertion is the project's clock report on the final layout (the flow's for
runs 31 and 32). SLVT is the share of logic cells that the project's SLVT
check counts (the flow's report, which also counts taps, for runs 31 and
32). Hold buffers are those of the final layout.

3 Where 1.1's power goes
========================

``scripts/power_table.py`` tables sign-off's per-instance power report of
1.1's final layout (the whole run of 1.1 in this build, DEF md5
``04faa51c...``, the layout of the release runs) by kind and unit, and
checks that the parts add up to the report's ``power_mw``. An SRAM's
internal power is split into its clock pin and the rest from the Liberty
energies and the toggle rates that the run annotated, which rebuilds every
SRAM's figure within 0.001 uW. The table below confirms the plan's.

=============================================== ============ ==========
Part                                            Plan (mW)    Report (mW)
=============================================== ============ ==========
line-store SRAMs, 8                             16.3         16.292
accumulator SRAMs, 3                            3.1          3.144
thumbnail and history SRAMs, 32                 6.1          6.050
registers (13,195)                              17.0         16.974
clock-tree buffers                              7.5          7.556
other logic and inverters                       7.9 + 1.0    8.884
rebuffers (3,227)                               1.1          1.113
hold buffers (9,068)                            0.7          0.742
clock gates (93)                                0.2          0.203
netlist, without the SRAM allowance             61.0         60.977
=============================================== ============ ==========

Three figures differ from the plan. A line-store macro's clock pin takes
1.884 mW, not 1.90 (1.345 pJ a toggle at 1.4006e9 toggles a second). The
plan's 1.0 mW of other data buffers is the 9,150 inverters (0.976 mW),
which are logic. The tree has 1,155 buffers, not 1,146, since the 9 delay
buffers ahead of ``axi_clk`` count too. Sign-off's figure also leaves out
the energy of the SRAMs' address and data pins (3.47 mW at this activity),
so fewer toggles there would not show in ``power_mw``.

4 Run 31: the power patch alone
===============================

The patched netlist on the scripts of 1.3 routed clean with +35.0 ps at SS
in the flow's timing, and sign-off's power check read 117.85 mW. Its trees
were 28 ps (SS) and 14.5 ps (FF) early against 1.1's, since the scripts of
1.3 trim only the grade, and the hold repair added 11,126 buffers, 2,058
more than 1.1's. The run showed that the gates alone meet the goal with
1.2 mW to spare, and that the hold buffers were the next part to take.

5 Runs 32 and 33: spares, chains by branch, and the trim
========================================================

Run 32 adds the stepping's scripts: the spare fabric after the timing-driven
placement, the chains ordered by clock branch, the SRAM gates hung ahead of
every register gate, and the trim of both trees to 1.1's insertion. Its
layout routed clean, but its whole sign-off run stopped in eight checks on
reading the netlist::

    ERROR: Cannot add cell `\spare_acc_n_0_tie' because a signal with the
    same name was already created

The flow had named each cluster's tie net after its tie cell. Yosys, which
reads the netlist for the ``rtl``, ``structure``, ``crossings``, ``equiv``,
``frozen``, ``power``, ``ir`` and ``gatesim`` checks, refuses a net and a
cell of one name, and the ``parasitics`` check found the same 114 nets
without parasitics. The run was stopped there; its timing, clock, LVS and
bench checks had passed. Run 33 names the tie nets
``spare_<region>_<n>_low`` and gives the same flow figures, and its whole
sign-off run (``--record``) gave SIGNOFF PASS lieksa_iqd_lowpower:
29 passed. Its figures are in ``runs/signoff.csv``. Run 34 is a whole
sign-off run of the same layout with the release bars, in the working
build: SIGNOFF PASS lieksa_iqd_lowpower: 30 passed, with the record check
finding its 19 figures. It is not the release run, which starts from a
clean checkout. The release run of 1.4 (run 35, record ``release_1_4.rst``)
rebuilt this layout from a clean checkout of commit ``04b28ee``, its routed,
ECO-stage and final DEFs byte for byte, and gave SIGNOFF PASS
lieksa_iqd_lowpower: 30 passed with the release bars.

6 The levers, measured
======================

Each lever's saving is read from the power report of run 33 against 1.1's,
by the kind and unit that it acts on. The estimates are from 1.1's report,
before the layout.

================================================ ========== ========== ==========
Lever                                            Plan (mW)  Estimate   Measured
                                                            (mW)       (mW)
================================================ ========== ========== ==========
line-store gate per macro (SRAM clock pins)      5.7        5.69       5.651
thumbnail and history gate per camera pair       0.9        0.94       0.942
clustering registers                             1.2        0.93       0.932
partial-sum registers of the tile accumulator               0.46       0.405
hold buffers (chains by branch)                  0.3                   0.556
new clock gates (51 more cells)                  -0.1       -0.06      -0.052
everything else (tree, logic, rebuffers, spares)                       -0.057
total                                            8.0                   8.377
================================================ ========== ========== ==========

The stepping draws 117.10 mW against 125.48 mW, 1.90 mW under the goal of
119.0 mW.

7 Hold buffers
==============

``scripts/hold_buffers.py`` follows every chain of hold buffers to its
endpoints. A chain that ends at a scan input serves shift mode, one that
ends at a data input, SRAM pin or gate serves the functional mode.

=========================== ================ ================ ================
Mode, endpoint              1.1 buffers      Run 33 buffers   1.1 area (um2)
=========================== ================ ================ ================
shift, register SI          6,358            491              507.3
functional, register D      1,560            1,861            129.9
functional, gate            773              1,018            65.0
functional, SRAM wd_in      86               273              6.8
both                        291              13               24.1
all                         9,068            3,656            733.2
=========================== ================ ================ ================

The stepping's hold buffers take 301.8 um2 (1.1: 733.2 um2) and draw
0.186 mW (1.1: 0.742 mW). On one placement of the stepping, the tree
stage's repair added 2,693 buffers with the chains ordered by branch and
7,615 with the chains ordered by place, 261 and 4,622 of them at a scan
input. The chains cross between branches 400 times. The functional hold
buffers rose from 2,419 to 3,152, most at the line store's write data and
the accumulator registers, where the SRAM gates now stand nearer the macros
and their clocks come earlier (Section 9). Shift-mode hold is met at SS and
FF (+21.4 and +6.9 ps, sign-off).

8 Spare cells
=============

The fabric has 114 clusters of seven cells (798 cells, 1.0% of the placed
cells) in 30 regions. The worst register of the classifier, clustering,
report queue and register block lies 15.8 um from a cluster. The clusters
by region are these, with ``_s``, ``_m`` and ``_n`` the south strip, the
macro band and the north strip of each column.

============================= ==========
Regions                       Clusters
============================= ==========
filter (s, m, n)              2, 38, 3
C0 (s, m)                     1, 12
C1, C2 (s, m, n)              1, 9, 1 and 1, 6, 1
C3 (m)                        5
window (m)                    7
accumulator column (s, n)     2, 1
thumbnail columns T1 to T4    4, 2, 3, 3
history columns H1 to H4      3, 4, 4, 1
============================= ==========

Each spare flop is clocked by its region's spare gate (30 ``ICGx1``) and is
stitched into a core chain, 3 to 11 to a chain. The chains hold 867 or 868
flops (chains 0 to 14) and 291 (chain 15), and the shift simulation passes
through all 16.

9 Clock trees and SRAM leads
============================

1.1's tree settings were kept. The tree came 15 ps late at the tree stage,
routing took 22.8 ps off ``clk`` and 6.4 ps off ``axi_clk`` at SS, and the
ECO stage resized the trunk cells and the delay buffers ahead of
``axi_clk``.

=========== ================= ================= ================= ===============
Clock       Tree stage        Routed            Final             1.1
            SS / FF (ps)      SS / FF (ps)      SS / FF (ps)      SS / FF (ps)
=========== ================= ================= ================= ===============
``clk``     337.7 / 214.5     314.9 / 198.1     322.3 / 200.8     322.2 / 203.1
``axi_clk`` 339.4 / 214.6     333.0 / 210.2     345.6 / 219.3     341.7 / 217.3
=========== ================= ================= ================= ===============

The 25 SRAM gates (8 line store, 16 classifier, 1 accumulator) are hung on
nets of the tree ahead of every register gate, at most two to a net. The
SRAM clock pins lead the mean register arrival by 57.8 ps on average at SS
(42 to 70 ps) and 30.3 ps at FF. Before this change the flow's search could
hang an SRAM gate below a register clock gate on the stepping's netlist, so
that the macro's clock would also depend on that group's enable. That search
is unchanged for the layouts of 1.0 to 1.3, whose gate simulations and
proofs pass. ``make check-macro-clocks`` (``scripts/macro_clock_paths.py``)
traces the clock pin of each of the 43 macros of a final netlist back to
``clk`` and counts the clock gates on the way; its self-test fails on a
netlist whose SRAM gate hangs below a register gate. On the final netlists
of 1.0, 1.1, the grade, the derivative and the stepping in the working build
(the DEFs given in Section 1) every macro sits behind exactly one gate, its
own: in 1.0 to 1.3 the line store's, the accumulator's and the classifier's
thumbnail and history gates of each column; in the stepping the line
store's gate of each bank, the accumulator's and the classifier's gates of
each camera pair. No SRAM gate hangs below a register gate in any of them.
This check came after the release commit and is not part of
``make signoff``.

10 Worst paths by class
=======================

``make lowpower-paths`` times the final layouts of the stepping and of 1.1
at SS with sign-off's extraction of each and tables the worst setup path of
each class. Every class meets timing in both. The accumulator sums and the
classifier's products, the tightest classes of 1.1, gained 42 and 29 ps on
this placement (the cause was not analysed), and the window copies into
the filter bank (+19.7 ps) are now the worst path. The SRAM reads lost
36 ps and keep 272 ps: the macros are clocked 58 ps ahead of the registers
on average at SS, against 92 ps in 1.1, which leaves their read paths that
much less time.

===================  =============  ========  ======
Class                Stepping (ps)  1.1 (ps)  Change
===================  =============  ========  ======
accumulator sums     +51.6          +9.4      +42.2
fog energy products  +40.5          +11.1     +29.4
window copies        +19.7          +15.4     +4.3
sram read            +271.6         +307.4    -35.8
sram write           +37.9          +21.7     +16.2
rpt ready queue      +51.5          +30.1     +21.4
scan in              +72.7          +36.0     +36.7
axi inputs           +100.9         +109.0    -8.1
axi outputs          +464.7         +418.2    +46.5
pixel inputs         +75.6          +85.3     -9.7
report outputs       +119.3         +104.9    +14.4
clk to axi clk       +241.8         +274.5    -32.7
axi clk to clk       +206.6         +206.6    +0.0
everything else      +28.2          +22.8     +5.4
===================  =============  ========  ======

The worst hold path of each class at FF is given below, from the same
command. Every class meets hold in both. The SRAM writes lost 12.6 ps of
hold margin, at the accumulator macros' write data, and keep 16.8 ps. The
worst hold path of the stepping, 6.9 ps, ends at a scan input of the
classifier.

===================  =============  ========  ======
Class                Stepping (ps)  1.1 (ps)  Change
===================  =============  ========  ======
accumulator sums     +30.2          +33.6     -3.4
fog energy products  +27.2          +35.7     -8.5
window copies        +20.7          +19.5     +1.2
sram read            +129.9         +101.5    +28.4
sram write           +16.8          +29.4     -12.6
rpt ready queue      +24.1          +31.6     -7.5
scan in              +15.1          +17.9     -2.8
axi inputs           +9.2           +8.9      +0.3
axi outputs          +51.0          +51.7     -0.7
pixel inputs         +12.8          +18.6     -5.8
report outputs       +61.3          +60.8     +0.5
clk to axi clk       +38.7          +43.9     -5.2
axi clk to clk       +34.0          +22.2     +11.8
everything else      +6.9           +9.5      -2.6
===================  =============  ========  ======

11 Figures against 1.1
======================

The table gives the final layouts' figures, sign-off's unless marked.

============================ ================ ================
Figure                       1.1              Run 33
============================ ================ ================
placed cells                 80,290           75,308
cell area (um2)              12,142.9         11,782.8
synthesized cells            65,879           66,063
SLVT share (check)           6.9%             12.8%
wire length (um)             652,371          643,489
setup at SS (ps)             +9.4             +19.7
hold at FF (ps)              +8.9             +6.9
port skew at SS (ps)         24.7             16.2
power (mW)                   125.48           117.10
SRAM clock pins (mW)         19.647           13.054
registers (mW)               16.974           15.561
tree and gates (mW)          7.760            7.844
logic and buffers (mW)       10.757           10.297
drop VSS / VDD (%)           1.78 / 1.33      1.35 / 1.39
============================ ================ ================

12 Not checked, and weaknesses
==============================

- Run 31 was judged on power, routing and the flow's timing alone.
- Mutants: 27 of 30 and 17 of 20 (1.1: 28 of 30). The new survivor is the
  enable of camera 1's history gate stuck at 1, which only adds clock edges
  with chip enable low, so no port can show it. The proof against 1.1
  refuses it, since that enable no longer implies 1.1's.
- Branch coverage is 99.78% (1.1: 100%). The else arm of ``if (marker)`` in
  clustering's gated block cannot be reached, because its gate is closed in
  ``IDLE`` without a marker. It is not excluded.
- The spare flops and their gates are held from the end of the tree's
  repair, so a hold miss on a spare's scan link after routing could not be
  repaired. None occurred.
- Four SRAM gates lead by 42 to 51 ps at the tree stage, below the 60 ps
  aim. Hold into every macro is met.
- The release run of 1.4, from a clean checkout with the release bars and
  all five configurations, has not been made.
