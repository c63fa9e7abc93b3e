.. ============================================================================
.. signoff_full5.rst     closing sign-off run under the updated limits (run 16)
.. ============================================================================

==================================================================
Run record: closing sign-off run under the updated limits (run 16)
==================================================================

1 What was run
==============

``make signoff`` ran in a fresh clone of commit ``dbef6d3`` with an empty
build folder. It rebuilt the kit set-up, synthesis, layout, ECO stage, GDS
and views, and every project check of the final layout passed (11 steps,
the view check and its self-test included). Its last step, the sign-off
command with the release bars and ``--record`` together, stopped at once,
because the command does not take both in one run::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The sign-off command was then run with ``--record`` alone on the same build
(``make signoff-run SIGNOFF_ARGS=--record``), in 33 minutes on 8 threads::

    SIGNOFF PASS lieksa_iqd: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

``runs/signoff.csv`` holds the figures of that run. The layout is the one of
run 15, which the flow built from the same inputs in the working tree: the
final DEF of both runs is the same file byte for byte.

2 Skew between the clock ports
==============================

The chip delivers ``clk`` at the west edge and ``axi_clk`` at the east edge,
320 um apart, and no chip tree brings them there with no skew. Run 14 timed
the crossings with the 8 ps of hold uncertainty of paths inside one clock,
so a crossing that held by a few ps in the block would fail on silicon with
``axi_clk`` 40 ps late. The functional constraints now carry 40 ps of port
skew as inter-clock uncertainty in both directions, 60 ps for setup and
48 ps for hold, since an inter-clock uncertainty replaces the clocks' own on
those paths. The flow repairs to it, and the integration notes give it as the
largest skew that the chip may leave between the ports at each corner.

The table gives the worst register-to-register crossing of each direction,
from ``scripts/crossing_report.tcl`` on the final layout with the parasitics
that sign-off extracted, before and after. The middle column is the run 14
layout timed with the new constraints, which shows the two hold misses that
the allowance uncovers.

================================= ============ ==================== ============
Crossing, check, corner           Run 14 (ps)  Run 14, allowance    Run 16 (ps)
================================= ============ ==================== ============
``clk`` to ``axi_clk``, setup SS  +381.2       +341.2               +274.5
``axi_clk`` to ``clk``, setup SS  +204.4       +164.4               +206.6
``clk`` to ``axi_clk``, hold FF   +30.9        -9.1                 +43.9
``axi_clk`` to ``clk``, hold FF   +23.4        -16.6                +22.2
``clk`` to ``axi_clk``, hold SS   +67.7        +27.7                +140.1
``axi_clk`` to ``clk``, hold SS   +91.1        +51.1                +96.7
``clk`` to ``axi_clk``, setup FF  +495.0       +455.0               +453.5
``axi_clk`` to ``clk``, setup FF  +452.6       +412.6               +417.7
================================= ============ ==================== ============

The worst ``axi_clk`` to ``clk`` hold path in run 16 runs from a staging
register (``u_regs.staging[5]``) to its shadow copy (``u_shadow.g_set[0]``),
and the worst ``clk`` to ``axi_clk`` hold path from ``core_in_reset`` to
``u_regs.commit_pending``.

3 Port groups
=============

The worst slack of each port group comes from sign-off's timing tables
(``timing/func/SS`` and ``timing/func/FF``), read by
``scripts/timing_summary.py``. An output's slack is that of its own
endpoint. An input's is that of the worst endpoint whose worst path starts
at the input, so a port's own worst path can hide behind a worse path of
the same endpoint from elsewhere. The crossing report, which searches from
each input group, agreed within 3 ps. The table gives setup at SS and hold
at FF.

=================== ================ ================ ================ ================
Group               Setup, run 14    Setup, run 16    Hold, run 14     Hold, run 16
=================== ================ ================ ================ ================
``rpt_*`` out       +105.3           +104.9           +53.8            +60.7
``pix_ready`` out   +192.0           +142.1           +70.7            +105.9
``s_axi_*`` out     +444.9           +418.2           +58.0            +51.7
``irq`` out         +500.9           +531.8           +79.6            +66.0
``scan_out`` out    +152.7           +71.1            +53.3            +58.1
``pix_*`` in        +20.2            +85.3            +22.7            +18.7
``rpt_ready`` in    +21.1            +29.9            +25.7            +31.6
``s_axi_*`` in      +144.7           +109.0           +9.5             +8.9
``axi_rst_n`` in    +178.1           +166.7           +25.5            +19.7
``rst_n`` in        +128.8           +109.7           +41.5            +56.8
``scan_in`` in      +142.5           +36.0            +24.9            +17.9
=================== ================ ================ ================ ================

Every report output leaves at least 36 ps (5% of the period) at SS, so the
report word is not registered again at the port. ``rpt_data`` still leaves
the report queue's head register through one gate level of the word's
expansion, and its 104.9 ps of slack at SS is the margin that this leaves.
``scan_out[0]`` (71.1 ps) starts at a flop of the report queue, the last
flop of chain 0, and ``scan_in[15]`` (36.0 ps) ends at a staging register of
the register block, where the port of chain 15 is timed on ``clk`` into an
``axi_clk`` flop and so carries the crossing uncertainty. ``scan_en`` is
held at 0 in the functional mode and starts no timed path there.

4 Worst paths
=============

The tables give the ten worst endpoints of each mode from sign-off's timing
tables, setup at SS and hold at FF, with the units that the path leaves and
enters (the leading ``u_`` levels of each name). Suffixes that synthesis
adds to register names are left out.

Ten worst setup endpoints, func at SS:

==========  =========================================================================  ==========================================================================================  ===================================================
Slack (ps)  Start                                                                      End                                                                                         Units crossed
==========  =========================================================================  ==========================================================================================  ===================================================
9.4         u_tile_accum.take_this[0]/QN                                               u_tile_accum.set_eh[56]/D                                                                   u_tile_accum to u_tile_accum
10.7        u_tile_accum.take_this[1]/QN                                               u_tile_accum.set_eh[113]/D                                                                  u_tile_accum to u_tile_accum
11.1        u_classifier.npix_1[0]/QN                                                  u_classifier.fog_energy_hi_2[16]/D                                                          u_classifier to u_classifier
13.8        u_tile_accum.take_this[0]/QN                                               u_tile_accum.set_eh[54]/D                                                                   u_tile_accum to u_tile_accum
13.8        u_tile_accum.set_clear[0]/QN                                               u_tile_accum.set_em[36]/D                                                                   u_tile_accum to u_tile_accum
14.0        u_tile_accum.set_clear[1]/QN                                               u_tile_accum.set_em[94]/D                                                                   u_tile_accum to u_tile_accum
14.2        u_classifier.npix_1[0]/QN                                                  u_classifier.fog_energy_hi_2[13]/D                                                          u_classifier to u_classifier
14.2        u_classifier.npix_1[0]/QN                                                  u_classifier.fog_energy_hi_2[23]/D                                                          u_classifier to u_classifier
15.4        u_datapath.u_line_store.g_copy[2].g_row[3].g_column[4].g_kept.pixel[2]/QN  u_datapath.u_filter_bank.g_orientation[2].u_orientation.g_lane[3].g_band[0].basis_yy[11]/D  u_datapath.u_line_store to u_datapath.u_filter_bank
15.7        u_classifier.npix_1[0]/QN                                                  u_classifier.fog_energy_hi_2[21]/D                                                          u_classifier to u_classifier
==========  =========================================================================  ==========================================================================================  ===================================================

Ten worst hold endpoints, func at FF:

==========  =========================================================================  =========================================================================  ==================================================
Slack (ps)  Start                                                                      End                                                                        Units crossed
==========  =========================================================================  =========================================================================  ==================================================
8.9         s_axi_wdata[28]                                                            u_regs.held_data[28]/D                                                     port to u_regs
9.5         u_datapath.u_line_store.g_copy[1].g_row[1].g_column[4].g_kept.pixel[3]/QN  u_datapath.u_line_store.g_copy[1].g_row[0].g_column[2].g_kept.pixel[1]/SI  u_datapath.u_line_store to u_datapath.u_line_store
9.6         u_classifier.flag_off_1[7]/QN                                              u_classifier.flag_on_1[1]/SI                                               u_classifier to u_classifier
9.6         u_classifier.score_6[20]/QN                                                u_classifier.decay_2[1][0]/SI                                              u_classifier to u_classifier
9.7         u_classifier.flag_off_1[10]/QN                                             u_classifier.flag_off_1[9]/SI                                              u_classifier to u_classifier
9.9         u_tile_accum.frame_row[1]/QN                                               u_tile_accum.frame_number[4]/SI                                            u_tile_accum to u_tile_accum
10.2        s_axi_wdata[11]                                                            u_regs.held_data[11]/D                                                     port to u_regs
10.3        u_classifier.reference_1[3][5]/QN                                          u_classifier.reference_1[3][0]/SI                                          u_classifier to u_classifier
10.3        u_tile_accum.word_q[649]/QN                                                u_tile_accum.word_q[596]/SI                                                u_tile_accum to u_tile_accum
10.4        u_classifier.noise_lo_3[3]/QN                                              u_classifier.noise_lo_3[4]/SI                                              u_classifier to u_classifier
==========  =========================================================================  =========================================================================  ==================================================

Ten worst setup endpoints, shift at SS:

==========  ===============  ========================  ==============
Slack (ps)  Start            End                       Units crossed
==========  ===============  ========================  ==============
7461.0      s_axi_awaddr[2]  u_regs.staging[138]/D     port to u_regs
7467.7      s_axi_awaddr[3]  u_regs.status[2]/D        port to u_regs
7470.7      s_axi_awaddr[3]  u_regs.status[0]/D        port to u_regs
7472.2      s_axi_awaddr[3]  u_regs.status[4]/D        port to u_regs
7472.3      s_axi_awaddr[3]  u_regs.status[1]/D        port to u_regs
7473.2      s_axi_awaddr[3]  u_regs.status[3]/D        port to u_regs
7500.4      s_axi_araddr[8]  u_regs.s_axi_rdata[16]/D  port to u_regs
7501.6      s_axi_awaddr[2]  u_regs.staging[132]/D     port to u_regs
7503.9      s_axi_awaddr[2]  u_regs.staging[134]/D     port to u_regs
7505.2      s_axi_awaddr[2]  u_regs.staging[131]/D     port to u_regs
==========  ===============  ========================  ==============

Ten worst hold endpoints, shift at FF:

==========  =========================================================================  =========================================================================  ==================================================
Slack (ps)  Start                                                                      End                                                                        Units crossed
==========  =========================================================================  =========================================================================  ==================================================
8.9         s_axi_wdata[28]                                                            u_regs.held_data[28]/D                                                     port to u_regs
9.5         u_datapath.u_line_store.g_copy[1].g_row[1].g_column[4].g_kept.pixel[3]/QN  u_datapath.u_line_store.g_copy[1].g_row[0].g_column[2].g_kept.pixel[1]/SI  u_datapath.u_line_store to u_datapath.u_line_store
9.6         u_classifier.flag_off_1[7]/QN                                              u_classifier.flag_on_1[1]/SI                                               u_classifier to u_classifier
9.6         u_classifier.score_6[20]/QN                                                u_classifier.decay_2[1][0]/SI                                              u_classifier to u_classifier
9.7         u_classifier.flag_off_1[10]/QN                                             u_classifier.flag_off_1[9]/SI                                              u_classifier to u_classifier
9.9         u_tile_accum.frame_row[1]/QN                                               u_tile_accum.frame_number[4]/SI                                            u_tile_accum to u_tile_accum
10.2        s_axi_wdata[11]                                                            u_regs.held_data[11]/D                                                     port to u_regs
10.3        u_classifier.reference_1[3][5]/QN                                          u_classifier.reference_1[3][0]/SI                                          u_classifier to u_classifier
10.3        u_tile_accum.word_q[649]/QN                                                u_tile_accum.word_q[596]/SI                                                u_tile_accum to u_tile_accum
10.4        u_classifier.noise_lo_3[3]/QN                                              u_classifier.noise_lo_3[4]/SI                                              u_classifier to u_classifier
==========  =========================================================================  =========================================================================  ==================================================

The worst setup paths lie inside the tile accumulators' column sums and
the classifier's fog-energy products. The worst hold endpoint of both modes
is the write-data input ``s_axi_wdata[28]`` into the register block's data
register, at +8.9 ps, and most of the others are scan paths between flops of
one chain. Shift setup has over 7.4 ns of slack at 100 MHz.

5 Clock trees and SRAM clocks
=============================

The project's clock report (``make check-clocks``) gives each clock's
register arrivals and how far the SRAM clock pins lead the register mean,
on the final layout with its own extraction. Skew is the spread of the
register arrivals.

====================== =============== =============== =============== ===============
Figure                 Run 14, SS      Run 16, SS      Run 14, FF      Run 16, FF
====================== =============== =============== =============== ===============
``clk`` insertion      347.7 ps        322.2 ps        238.9 ps        203.1 ps
``clk`` skew           39.4 ps         40.2 ps         23.5 ps         29.4 ps
``axi_clk`` insertion  365.4 ps        341.7 ps        235.7 ps        217.3 ps
``axi_clk`` skew       6.1 ps          5.6 ps          2.9 ps          3.8 ps
SRAM clock lead        71 to 135 ps    61 to 123 ps    34 to 80 ps     26 to 71 ps
mean SRAM lead         102.2 ps        91.5 ps         55.6 ps         48.6 ps
====================== =============== =============== =============== ===============

The run 14 column was measured now on the run 14 layout, rebuilt from commit
``f6d9f55``, with the constraints of that commit. The earlier record of run
14 quoted an SRAM lead of 37 to 96 ps, which could not be traced to a report
of the run 14 layout, and the measurement above replaces it. The clock-tree
step hangs each gate for a lead of about 60 ps at SS, and its own report
already gives 60 to 115 ps for the groups of run 14, since a gate can only
be hung at the output of an existing tree buffer. Hold into every macro is met at both corners.
Sign-off's clock check read 44.0 ps of skew at the registers, 24.7 ps of
port skew (limit 30 ps) and 30.1 ps of clock-pin slew (limit 60 ps).

6 ECO stage
===========

The ECO stage ran between routing and the final stage. It found no miss at
the repair margins (setup 25 ps, hold 5 ps) or the limits, and wrote the
routed database unchanged::

    eco: no miss at setup margin 25 ps, hold margin 5 ps or the limits, route.odb written unchanged

Its DEF equals the routed DEF. The stage was also run on the run 14 layout
with a hold margin of 10 ps, to see a round work: it added 38 hold buffers,
moved no other cell, rerouted 76 nets, and the router ended with no
violation (hold at FF from +7.3 to +10.1 ps). With the 40 ps allowance on
the run 14 layout, one round took hold at FF from -16.0 to +5.2 ps with 199
buffers and 345 nets, and the router again ended with no violation.

7 Antenna check
===============

Sign-off's antenna check reports N/A, "the kit has no antenna rules". The
check runs the router's antenna check by the technology LEF's rules, and the
ASAP7 technology LEF of the kit states none: it holds no ``ANTENNA``
statement, and neither do the cell LEFs or the SRAM LEFs. With no ratio to
hold a net to, the check has nothing to judge. No own antenna check stands
in for it.

8 Before and after
==================

The main figures of the sign-off run are given beside those of run 14
(``signoff_full4.rst``).

======================== ============== ============== =========================
Figure                   Run 14         Run 16         Target
======================== ============== ============== =========================
setup slack, func SS     +12.7 ps       +9.4 ps        0 or more
hold slack, func FF      +7.3 ps        +8.9 ps        0 or more
hold slack, func SS      +23.9 ps       +29.1 ps       0 or more
setup slack, shift SS    +7.50 ns       +7.46 ns       0 or more
static drop, worst       1.76%          1.78% (VSS)    at most 2%
static drop, VDD         n/r            1.33%          at most 2%
power at TT              125.9 mW       125.5 mW
DRC markers              0              0              0
mutants, all, control    28/30, 17/20   28/30, 17/20   26/30, 14/20
coverage, lines/branches 100%, 100%     100%, 100%     90%
SLVT share               8.0%           6.9%           at most 35%
synthesized cells        66,363         66,322         
placed cells             78,875         80,287         about 84,000
cell area                11,999.7 um2   12,142.6 um2
die area                 68,607.7 um2   68,607.7 um2   at most 68,610 um2
throughput               1,000          1,000          1,000 groups per 1,000
tile update              8 cycles       8 cycles       at most 10
======================== ============== ============== =========================

With the new constraints the layout has 3.3 ps less setup slack and 1,412
more placed cells. The die stays at the frozen outline. The run 14 record did not give the VDD
drop (n/r).

9 Not run or not met
====================

* The release bars were not applied in this run, since the command does not
  take them with ``--record``. The release run is recorded separately.
* The crossing figures and the input groups' search come from the project's
  own timing session on sign-off's parasitics, with the kit's Liberty
  files; sign-off's own tables list only the worst path of each endpoint.
* Paths that touch an SRAM rest on typical-only views, and their slacks,
  the SRAM lead, the power and the drop are estimates.
