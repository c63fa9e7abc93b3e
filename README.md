# LIEKSA-IQD release 1.5

LIEKSA-IQD is the image-quality self-diagnosis block of an automotive camera
processor. It watches the ISP's luma stream of eight cameras for lens
blockage, blur, fog and frozen video, classifies each of the 16 x 16 tiles of
every frame, filters the classes over time per camera, and reports up to 16
affected regions per frame to the safety monitor. It takes one group of four
pixels per cycle and is implemented flat on ASAP7 with 43 SRAM macros, 40 of
256x64 and 3 of 64x256. The withdrawn 256x128 shape is used nowhere. Release
1.5 holds four implementations of the same block: release 1.1 at 1.4 GHz,
its 1.5 GHz grade in the same slot, its compact derivative at 1.4 GHz in a
die 10% smaller, and stepping B, the next base layout of the 1.4 GHz block
in the slot of 1.1. Release 1.0 stays buildable as the base of 1.1.

## Release 1.5: kept commits and scan_en in shift

Release 1.5 corrects three faults of release 1.4 in every implementation
and lays each of them out again (layout run 36).

- A commit whose copy met a start of frame that took the pending set, while
  the last tile row of the frame before was still classified and the frame
  cut short held the third set, found no free set and was dropped, and
  `COMMIT_PENDING` stayed 1. The shadow sets now take, when no set is free,
  the set that only frames cut short and their discarded tile rows use, so
  a commit is never dropped (block specification, Section 7).
  `test=commit` expects the late commit to be taken and fails on the
  earlier RTL.
- The shift constraints held `scan_en` at 1 by case analysis, so nothing
  from the port was timed and no register behind a clock gate was clocked
  in shift. `scan_en` is now timed in shift with the 2,000 ps budget of
  every port to each SE pin and clock gate test enable, and every register
  is clocked through its gate. Sign-off times 72,796 endpoints where it
  timed 59,508.
- The coverage exclusion of the tile accumulators' swap branch now rests on
  the true bound (a buffer is released at most 148 cycles after its swap,
  the last tile row of a frame lasts 256 cycles at 512 x 64) and on the
  assertion `a_swap_free`.

The new layouts keep each slot: 1.0, 1.1, the grade and the stepping draw
the pins of release 1.1 and trim their trees to its insertion, and the
derivative keeps its own outline and pins.

`test=regions` also holds a frame that keeps all eight entries of
clustering's region table open while the runs of the next rows continue
them (block specification, Section 5.2). A fault of clustering's touch
search that never finds the region above passed every earlier bench run
and fails this frame at the report port (record
[runs/mutants_baseline.rst](runs/mutants_baseline.rst), Section 6). The
release run (layout run 37, `make signoff SIGNOFF_ARGS=--release` on a
clean checkout of commit `04a81b0`, which adds the frame) rebuilt the five
layouts of run 36 byte for byte and signed them off with this bench
(record [runs/release_run_1_5.rst](runs/release_run_1_5.rst)).

## Earlier releases

Release 1.4 added stepping B, a new layout of the 1.1 function for the slot
of 1.1 with less power on the same workload and a fabric of spare cells for
later metal-only changes. A power patch, `eco/lowpower.patch`, applied to a
copy of the 1.1 sources, gives each line-store macro its own clock gate
enabled by its chip enable, each camera's pair of thumbnail and history
macros its own gate, and gates the clustering and partial-sum registers by
their own load conditions. Every register holds the same value as in 1.1 in
every cycle, which `make lowpower-proof-release` proves against the 1.1
sources together with each macro's unchanged accesses. The stepping carries
114 spare clusters (1% of the cells), and its scan chains are ordered by
clock branch. Record: [runs/lowpower.rst](runs/lowpower.rst).

Release 1.3 added the compact derivative of release 1.1, a new
implementation of the 1.1 sources at the 1.4 GHz clocks on its own
floorplan in a die of 303.156 x 203.580 um (61,716.5 um2, 1.1: 68,607.7
um2). Its ports stand on the same edges in the same order as 1.1's. The
filter region keeps its width, and the window channel and the channels
between the thumbnail and history columns give the 16.5 um. It has its own
M9 straps at the pitch of M8 and one SRAM clock buffer for every two
macros. Record: [runs/compact.rst](runs/compact.rst).

Release 1.2 added the 1.5 GHz grade of release 1.1, synthesized at 666 ps
and placed and routed again on the 1.0 floorplan, with 1.1's ports, pins,
outline, supply pins and clock insertion (record
[runs/grade_1g5.rst](runs/grade_1g5.rst)). Release 1.1 is release 1.0 with
one functional ECO: a dropped summary leaves the report queue's loss flag
set, so the next summary that is queued carries `LOSS` = 1 (record
[runs/eco1.rst](runs/eco1.rst)).

![Placement of stepping B](runs/layout_lowpower.png)

The picture shows the placed cells of stepping B's final layout (layout
run 36) by unit (blue pixel datapath, green tile accumulators, orange
classifier, magenta clustering, purple report queue, yellow shadow sets, red
register block, grey cells without a unit name) and the SRAM columns in
grey. The layouts of 1.1, of the grade and of the compact derivative from
the same run are in [runs/layout.png](runs/layout.png),
[runs/layout_1g5.png](runs/layout_1g5.png) and
[runs/layout_compact.png](runs/layout_compact.png). All are drawn by
`scripts/layout_picture.py` from the final DEF.

## Targets and results

The figures below come from layout run 36, the layouts of the corrected
sources (commit `89bd35a` for every file that the layouts read), and from
the whole sign-off run of each configuration with the release bars on them
(record [runs/release_1_5.rst](runs/release_1_5.rst)). The release run of
commit `04a81b0` (layout run 37, record
[runs/release_run_1_5.rst](runs/release_run_1_5.rst)) rebuilt the same five
final layouts on a clean checkout and gave the same figures with the
bench's new frame. The configurations
are `signoff/lieksa_iqd_eco1.toml` (1.1), `signoff/lieksa_iqd_1g5.toml`
(the grade), `signoff/lieksa_iqd_compact.toml` (the derivative),
`signoff/lieksa_iqd_lowpower.toml` (the stepping) and
`signoff/lieksa_iqd.toml` (1.0). Paths through the SRAMs rest on typical-only views,
so their timing, power and drop figures are estimates.

### 1.4 GHz grade (release 1.1)

| Target | Specification | Measured |
|---|---|---|
| Core clock, 1.4 GHz at SS, 0.63 V, 100 C, 5% OCV | setup slack 0 or more | +1.9 ps (func, SS) |
| Hold, at SS and FF | 0 or more | +7.4 ps (FF), +22.7 ps (SS), in both modes |
| AXI4-Lite clock, 700 MHz from `clk` | synchronous, no asynchronous clock | timed with `clk` as related clocks; crossings check passes |
| Uncertainty | 20 ps setup, 8 ps hold | in both modes, on both clocks; crossings carry 40 ps more for the skew between the clock ports |
| Port budgets | 290 ps pixels, 320 ps reports, 780/710 ps AXI4-Lite, 2,000 ps every port in shift | as specified; the worst setup path of the layout starts at `scan_in[15]` (+1.9 ps); port skew 24.0 ps |
| Modes | functional, scan shift at 100 MHz | both timed at SS, TT, FF; in shift `scan_en` is timed to every SE and clock gate test enable and every register is clocked (72,796 endpoints); shift setup +7.17 ns, from `scan_en` |
| Full scan and clock gating | every register a scan flop | 13,195 scan flops in 16 chains, shift simulation passes; 93 clock gates |
| SLVT share | at most 35% of cells | 6.9% |
| Utilization and outline | 66% at the start, about 3:2 | 66% at the floorplan, 68.3% routed; core 315.306 x 210.330 um (1.499:1), die 68,607.7 um2, frozen |
| Pin sides | pixels west; reports, AXI4-Lite, interrupt east | floorplan check and view check pass |
| Metal | signals M1 to M7, grid on M8 and M9 | routing check passes |
| Static IR drop | at most 2% per rail, SRAMs at 1.5 mW | 1.91% on VSS, 1.42% on VDD (125.5 mW workload at TT) |
| Throughput | one group per cycle (1,000 per 1,000 cycles) | 1,000 |
| Tile update | at most 10 cycles | 8 |
| Withdrawn shape | no view or instance | none in set-up, netlist, DEF or GDS |
| DRC, LVS | clean | LVS passes; DRC 0 markers |
| Coverage | 90% of lines and branches | 100% and 100% (three points excluded with reasons) |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 |
| Cells | about 84,000 placed | 81,786 placed, 66,540 synthesized from the patched RTL (ORIENTATIONS = 4) |
| Clock insertion | 1.1's slot: 322.2 / 341.7 ps at SS, 203.1 / 217.3 ps at FF (`clk` / `axi_clk`) | 326.7 / 345.1 ps at SS, 204.0 / 218.9 ps at FF, project's clock report |
| ECO 1 | only the loss flag's cone changes, no cell of 1.0 moves | 10 cells added, 2 removed, 0 resized, 0 moved, 29 nets routed again (sign-off's count); frozen ports, pins, pin order, outline, clock tree and placement unchanged |

### 1.5 GHz grade

| Target | Specification | Measured |
|---|---|---|
| Core clock, 1.5 GHz at SS, 0.63 V, 100 C, 5% OCV | setup slack 0 or more | +19.2 ps (func, SS) |
| Hold, at SS and FF | 0 or more | +7.1 ps (FF), +21.9 ps (SS), in both modes |
| AXI4-Lite clock, 1,332 ps, `clk` divided by two | synchronous | timed with `clk` as related clocks; crossings check passes |
| Uncertainty | 20 ps setup, 8 ps hold, 40 ps clock-port skew | as for 1.1 |
| Port budgets | as 1.1, in ps | as specified; port skew 25.1 ps; no exception |
| Modes | functional, scan shift at 100 MHz | both timed at SS, TT, FF, as for 1.1; shift setup +7.15 ns |
| Function and latencies | those of 1.1, tile update 8 cycles | the 12 bench runs of 1.1 pass; tile update 8 cycles, 1,000 groups per 1,000 cycles |
| SLVT share | at most 35% of cells | 17.5% |
| Outline and pins | die 319.626 x 214.650 um; ports, pin shapes, order and supply pins of 1.1 | sign-off's `frozen` passes; the view check finds the LEF's 250 signal pins and both supply pins equal to 1.1's |
| Clock insertion | 1.1's at SS and FF | 322.1 / 343.1 ps at SS and 204.0 / 217.1 ps at FF (`clk` / `axi_clk`), 1.1 326.7 / 345.1 and 204.0 / 218.9; sign-off's extraction within 2.4 ps of 1.1's |
| Metal | signals M1 to M7, grid on M8 and M9 | routing check passes; M8 straps at 6.08 um and M7 at 5.4 um, M9 as 1.1 |
| Static IR drop | at most 2% per rail, SRAMs at 1.5 mW | 1.67% on VSS, 1.47% on VDD (130.1 mW workload at TT) |
| DRC, LVS | clean | LVS passes; DRC 0 markers; gate simulation 24 of 24 |
| Coverage, mutants | as 1.1 | 100% and 100%; 28 of 30, 17 of 20 |
| Cells | about 84,000 placed | 81,052 placed; 66,658 synthesized (sign-off's `synth_cells`, without the 43 macros) |

### Compact derivative

| Target | Specification | Measured |
|---|---|---|
| Core clock, 1.4 GHz at SS, 0.63 V, 100 C, 5% OCV | setup slack 0 or more | +5.4 ps (func, SS) |
| Hold, at SS and FF | 0 or more | +5.6 ps (FF), +19.5 ps (SS), in both modes |
| AXI4-Lite clock, 1,428 ps, `clk` divided by two | synchronous | timed with `clk` as related clocks; crossings check passes |
| Uncertainty | 20 ps setup, 8 ps hold, 40 ps clock-port skew | as for 1.1 |
| Port budgets | as 1.1 | as specified; port skew 18.7 ps; no exception |
| Modes | functional, scan shift at 100 MHz | both timed at SS, TT, FF, as for 1.1; shift setup +7.27 ns |
| Function and latencies | those of 1.1, tile update 8 cycles | the 12 bench runs of 1.1 pass; tile update 8 cycles, 1,000 groups per 1,000 cycles |
| Full scan and clock gating | every register a scan flop | 13,195 scan flops in 16 chains, shift simulation passes |
| SLVT share | at most 35% of cells | 10.9% |
| Die | at most 61,740 um2, about 3:2 | 303.156 x 203.580 um = 61,716.5 um2, core 1.500:1; 73.2% at the floorplan by its derivation, 75.8% routed |
| Pins | 1.1's ports on the same edges in the same order | sign-off's `frozen` (ports, pin order against 1.1's final DEF) passes |
| Metal | signals M1 to M7, grid on M8 and M9 | routing check passes; M9 straps at 6.08 um, M8 6.08 um, M7 5.4 um |
| Static IR drop | at most 2% per rail, SRAMs at 1.5 mW | 1.82% on VSS, 1.27% on VDD (126.3 mW workload at TT, 1.1: 125.5 mW) |
| DRC, LVS | clean | LVS passes; DRC 0 markers; gate simulation 24 of 24 |
| Coverage, mutants | as 1.1 | 100% and 100%; 28 of 30, 17 of 20 |
| Cells | about 84,000 placed | 80,240 placed, 66,540 synthesized; wire 663 mm (1.1: 644 mm) |

### Stepping B (release 1.4)

| Target | Specification | Measured |
|---|---|---|
| Core clock, 1.4 GHz at SS, 0.63 V, 100 C, 5% OCV | setup slack 0 or more | +16.3 ps (func, SS) |
| Hold, at SS and FF | 0 or more | +6.9 ps (FF), +18.9 ps (SS), in both modes |
| AXI4-Lite clock, 1,428 ps, `clk` divided by two | synchronous | timed with `clk` as related clocks; crossings check passes |
| Uncertainty, port budgets, modes | as 1.1 | as specified; port skew 27.7 ps; shift setup +7.24 ns; no exception |
| Function and latencies | those of 1.1, tile update 8 cycles | the 12 bench runs of 1.1 pass on the patched RTL and, in gate simulation, on both netlists; tile update 8 cycles, 1,000 groups per 1,000 cycles |
| Proofs | final netlist equal to the patched RTL; patched RTL against 1.1 | sign-off's `equiv` and `rtl` pass; `make lowpower-proof-release` passes (13,233 register bits, 124 outputs, 43 macros with unchanged accesses and sound clock enables) |
| Power | at most 119.0 mW on the workload at TT (1.1 of release 1.4: 125.48 mW) | 117.06 mW, sign-off's `goals` pass |
| Slot | ports, pins, pin order, outline and M9 straps of 1.1 | sign-off's `frozen` against 1.1's final DEF passes; the view check finds the LEF's signal and supply pins equal to 1.1's |
| Clock insertion | within 5 ps of 1.1's at SS and FF | 324.0 / 348.1 ps at SS and 205.5 / 220.0 ps at FF (`clk` / `axi_clk`), 1.1 326.7 / 345.1 and 204.0 / 218.9 |
| Full scan and clock gating | every register a scan flop | 13,309 scan flops (114 spares) in 16 chains, shift simulation passes; 114 clock gates and 30 spare gates |
| Spare cells | about 1% of the cells, near the control logic | 114 clusters of 7 cells in 30 regions, every control register within 16.6 um of one |
| SLVT share | at most 35% of cells | 8.9% |
| Metal | signals M1 to M7, grid on M8 and M9 | routing check passes; grid of 1.1 |
| Static IR drop | at most 2% per rail, SRAMs at 1.5 mW | 1.40% on VSS, 1.79% on VDD (1.1: 1.91% and 1.42%) |
| DRC, LVS | clean | LVS passes; DRC 0 markers; gate simulation 24 of 24 |
| Coverage, mutants | as 1.1 | 100% of lines, 99.8% of branches; 27 of 30, 17 of 20 |
| Cells | about 84,000 placed | 74,975 placed, 65,796 synthesized; hold buffers 3,572 (1.1: 9,639); wire 652 mm (1.1: 644 mm) |

Two results are measured besides sign-off. The project's withdrawn-shape
check found no view or instance of `fakeram_256x128` in the kit set-up, the
synthesized netlist, the routed and final DEF or the GDS. The testbench's
workload run measured a longest tile update of 8 cycles, from the
accumulator read to the history write-back, against the bound of 10.

## Status

Release 1.5 is **signed off**, all four implementations and release 1.0.
The release run (layout run 37: `make signoff SIGNOFF_ARGS=--release` on a
clean checkout of commit `04a81b0`, 265 minutes) rebuilt the layouts of run
36 byte for byte, passed every project check of the five final layouts
(the stepping's two proofs included), and each configuration's whole
sign-off run with the release bars ended in `SIGNOFF PASS lieksa_iqd_eco1: 31 passed` for
1.1, `SIGNOFF PASS lieksa_iqd_1g5: 30 passed` for the 1.5 GHz grade,
`SIGNOFF PASS lieksa_iqd_compact: 30 passed` for the compact derivative,
`SIGNOFF PASS lieksa_iqd_lowpower: 30 passed` for stepping B and `SIGNOFF
PASS lieksa_iqd: 29 passed` for 1.0, each record check 19 of 19, as in
the working build's runs on the same layouts. The macro clock path check
(`make check-macro-clocks`) passed on the release run's five final
netlists. A CI rehearsal
(`.ci/run` on a clean clone with an empty home folder) on commit `e330382`,
which holds every change but the release run's records and this README,
gave 14 passed, 0 failed in 35 minutes with the package install; its routed
layouts of 1.0, the grade, the derivative and the stepping and its final
ECO 1 layout equal the release run's byte for byte.

Closed: the specification, model, RTL and testbench; constraints by mode
with the skew allowed between the clock ports and `scan_en` timed in shift;
the kit set-up without the withdrawn shape; synthesis, floorplan, grid,
scan, clock trees, routing, the timing-repair stage, GDS and views; the
view check; the project's checks; CI; functional ECO 1; the 1.5 GHz grade,
its drop-in checks and its clock trees at 1.1's insertion; the compact
derivative; stepping B's power patch, proofs, spare cells and chain order;
the kept commit, the shift timing of `scan_en` and of the gated registers,
and the coverage reason of the swap branch, in all five implementations.
`tb/pending` lists no open item.

Open: nothing of the releases. The known weaknesses below are listed and
left as they are.

RTL freeze is declared at commit `5a35e59`, with the outline frozen at the
core of 315.306 x 210.330 um (die 319.626 x 214.650 um). The RTL in `rtl/`
is that of 1.0, and 1.1, the 1.5 GHz grade and the compact derivative are
the RTL after `eco/eco1.patch`. The derivative's outline was fixed before
its first layout at a core of 298.836 x 199.260 um.

Release 1.0 stays buildable from this tree: `make final views` builds its
layout and views in `build/flow`, and `make signoff-run` signs it off with
`signoff/lieksa_iqd.toml`. Release 1.1 is built on top of it by `make
eco1-final eco1-views` in `build/eco1`, and signed off with `make
eco1-signoff-run`. The 1.5 GHz grade is built by `make grade-final
grade-views` in `build/grade` and signed off with `make grade-signoff-run`
(`signoff/lieksa_iqd_1g5.toml`). The compact derivative is built by `make
compact-final compact-views` in `build/compact` and signed off with `make
compact-signoff-run` (`signoff/lieksa_iqd_compact.toml`). Commits
`1724266`, `d2d3340`, `1d06cfc`, `ba21ae5` and `04b28ee` are the release
commits of 1.0, 1.1, 1.2, 1.3 and 1.4, `89bd35a` holds every file that
the layouts of release 1.5 read, and `04a81b0` is the commit of its release
run. Stepping B is built by `make
lowpower-final lowpower-views` in `build/lowpower` and signed off with `make
lowpower-signoff-run` (`signoff/lieksa_iqd_lowpower.toml`); its RTL is the
1.1 sources after `eco/lowpower.patch`.

## Known weaknesses

- Five mutants survive the bench (record `runs/mutants_baseline.rst`): an
  equivalent label choice in clustering (a run that starts at column 13
  takes a free entry, of which one is always left there, and merges), the report queue's bypass (one
  cycle of report latency, which no rule at the ports pins down), two clock
  gate enables that only change power, and a classifier wait that no input
  reaches.
- The kit's SRAM views are typical only, so every path, power and drop
  figure that rests on a macro is an estimate.
- In release 1.0 a dropped summary clears the loss flag, and the next
  summary reads without it (design review case S6). Release 1.1 corrects
  this. Its bench case drops summaries only: a dropped summary of a frame
  that also lost region words rests on `test=backpressure`, and a drop at
  the very edge of a stall's release, or before aborted frames that get no
  summary, is not reached.
- `test=commit` reaches the commit that takes a set of a frame cut short at
  one timing (42 cycles after the last group of the frame before) and one
  arrangement of the three sets. That no kept tile row reads such a set
  rests on the bound of block specification 7 (a row released within 159
  cycles of its last group, a first tile row no sooner than 768 groups
  after a start of frame), not on an assertion of its own.
- The ECO stage matches gates and buffered copies by the kit's cell names,
  not by Liberty functions, and patches one register in one fill window. The
  proofs hold its result.
- The SRAM clock pins lead the register mean by 22 to 90 ps at SS (59 on
  average) and 9 to 51 ps at FF in 1.0 and 1.1, against the plan's 60 ps,
  since the search that hangs their gates now leaves out the trunk; in the
  grade the lead is 27 ps on average at SS and 11 ps at FF. Hold into every
  macro is met.
- 1.1's setup slack is 1.9 ps at SS, on the path from `scan_in[15]` to the
  scan input of a register of the register block, and its drop of 1.91% on
  VSS leaves 0.09% under the limit.
- The tree builder takes no latency target, and its latency moved by 20 to
  45 ps between layouts of this release with the netlist, the constraints
  or the pins. The ECO stage pads and trims a tree toward 1.1's insertion;
  1.0 and 1.1 end 4.5 ps late on `clk` at SS and 3.4 ps on `axi_clk`, which
  their trunks, with no delay buffers to take out, cannot correct. The
  grade and the stepping are within 5 ps of the new 1.1.
- The grade's SRAM gates, hung off the trunk, leave the SRAM clock pins
  only 27 ps ahead of the register mean at SS on average, and some behind
  it; its setup (+19.2 ps) and macro hold are met.
- The compact derivative's drop of 1.82% on VSS leaves 0.18%. Its worst
  nodes sit at large clock buffers (a gated clock's root in the filter
  region), whose places move with each placement, and the flow does not
  place them against the grid. M8 and M9 take no strap wider than 2 um and
  stand at their tightest pitch.
- The derivative's setup slack is 5.4 ps at SS, on a classifier product.
  It keeps the old search that hangs its SRAM gates ("cost"), which can
  pick the trunk or a net behind a register gate on another netlist; on
  this one every macro sits behind its own gate alone.
- The derivative's netlist is the synthesis of the 1.1 sources that ECO 1's
  proofs use, not a synthesis run of its own; the two would be the same
  run.
- Stepping B adds a sixth mutant survivor, camera 1's history gate enable
  stuck at 1, which only adds macro clock edges with chip enable low, so
  no port shows it; the proof against 1.1 refuses it. One branch of
  clustering's gated block (the else arm of `if (marker)`) cannot be
  reached, since its gate is closed in `IDLE` without a marker, so branch
  coverage is 99.8%.
- The stepping's spare flops and their gates are held from the end of the
  tree's repair, so a hold miss on a spare's scan link after routing could
  not be repaired; none occurred.
- `make check-macro-clocks` traced every macro clock pin of the five final
  netlists of run 36 back to `clk`: each of the 43 macros sits behind
  exactly its own gate in all five, none below a register gate. It is not
  part of `make signoff`, so a later netlist is held to it only when it is
  run.
- Sign-off's power figure leaves out the energy of the SRAMs' address and
  data pins (3.5 mW at the workload's activity in release 1.4; not measured
  again).

## Handed over

| Item | Where |
|---|---|
| Stepping B: the same views and the list of spare cells | `make lowpower-views`, in `build/lowpower/views` |
| The compact derivative: GDS, LEF, Liberty at SS and FF, netlist, SPEF, constraints | `make compact-views`, in `build/compact/views` |
| The 1.5 GHz grade: the same views | `make grade-views`, in `build/grade/views` |
| The 1.4 GHz grade, release 1.1: the same views | `make eco1-views`, in `build/eco1/views` |
| The same views of release 1.0 | `make views`, in `build/flow/views` |
| The constraints by mode | `constraints/lieksa_iqd_func.sdc` (1.0, 1.1, the derivative and the stepping), `constraints/lieksa_iqd_1g5_func.sdc` (the grade), `constraints/lieksa_iqd_shift.sdc` (all); each views folder holds them resolved for its layout as `lieksa_iqd_func.sdc` and `lieksa_iqd_shift.sdc` |
| The kit set-up script | `scripts/kit_setup.sh` |
| The memory map of the rebanked arrays | [doc/memory_map.rst](doc/memory_map.rst) |
| Notes for integration | [doc/integration.rst](doc/integration.rst) |

The views of 1.1 and of the 1.5 GHz grade have the pins, supply pins and
outline of 1.0's. The compact derivative has its own outline, pin
positions, supply pins and insertion, with 1.1's ports in 1.1's order. The
integration notes give the view check of 1.1 in Section 7.4, the grade's
clocks, insertion and grid in Section 7.5, the derivative's outline,
pins, supply pins, bump plan and insertion in Section 7.6, and stepping B's
insertion, power, drop, spare list and metal-only changes in Section 7.7.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's function checks on release 1.0 (lock,
design, bench, coverage, mutants), on the patched copy of 1.1, on the
1.5 GHz grade at its clock and on stepping B's patched RTL (the same), and
on the compact derivative's configuration (lock, design, bench), side by
side. It builds the kit set-up, synthesis and the layouts of 1.0, of the
grade, of the derivative and of the stepping at full size through detailed
routing and the ECO stage, side by side, holds their routed figures to zero
or to `tb/pending`, runs the floorplan checks of the derivative and of the
stepping (its spare cells included), the early sign-off on the four placed
designs, proves the four last routed netlists equal to their RTL and the
stepping's RTL against 1.1's (with its self-test), and runs the project's
floorplan, withdrawn-shape, four-state and self-test checks. It then runs
the 1.0 final stage and the ECO 1 stage on it, holds the ECO's routed
figures to zero, and proves the ECO netlist equal to the patched RTL. It
ends with a line `N passed, M failed`, in 25 to 35 minutes. CI leaves out
the GDS, the views, the project's checks of the final layouts, the
derivative's coverage and mutants (those of 1.1 run on the same RTL and
bench) and the five whole sign-off runs, which `make signoff` runs.

`make signoff` rebuilds everything from a clean tree: the 1.0 layout, GDS
and views, the ECO and its GDS and views, the grade's layout, GDS and
views, then the derivative's and the stepping's. It runs the project's
checks of each final layout (scan shift through every chain, clock report
at SS and FF, view check, SLVT share, withdrawn shape, floorplan, routed
figures, four-state netlist run, self-tests; for the grade and the
stepping also the pin and insertion comparison with 1.1; for the stepping
its equivalence proof and its proof against the 1.1 sources) and the whole
sign-off run of each configuration (`SIGNOFF_ARGS=--release` for the
release bars, `SIGNOFF_ARGS=--record` to renew `runs/signoff.csv`); the
release run of 1.5 took 265 minutes, 202 of them in the five sign-off
runs, one after the other. `build/` may be a link to a folder elsewhere;
make rebuilds everything in it from committed files. `make grade-paths`,
`make compact-paths` and `make lowpower-paths` table the worst path of each
class of the grade, the derivative and the stepping against 1.1 from the
last whole sign-off runs, and `make compact-regions` tables the
derivative's placed cells by region and unit. `scripts/power_table.py`
tables a sign-off power report by unit and kind against another, and
`scripts/hold_buffers.py` a layout's hold buffers by mode and endpoint; the
commands are in their headers.

## Tools

The project needs the sign-off command `signoff`, which is the project's
sign-off (only `SIGNOFF PASS` is signed off), OpenROAD, KLayout, Verilator
and Yosys as installed on the machine, the ASAP7 platform under
`$FLOW_HOME`, and the team's synthesis, router, simulator and equivalence
tools, whose versions, command lines and roles are in
[tools/README.rst](tools/README.rst). `scripts/install_packages.sh` installs
the Debian packages that the scripts use and stops if a tool is missing.

## Documents

| Document | Content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | function, pipeline, memories, floorplan, clocking |
| [doc/interface.rst](doc/interface.rst) | ports, registers, report words, ordering rules |
| [doc/memory_map.rst](doc/memory_map.rst) | the rebanked arrays |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration |
| [doc/design_review.rst](doc/design_review.rst) | review findings and their tests |
| [runs/README.rst](runs/README.rst) | layout runs and their records |
