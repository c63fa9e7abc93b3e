.. ============================================================================
.. design_review.rst     findings against the plan and their tests
.. ============================================================================

==========================
LIEKSA-IQD design review
==========================

1 Review of the plan
====================

The plan was reviewed before design work against the requirements alone,
by working concrete cases through it, and corrected for every finding. The table gives each failing case, its
severity, the fix, and the bench run (``test=NAME``) or layout run that
covers it, with its result where it is a figure.

.. list-table:: Findings of the first review
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Back-to-back frames of two cameras: tile row 15 of the first is classified after the next start of frame, under the second camera and the new thresholds. An early start of frame lets row 0 overwrite a buffer still being classified.
     - serious
     - Each tile-row buffer carries its own context, the parameter sets are kept apart (three sets), and the buffers swap per completed tile row.
     - ``test=back_to_back``
   * - R2
     - A 45-degree mid-band difference smoothed across the orientation needs taps three pixels from the centre.
     - serious
     - Steered kernels whose taps all lie in the 5 x 5 window, listed in the specification for N = 2 to 6.
     - ``test=impulse``, and the model's assertion on the offsets
   * - R3
     - 16 final regions need 17 to 23 table entries during the frame.
     - serious
     - Regions are sent as they close, the open table has 8 entries, and the limit applies to sent regions.
     - ``test=regions``: 16 and 17 regions, and a frame whose rows keep all 8 entries open, each continued by a run below it
   * - R4
     - A one-cycle core event between ``axi_clk`` edges is lost, and a one-cycle AXI command acts twice in the core.
     - serious
     - Events are held two core cycles, commits cross as toggles, and set wins over clear.
     - ``test=status``
   * - R5
     - Registers behind a closed clock gate miss the synchronous reset, so ``irq`` powers up random.
     - serious
     - Gate enables include the reset, enable registers run on the ungated clock, and the resets have minimum lengths.
     - ``test=resets``; the four-state check from X of each reset alone and both together (no unknown control output); gate simulation of every run from three random starts and all ones
   * - R6
     - One source point a bump gives 2.7% of static drop.
     - serious
     - Each bump is modelled as the strap crossings under its 16 um pad, and the straps are sized from the workload power.
     - sign-off ``ir`` with the bump feed of the plan, each SRAM at 1.5 mW more: 1.78% at worst in layout run 16, after the top straps were sized from the workload power (2.74% before, in run 11)
   * - R7
     - Pin-channel rows under 14 um get no taps.
     - serious
     - The floorplan script places a tap in every short row segment.
     - ``signoff run --early`` and the floorplan check (3,788 short segments, each with a tap)
   * - R8
     - The filter bank overfills its column.
     - serious
     - Its region extends into the strips above and below the macros, with densities restated from the synthesized area.
     - global routing with no overflow and detailed routing with no violation (layout run 10)
   * - R9
     - The accumulator fields do not fit one group a macro.
     - minor
     - One 768-bit word over three macros, with an elaboration check at every legal N.
     - elaboration at N = 2, 4 and 6; ``test=wide_frames``
   * - R10
     - Long report back-pressure has no defined outcome.
     - minor
     - A 34-word queue drops the newest words, the summary and a sticky bit record the loss, and nothing waits.
     - ``test=backpressure``
   * - R11
     - A commit of geometry is not atomic.
     - minor
     - Staging registers, a commit register and a pending status bit.
     - ``test=commit``
   * - R12
     - Separate clock trees eat the crossing window.
     - minor
     - Both trees are built to one insertion target.
     - the clock report of the final layout of run 16: clk 322.2 ps and axi_clk 341.7 ps at SS, 203.1 and 217.3 ps at FF; sign-off's crossings and slack checks
   * - R13
     - The accumulator column is narrower than its macro.
     - minor
     - The column is widened to the macro.
     - floorplan check and sign-off ``macros``

2 Second review
===============

A second reading of the plan and of the frozen design against the
requirements gave six more cases. The first three were settled in the
specification and the reference model before the RTL was written, and the
last three after the RTL freeze. The table gives each case with its fix, or
the reason for none, the bench run or layout run that covers it and its
result.

.. list-table:: Findings of the second review
   :header-rows: 1
   :widths: 5 27 7 25 16 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - S1
     - 16 single tiles close first, and a blockage of half the image that closes last is only counted.
     - serious
     - The first 15 regions are sent as they close, and later ones merge into a 16th record sent before the summary.
     - ``test=regions``
     - passes
   * - S2
     - A frame truncated inside a tile row leaves its open regions to the next camera's frame, which gets no summary.
     - serious
     - An abort sends clustering an end-of-frame event behind the last completed row, and the context's error bit is kept until the swap.
     - ``test=malformed``
     - passes
   * - S3
     - A second commit, or one during the last tile row of a frame, overwrites a set still in use.
     - serious
     - Three shadow sets, and a commit goes to the set that neither the frame in progress nor either buffer uses.
     - ``test=commit``
     - passes
   * - S4
     - A reset of one domain alone clears its side of the commit toggle, so the core creates a commit or loses one, depending on the toggle's parity.
     - serious
     - None needed. The core's copy of the toggle follows it without reset, and a toggle change is not acted on while the register block is in reset (block specification, Section 8.1).
     - ``test=resets``: each reset alone after an odd and an even number of commits, and with a commit pending, each followed by a frame checked against the model and a read of ``STATUS``
     - passes: no commit is created, a pending commit survives the register block's reset and is discarded by the core reset, as the interface specification states
   * - S5
     - The chip cannot deliver ``clk`` and ``axi_clk`` 320 um apart with no skew, and a crossing that holds by 5 ps in the block fails by 35 ps with ``axi_clk`` 40 ps late.
     - serious
     - The functional constraints carry 40 ps of skew between the clock ports as inter-clock uncertainty in both directions (60 ps setup, 48 ps hold), and the integration notes give it as the largest skew that the chip may leave.
     - sign-off timing of layout runs 14 and 15, and the crossing report of each
     - worst crossing hold at FF, ``clk`` to ``axi_clk`` and back: +30.9 and +23.4 ps in run 14, -9.1 and -16.6 ps on the same layout with the allowance, +43.9 and +22.2 ps in runs 15 and 16
   * - S6
     - A full report queue drops the summary word that should record the loss.
     - minor
     - Release 1.0: none in the design, and the monitor finds the frame from the per-camera ``FRAME`` numbers and ``STATUS.LOSS``. Release 1.1 (functional ECO 1): a dropped summary leaves the loss flag set, so the next queued summary, of any camera, carries ``LOSS`` = 1.
     - ``test=backpressure``: ``rpt_ready`` low through three frames of 16 regions, then with one word taken during the third frame. Release 1.1 adds ``test=loss_next``: one dropped summary, then the next two summaries checked for ``LOSS`` = 1 and 0, once after the stall and once with a word taken in it
     - 1.0: passes, and the summary after the dropped one reads without the flag. 1.1: ``test=loss_next`` fails on the 1.0 RTL (``expected loss 1``) and passes on the patched RTL, as do all other runs (record of ECO 1)

3 Review of the 1.5 GHz grade
=============================

The plan of the 1.5 GHz grade of release 1.1 was read against the
requirements before the grade was built, and six faults were found in it.
Each was fixed in the plan, and each has the test or layout run below. The
grade's runs are numbered on from the runs of release 1.1.

.. list-table:: Findings of the grade's review
   :header-rows: 1
   :widths: 5 27 7 25 16 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - G1
     - The ten worst setup paths of 1.1 have 9.4 to 15.7 ps at SS, about 38 ps short of 666 ps on the same netlist. The plan let such a path take another stage, which breaks the latency of 1.1, and the worst paths are one-cycle accumulate loops that no stage can split.
     - serious
     - Every latency of 1.1 stands. The grade is closed by the implementation first, and only same-latency RTL changes, each a patch for the grade with its report and review row, are allowed.
     - the locked bench on the grade, the goal on ``bench_tile_update_cycles``, and the worst paths by class before and after (record of the grade)
     - no RTL change was needed: synthesis at the period met +7.3 ps at SS in the first layout (run 20) and +8.0 ps in run 23, with 13.2% SLVT; the 12 bench runs pass unchanged, tile update 8 cycles
   * - G2
     - ``rpt_ready`` (+29.9 ps in 1.1) reaches the 33 entry gate enables of the report queue, and ``scan_in[15]`` (+36.0 ps) the register block's staging, so both are short at 666 ps.
     - serious
     - The port budgets stay in picoseconds. SLVT and placement first, then ``rpt_ready`` out of the gate enables, and any exception on ``scan_in`` in the functional mode with its reason.
     - sign-off's port groups at SS and FF, and the project's view check, on the grade
     - met without an exception or RTL change: ``rpt_ready`` +10.0 ps and ``scan_in`` +33.5 ps at SS, +26.5 and +25.1 ps hold at FF (run 23); the view check passes
   * - G3
     - The plan tightened the M8 and M9 pitch for the drop, but the M9 straps are the supply pins on which the chip's bumps land, and it took each SRAM at a fixed 1.5 mW while its Liberty power rises with the clock.
     - serious
     - M9 stays exactly as in 1.1, and the grid is strengthened below it. The SRAMs keep their Liberty power at the grade's clock plus 1.5 mW each while accessed.
     - sign-off's ``ir`` on the grade, and the view check's comparison of the supply pins, seen to fail on a moved M9 strap
     - 1.96% on VSS and 1.39% on VDD (run 23, 2.31% and 2.08% in run 20) with M8 straps at 6.08 um and M7 at 5.4 um; M9 and the supply pins equal 1.1's, and the self-test fails on a moved strap (``supply pin VDD differs from the reference LEF``)
   * - G4
     - Only a maximum die area was locked, so a die of 330 x 207.5 um would pass.
     - serious
     - The grade's locked limits bound the die area from both sides, and its configuration's ``[frozen]`` table keeps ports, pins, pin order and outline from the final DEF of 1.1.
     - sign-off's ``frozen`` and ``goals`` on the grade
     - ``frozen`` passes on runs 22 and 23 (the first layout, run 20, had 198 of 250 pins moved, since the pins were placed again); the die is 319.626 x 214.650 um
   * - G5
     - The copy that ECO 1's patch makes describes ``clk`` at 0.714 ns, so the bench, its activity and the drop would run at 1.4 GHz.
     - serious
     - The grade has its own design description, with ``clk`` at 0.666 ns and ``axi_clk`` at 1.332 ns.
     - sign-off's ``bench`` and ``power`` on the grade, at the constraints' period
     - the bench runs at 0.666 ns (workload window 5,687 to 60,246 ns) and ``power`` reads 129.8 mW at that period (run 23)
   * - G6
     - Port budgets count from the mean register arrival, the chip balances its tree to the published insertion (322.2 and 341.7 ps at SS in 1.1), and runs on the same RTL moved it by 25 to 36 ps, which ``[frozen]`` does not see.
     - serious
     - Both trees are built to 1.1's insertion at SS and FF, and the grade's figures are published beside 1.1's.
     - the project's clock report on the grade at SS and FF, against 1.1's figures
     - 321.3 and 343.6 ps at SS, 202.5 and 218.4 ps at FF against 322.2, 341.7, 203.1 and 217.3 ps (run 23, check at 5 ps); sign-off's extraction reads ``axi_clk`` 5.5 ps later than 1.1 at SS

4 Review of the compact derivative
==================================

The plan of the compact derivative of release 1.1 was read against the
requirements and the figures of 1.1 before its first layout, and four
faults were found in it. Each was fixed in the plan, and each has the test
or layout run below. The derivative's runs are numbered on from the runs of
release 1.2.

.. list-table:: Findings of the derivative's review
   :header-rows: 1
   :widths: 5 27 7 25 16 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - C1
     - The plan gave 55% over all free area, but 1.1's free area lies mostly in the light east strips and channels. If the lost width and height fall on the filter region, its filter and noise cells stand near 86% before repair, and the 2 um halos (about 5,250 um2) were not counted, so the true average is 62%.
     - serious
     - The floorplan is budgeted by region from 1.1's placement before the first layout. The filter region keeps its width, the width comes from the light channels, and the filter region's placed density stays within about 70%.
     - the region table of the first placement against 1.1's, the router's overflow and the worst paths by class (record of the derivative, ``make compact-regions``, ``make compact-paths``)
     - the filter region keeps its 55.5 um and stands at 61.1% placed and 65.8% routed (1.1: 55.2% and 59.1%); the window channel gives 6.9 um (11.8% dense in 1.1), C0 to C3 and the east channel the rest; no global-routing edge over its real capacity, no router violation; the classifier's share in the filter region was not lowered (45%, 1.1 39%)
   * - C2
     - A core of 298.9 x 199.3 um with 2.16 um margins gives a die of 61,741.7 um2, over the 61,740 um2 cap, 199.3 um is not a whole number of rows, the start utilization was given as 73.5%, and the outline was to be fixed only once the floorplan was chosen.
     - serious
     - The outline is fixed before the first layout at 5,534 sites x 738 rows (die 303.156 x 203.580 um, 61,716.5 um2), at 73.2% by the floorplan's derivation. The derivative's floorplan check holds its own figures.
     - sign-off's ``goals`` on the die area, and the project's floorplan check on the derivative
     - die 61,716.5 um2; the floorplan check passes at 73.7% at the floorplan (taps included) against 73.2% and 1.500:1
   * - C3
     - The power density rises to 2.03 uW/um2 against the grade's 1.89, where the grade's grid held 1.96%, so the derivative lands near 2.1%, and straps on M5 to M7 would take tracks from the densest region.
     - serious
     - The derivative's own M8 and M9 straps are strengthened first, then M7 as in the grade. No straps are added on M5 or M6 over the filter region. The drop is read on the first routed layout with the workload's activity.
     - sign-off's ``ir`` on the derivative
     - first routed layout (run 26): 2.11% on VSS and 2.08% on VDD with the grade's grid; M9 at the pitch of M8 and one SRAM clock buffer for every two macros: 1.87% on VSS and 1.48% on VDD (run 28); M8 and M9 take no strap wider than 2 um
   * - C4
     - The accumulator macros are 46.8 um high against strips of about 14 um, so the named fallback of moving them into a strip cannot be built.
     - minor
     - The fallback is a redrawn column plan (column order, pin sides, channel widths, what each strip holds).
     - the project's floorplan check on the derivative
     - not needed: the first column plan routed; one redrawn channel plan (C1 to C3 without rows) was tried and lost 324 ps at placement (record of the derivative)


5 Review of stepping B
======================

The plan of stepping B was read against the requirements, the built
design's documents, RTL and run records, and the SRAM and cell Liberty
views, and the stepping's power, clock, scan and proof cases were worked
through them. Four faults were found, each checked against the sources
before the plan was changed. The stepping's runs are numbered on from those
of release 1.3.

.. list-table:: Findings of the stepping's review
   :header-rows: 1
   :widths: 5 27 7 25 16 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - B1
     - About 100 to 130 spare scan flops with a tied clock pin are unclocked registers, which the timer reports in every mode and sign-off's ``constrained`` check fails, and the chain stitching stops on a flop with no clock.
     - serious
     - Each region's spare flops are clocked from a clock gate of their own whose functional enable is the core reset and whose test enable is ``scan_en``, have their data input tied, and are stitched into the nearest core chain. The chain lengths are published.
     - sign-off's ``constrained`` and ``clocks`` on the stepping, the project's shift simulation through every chain, the floorplan check's spare count by region
     - 114 spare flops on 30 region gates, stitched into chains 0 to 14 (3 to 11 each); ``constrained`` 19 of 19 and ``clocks`` 16 of 16 passed (run 33); the shift simulation passes through all 16 chains; the floorplan check counts 114 clusters in 30 regions and fails on each of its planted spare faults
   * - B2
     - A leaner tree came in 10.5 ps late at SS and 25.7 ps late at FF in the grade's trials, and cells ahead of the first branch scale by about 0.6 from SS to FF, so no delay at the root matches both corners. A changed tree also broke the port-register skew limit once.
     - serious
     - The tree is not a power lever. 1.1's tree settings are kept, and a changed tree is taken only if trial layouts show both corners within 5 ps of 1.1's before any trim.
     - the project's clock report at SS and FF against 1.1's, and sign-off's ``clocks`` port skew
     - 1.1's tree settings kept, no changed tree tried; ``clk`` 322.3 and 200.8 ps, ``axi_clk`` 345.6 and 219.3 ps at SS and FF against 322.2, 203.1, 341.7 and 217.3 (run 33); port skew passes
   * - B3
     - 4.1 mW of the thumbnail and history macros' 6.1 mW is leakage, and each is clocked in about 1.6% of the cycles, so a gate per camera pair saves about 0.9 mW, not 1.5, and the budget had no margin.
     - minor
     - Each lever is budgeted (5.7, 0.9, 1.2 from clustering and the partial-sum registers, 0.3 from hold buffers, less 0.1 for the new gates, 8.0 mW in all), and the register gating is part of the budget.
     - the stepping's power report by unit and kind before and after each lever, in its run record, and sign-off's ``goals`` on ``power_mw``
     - 117.10 mW against 125.48 mW, ``goals`` passes (run 33); measured against 1.1 by kind: line-store SRAM clock pins 5.65 mW, thumbnail and history clock pins 0.94, clustering registers 0.93, partial-sum registers 0.41, hold buffers 0.56, new gates -0.05 (record of the stepping, Section 6)
   * - B4
     - The 40 clock inputs of the line-store, thumbnail and history macros really differ from 1.1's, since 1.1 clocks some of them with chip enable low, so an equivalence of the two RTLs ends in counterexamples.
     - minor
     - Against 1.1 the stepping proves every register and output equal and, for each macro, unchanged chip enable, write enable, address and write data and a new clock enable that implies the old one and is on whenever chip enable is high. An edge with chip enable low leaves the macro unchanged.
     - ``make lowpower-proof-release`` and its self-test, the locked bench on the patched RTL and on the final netlist
     - the proof passes (13,233 register bits, 124 outputs, 43 macros; 40 clock enables narrowed, 3 unchanged); the self-test fails on a wrong gate enable, a gated register that does not hold, an unpaired box probe and a macro model that reads with chip enable low; bench 16 of 16 and gate simulation on both netlists (run 33)

6 Faults found in release 1.4
=============================

Three faults were found in the released block by working cases through its
RTL, constraints and sign-off configurations. Each was corrected in every
implementation, and each has the test or run below. The runs are numbered
on from the release run of 1.4.

.. list-table:: Faults of release 1.4
   :header-rows: 1
   :widths: 5 27 7 25 16 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - F1
     - A commit copied at the edge where a start of frame takes the pending set, while the last tile row of the frame before is still classified and the frame that the start cuts short holds the third set, finds no free set and is dropped. ``COMMIT_PENDING`` stays 1, and no later start of frame takes the configuration.
     - serious
     - The shadow sets tell the sets of complete tile rows waiting for the classifier from those of the frame in progress and the open tile row. With no free set, a copy takes a set that only frames cut short and their discarded rows use (block specification, Section 7). Assertion ``a_copy_kept`` holds that no copy is dropped.
     - ``test=commit``, whose late commit is now expected to be taken: the frame after Z runs under the late set, and ``STATUS`` reads ``COMMIT_TAKEN`` = 1 and ``COMMIT_PENDING`` = 0
     - the case fails on the release 1.4 RTL (region words of the frame after Z, ``STATUS`` 00030047) and passes on the corrected RTL with the other bench runs; sign-off's ``bench`` and ``gatesim`` pass on all five implementations (run 36)
   * - F2
     - The shift constraints hold ``scan_en`` at 1 by case analysis, so no path from the port is timed in either mode, and the timer passes no clock through a clock gate whose test enable is held, so no register behind a gate is timed in shift.
     - serious
     - No case analysis on ``scan_en`` in shift. It is timed as an input with the shift budget of every port to the SE pin of every scan flop and the test enable of every clock gate, and both the D and the SI paths are timed at 100 MHz. The flow reads the committed constraints unchanged.
     - sign-off's ``slack``, ``constrained`` and ``clocks`` in shift at SS, TT and FF on every implementation
     - 72,796 endpoints timed where 59,508 were; shift setup +7.17 ns at SS in 1.1, its worst path from ``scan_en`` to a clock gate's SE, and shift hold equal to the functional hold at FF (run 36, every implementation in its record)
   * - F3
     - The coverage exclusion of the tile accumulators' swap branch claims that a buffer is released within the 512 cycles of the shortest tile row, but the last tile row of a frame lasts 256 cycles at 512 x 64, and the assertion named does not check the excluded condition.
     - minor
     - The classifier's bound is derived from the RTL (148 cycles from swap to release, block specification 6.1), the exclusion's reason states it, and assertion ``a_swap_free`` checks the excluded condition in every simulation.
     - sign-off's ``coverage`` and ``bench`` on every implementation
     - the assertion holds in every bench run; lines and branches 100% (run 36)
