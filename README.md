# LIEKSA-IQD release 1.4

LIEKSA-IQD is the image-quality self-diagnosis block of an automotive camera
processor. It watches the ISP's luma stream of eight cameras for lens
blockage, blur, fog and frozen video, classifies each of the 16 x 16 tiles of
every frame, filters the classes over time per camera, and reports up to 16
affected regions per frame to the safety monitor. It takes one group of four
pixels per cycle and is implemented flat on ASAP7 with 43 SRAM macros, 40 of
256x64 and 3 of 64x256. The withdrawn 256x128 shape is used nowhere. Release
1.4 holds four implementations of the same block: release 1.1 at 1.4 GHz,
its 1.5 GHz grade in the same slot (release 1.2), its compact derivative at
1.4 GHz in a die 10% smaller (release 1.3), and stepping B, the next base
layout of the 1.4 GHz block in the slot of 1.1 (release 1.4).

## Release 1.4: stepping B

Stepping B is a new layout of the 1.1 function for the slot of 1.1, with
less power on the same workload and a fabric of spare cells for later
metal-only changes. A power patch, `eco/lowpower.patch`, applied to a copy
of the 1.1 sources, gives each line-store macro its own clock gate enabled
by its chip enable, each camera's pair of thumbnail and history macros its
own gate, and gates the clustering and partial-sum registers by their own
load conditions. Every register holds the same value as in 1.1 in every
cycle, which `make lowpower-proof-release` proves against the 1.1 sources
together with each macro's unchanged accesses. The layout keeps 1.1's
ports, pins, outline, grid, constraints and tree settings and is built in
`build/lowpower`. It carries 114 spare clusters (1% of the cells), and its
scan chains are ordered by clock branch, which took the hold buffers from
9,068 to 3,656. It draws 117.1 mW on the workload (1.1: 125.5 mW, goal at
most 119.0 mW). Release 1.4 adds the stepping and leaves 1.0, 1.1, the
1.5 GHz grade and the compact derivative as they are; they rebuild byte for
byte. Record: [runs/lowpower.rst](runs/lowpower.rst).

## Earlier releases

Release 1.3 added the compact derivative of release 1.1. The
derivative is a new implementation of the 1.1 sources at the 1.4 GHz
clocks, placed, clocked and routed on its own floorplan in `build/compact`,
in a die of 303.156 x 203.580 um (61,716.5 um2, 1.1: 68,607.7 um2). Its
function, latencies, constraints, port budgets, modes and scan are those of
1.1, checked by the same locked bench and model, and no RTL was changed for
it. Its ports stand on the same edges in the same order as 1.1's, moved
from the final DEF of 1.1 onto the smaller die. The filter region keeps its
width, and the window channel and the channels between the thumbnail and
history columns give the 16.5 um. The derivative has its own M9 straps at
the pitch of M8 and one SRAM clock buffer for every two macros, which
brought the static drop from 2.11% to 1.87%. Record:
[runs/compact.rst](runs/compact.rst).

Release 1.2 added the 1.5 GHz grade of release 1.1, synthesized at 666 ps
and placed and routed again on the 1.0 floorplan, with 1.1's ports, pins,
outline, supply pins and clock insertion (record
[runs/grade_1g5.rst](runs/grade_1g5.rst)). Release 1.1 is release 1.0 with
one functional ECO: a dropped summary leaves the report queue's loss flag
set, so the next summary that is queued carries `LOSS` = 1 (record
[runs/eco1.rst](runs/eco1.rst)).

![Placement of stepping B](runs/layout_lowpower.png)

The picture shows the placed cells of stepping B's final layout (layout
run 33, rebuilt byte for byte by the release run 35) by unit (blue pixel
datapath, green tile accumulators, orange classifier, magenta clustering,
purple report queue, yellow shadow sets, red register block, grey cells
without a unit name) and the SRAM columns in grey. The layouts of 1.1, of
the grade and of the compact derivative (run 28) are in
[runs/layout.png](runs/layout.png),
[runs/layout_1g5.png](runs/layout_1g5.png) and
[runs/layout_compact.png](runs/layout_compact.png). All are drawn by
`scripts/layout_picture.py` from the final DEF.

## Targets and results

The four implementations and release 1.0 are signed off by the sign-off
command with the release bars. The figures below come from the release run
of 1.4, `make signoff SIGNOFF_ARGS=--release` on a clean checkout of commit
`04b28ee` (layout run 35 in [runs/README.rst](runs/README.rst), record
[runs/release_1_4.rst](runs/release_1_4.rst)). That run rebuilt the
layouts of 1.0, 1.1, the 1.5 GHz grade, the compact derivative and stepping
B byte for byte, so the figures of 1.1 equal those of its release run
(layout run 19, record [runs/release_1_1.rst](runs/release_1_1.rst),
configuration `signoff/lieksa_iqd_eco1.toml`), those of the grade its whole
sign-off run (layout run 24, record [runs/grade_1g5.rst](runs/grade_1g5.rst),
configuration `signoff/lieksa_iqd_1g5.toml`), those of the derivative its
whole sign-off run (layout run 29, record
[runs/compact.rst](runs/compact.rst), configuration
`signoff/lieksa_iqd_compact.toml`) and those of the stepping its whole
sign-off run (layout run 33, record [runs/lowpower.rst](runs/lowpower.rst),
configuration `signoff/lieksa_iqd_lowpower.toml`). Later commits add the
macro clock path check (`make check-macro-clocks`, not part of `make
signoff`) and change the README and run records. Paths through the SRAMs
rest on typical-only views, so their timing, power and drop figures are
estimates.

### 1.4 GHz grade (release 1.1)

| Target | Specification | Measured |
|---|---|---|
| Core clock, 1.4 GHz at SS, 0.63 V, 100 C, 5% OCV | setup slack 0 or more | +9.4 ps (func, SS) |
| Hold, at SS and FF | 0 or more | +8.9 ps (FF), +29.1 ps (SS) |
| AXI4-Lite clock, 700 MHz from `clk` | synchronous, no asynchronous clock | timed with `clk` as related clocks; crossings check passes |
| Uncertainty | 20 ps setup, 8 ps hold | in both modes, on both clocks; crossings carry 40 ps more for the skew between the clock ports |
| Port budgets | 290 ps pixels, 320 ps reports, 780/710 ps AXI4-Lite | as specified; worst port group +30.1 ps setup (`rpt_ready`), +8.9 ps hold (`s_axi_wdata`); port skew 24.7 ps |
| Modes | functional, scan shift at 100 MHz | both timed at SS, TT, FF; shift setup +7.46 ns |
| Full scan and clock gating | every register a scan flop | 13,195 scan flops in 16 chains, shift simulation passes; 93 clock gates |
| SLVT share | at most 35% of cells | 6.9% |
| Utilization and outline | 66% at the start, about 3:2 | 66% at the floorplan, 68.2% routed; core 315.306 x 210.330 um (1.499:1), die 68,607.7 um2, frozen |
| Pin sides | pixels west; reports, AXI4-Lite, interrupt east | floorplan check and view check pass |
| Metal | signals M1 to M7, grid on M8 and M9 | routing check passes |
| Static IR drop | at most 2% per rail, SRAMs at 1.5 mW | 1.78% on VSS, 1.33% on VDD (125.5 mW workload at TT) |
| Throughput | one group per cycle (1,000 per 1,000 cycles) | 1,000 |
| Tile update | at most 10 cycles | 8 |
| Withdrawn shape | no view or instance | none in set-up, netlist, DEF or GDS |
| DRC, LVS | clean | LVS passes; DRC 0 markers |
| Coverage | 90% of lines and branches | 100% and 100% (three points excluded with reasons) |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 |
| Cells | about 84,000 placed | 80,290 placed, 65,879 synthesized from the patched RTL (ORIENTATIONS = 4) |
| ECO 1 | only the loss flag's cone changes, no cell of 1.0 moves | 5 cells added, 2 removed, 0 resized, 0 moved, 22 nets routed again (sign-off's count); frozen ports, pins, pin order, outline, clock tree and placement unchanged |

### 1.5 GHz grade

| Target | Specification | Measured |
|---|---|---|
| Core clock, 1.5 GHz at SS, 0.63 V, 100 C, 5% OCV | setup slack 0 or more | +8.0 ps (func, SS) |
| Hold, at SS and FF | 0 or more | +7.0 ps (FF), +21.9 ps (SS) |
| AXI4-Lite clock, 1,332 ps, `clk` divided by two | synchronous | timed with `clk` as related clocks; crossings check passes |
| Uncertainty | 20 ps setup, 8 ps hold, 40 ps clock-port skew | as for 1.1 |
| Port budgets | as 1.1, in ps | worst port group +10.0 ps setup (`rpt_ready`), +7.0 ps hold (`s_axi_wdata`); no exception |
| Modes | functional, scan shift at 100 MHz | both timed at SS, TT, FF; shift setup +7.48 ns |
| Function and latencies | those of 1.1, tile update 8 cycles | the 12 bench runs of 1.1 pass; tile update 8 cycles, 1,000 groups per 1,000 cycles |
| SLVT share | at most 35% of cells | 13.2% |
| Outline and pins | die 319.626 x 214.650 um; ports, pin shapes, order and supply pins of 1.1 | sign-off's `frozen` passes; the view check finds the LEF's 250 signal pins and both supply pins equal to 1.1's |
| Clock insertion | 1.1's at SS and FF | 321.3 / 343.6 ps at SS and 202.5 / 218.4 ps at FF (`clk` / `axi_clk`), 1.1 322.2 / 341.7 and 203.1 / 217.3 |
| Metal | signals M1 to M7, grid on M8 and M9 | routing check passes; M8 straps at 6.08 um and M7 at 5.4 um, M9 as 1.1 |
| Static IR drop | at most 2% per rail, SRAMs at 1.5 mW | 1.96% on VSS, 1.39% on VDD (129.8 mW workload at TT) |
| DRC, LVS | clean | LVS passes; DRC 0 markers; gate simulation 24 of 24 |
| Coverage, mutants | as 1.1 | 100% and 100%; 28 of 30, 17 of 20 |
| Cells | about 84,000 placed | 80,455 placed; 66,993 synthesized (sign-off's `synth_cells`, without the 43 macros) |

### Compact derivative

| Target | Specification | Measured |
|---|---|---|
| Core clock, 1.4 GHz at SS, 0.63 V, 100 C, 5% OCV | setup slack 0 or more | +6.5 ps (func, SS) |
| Hold, at SS and FF | 0 or more | +7.3 ps (FF), +22.6 ps (SS) |
| AXI4-Lite clock, 1,428 ps, `clk` divided by two | synchronous | timed with `clk` as related clocks; crossings check passes |
| Uncertainty | 20 ps setup, 8 ps hold, 40 ps clock-port skew | as for 1.1 |
| Port budgets | as 1.1 | worst port group +26.4 ps setup (pixel inputs), +10.3 ps hold (`s_axi_wdata`); port skew 13.0 ps; no exception |
| Modes | functional, scan shift at 100 MHz | both timed at SS, TT, FF; shift setup +7.47 ns |
| Function and latencies | those of 1.1, tile update 8 cycles | the 12 bench runs of 1.1 pass; tile update 8 cycles, 1,000 groups per 1,000 cycles |
| Full scan and clock gating | every register a scan flop | 13,195 scan flops in 16 chains, shift simulation passes |
| SLVT share | at most 35% of cells | 11.4% |
| Die | at most 61,740 um2, about 3:2 | 303.156 x 203.580 um = 61,716.5 um2, core 1.500:1; 73.2% at the floorplan by its derivation, 75.3% routed |
| Pins | 1.1's ports on the same edges in the same order | sign-off's `frozen` (ports, pin order against 1.1's final DEF) passes |
| Metal | signals M1 to M7, grid on M8 and M9 | routing check passes; M9 straps at 6.08 um, M8 6.08 um, M7 5.4 um |
| Static IR drop | at most 2% per rail, SRAMs at 1.5 mW | 1.87% on VSS, 1.48% on VDD (126.2 mW workload at TT, 1.1: 125.5 mW) |
| DRC, LVS | clean | LVS passes; DRC 0 markers; gate simulation 24 of 24 |
| Coverage, mutants | as 1.1 | 100% and 100%; 28 of 30, 17 of 20 |
| Cells | about 84,000 placed | 80,223 placed, 65,879 synthesized; wire 672 mm (1.1: 652 mm) |

### Stepping B (release 1.4)

The release run rebuilt the stepping's final DEF of layout run 33
(`5f49f4e9...`) from a clean checkout and signed it off with the release
bars: `SIGNOFF PASS lieksa_iqd_lowpower: 30 passed`, the record check
finding the 19 figures that run 33's whole sign-off run with `--record`
wrote. The figures below are those
of run 33 and, therefore, of the release run. Record:
[runs/lowpower.rst](runs/lowpower.rst).

| Target | Specification | Measured |
|---|---|---|
| Core clock, 1.4 GHz at SS, 0.63 V, 100 C, 5% OCV | setup slack 0 or more | +19.7 ps (func, SS) |
| Hold, at SS and FF | 0 or more | +6.9 ps (FF), +21.4 ps (SS), in both modes |
| AXI4-Lite clock, 1,428 ps, `clk` divided by two | synchronous | timed with `clk` as related clocks; crossings check passes |
| Uncertainty, port budgets, modes | as 1.1 | worst port group +51.5 ps setup (`rpt_ready`); port skew 16.2 ps; shift setup +7.45 ns; no exception |
| Function and latencies | those of 1.1, tile update 8 cycles | the 12 bench runs of 1.1 pass on the patched RTL and, in gate simulation, on both netlists; tile update 8 cycles, 1,000 groups per 1,000 cycles |
| Proofs | final netlist equal to the patched RTL; patched RTL against 1.1 | sign-off's `equiv` and `rtl` pass; `make lowpower-proof-release` passes (13,233 register bits, 124 outputs, 43 macros with unchanged accesses and sound clock enables) |
| Power | at most 119.0 mW on the workload at TT (1.1: 125.48 mW) | 117.10 mW, sign-off's `goals` pass |
| Slot | ports, pins, pin order, outline and M9 straps of 1.1 | sign-off's `frozen` against 1.1's final DEF passes; the view check finds the LEF's signal and supply pins equal to 1.1's |
| Clock insertion | within 5 ps of 1.1's at SS and FF | 322.3 / 345.6 ps at SS and 200.8 / 219.3 ps at FF (`clk` / `axi_clk`), 1.1 322.2 / 341.7 and 203.1 / 217.3 |
| Full scan and clock gating | every register a scan flop | 13,309 scan flops (114 spares) in 16 chains, shift simulation passes; 114 clock gates and 30 spare gates |
| Spare cells | about 1% of the cells, near the control logic | 114 clusters of 7 cells in 30 regions, every control register within 15.8 um of one |
| SLVT share | at most 35% of cells | 12.8% |
| Metal | signals M1 to M7, grid on M8 and M9 | routing check passes; grid of 1.1 |
| Static IR drop | at most 2% per rail, SRAMs at 1.5 mW | 1.35% on VSS, 1.39% on VDD (1.1: 1.78% and 1.33%) |
| DRC, LVS | clean | LVS passes; DRC 0 markers; gate simulation 24 of 24 |
| Coverage, mutants | as 1.1 | 100% of lines, 99.8% of branches; 27 of 30, 17 of 20 |
| Cells | about 84,000 placed | 75,308 placed, 66,063 synthesized; hold buffers 3,656 (1.1: 9,068); wire 643 mm (1.1: 652 mm) |

Two results are measured besides sign-off. The project's withdrawn-shape
check found no view or instance of `fakeram_256x128` in the kit set-up, the
synthesized netlist, the routed and final DEF or the GDS. The testbench's
workload run measured a longest tile update of 8 cycles, from the
accumulator read to the history write-back, against the bound of 10.

## Status

Release 1.4 is **signed off**, all four implementations and release 1.0:
the release run passed every project check of the five final layouts, the
stepping's two proofs and the five sign-off runs (52 passed, 0 failed).
The sign-off command with its release bars ended in `SIGNOFF PASS
lieksa_iqd_lowpower: 30 passed` for stepping B, `SIGNOFF PASS
lieksa_iqd_compact: 30 passed` for the compact derivative, `SIGNOFF PASS
lieksa_iqd_1g5: 30 passed` for the 1.5 GHz grade,
`SIGNOFF PASS lieksa_iqd_eco1: 31 passed` for 1.1 and `SIGNOFF PASS
lieksa_iqd: 29 passed` for 1.0, and each record check found its recorded
figures (19 of 19), the stepping's from run 33. CI (`.ci/run` on a clean
clone with an empty home folder) passed on the release commit `04b28ee` in
26 minutes. The later commits add the macro clock path check and its
self-test (which `make ci` runs within `check-selftest`) and change
documents, run records and this README; a CI rehearsal on commit
`5c8cd66`, which holds all of them, gave 14 passed, 0 failed in 32 minutes
with the package install, its self-test failing on the planted netlist as
it must, and its stepping flow gave the same routed DEF as the working
build and the release run.

Closed: the specification, model, RTL and testbench; constraints by mode
with the skew allowed between the clock ports; the kit set-up without the
withdrawn shape; synthesis, floorplan, grid, scan, clock trees, routing,
the timing-repair stage, GDS and views; the view check; the project's
checks; CI; functional ECO 1; the release runs of 1.0, 1.1, 1.2 and 1.3;
the 1.5 GHz grade, its drop-in checks and its clock trees at 1.1's
insertion; the compact derivative, its floorplan by region, grid, pins and
checks; stepping B's power patch, proofs, spare cells, chain order, layout
and whole sign-off run; the release run of 1.4.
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
commits of 1.0, 1.1, 1.2, 1.3 and 1.4. Stepping B is built by `make
lowpower-final lowpower-views` in `build/lowpower` and signed off with `make
lowpower-signoff-run` (`signoff/lieksa_iqd_lowpower.toml`); its RTL is the
1.1 sources after `eco/lowpower.patch`.

## Known weaknesses

- Five mutants survive the bench (record `runs/mutants_baseline.rst`): an
  equivalent label choice in clustering, the report queue's bypass (one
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
- A commit that meets a start of frame taking a pending set during the last
  tile row's classification of the frame before finds no free set and is
  dropped, as the specification states. `test=commit` reaches it at one
  timing (42 cycles after the last group of the frame before) and one
  arrangement of the three sets, and the set of the frame that is cut short
  there cannot be seen from the ports.
- The ECO stage matches gates and buffered copies by the kit's cell names,
  not by Liberty functions, and patches one register in one fill window. The
  proofs hold its result.
- The SRAM clock pins lead the register mean by 61 to 123 ps at SS and 26
  to 71 ps at FF in 1.1, and by 61 to 106 ps at SS in the 1.5 GHz grade,
  against the plan's 60 ps; hold into the macros is met.
- The 1.5 GHz grade's drop of 1.96% on VSS leaves 0.04% under the limit.
  A trial with denser M6 straps read 1.58%, but was not taken (record of
  the grade, Section 7).
- The tree builder takes no latency target, and its latency moved by 20 ps
  and more between layouts of the grade with small changes. The ECO stage
  pads and trims a tree that comes early; a change that leaves a tree late
  fails the grade's clock check and needs its tree settings looked at again.
  Sign-off's own extraction reads the grade's `axi_clk` insertion 5.5 ps
  later than 1.1's at SS, where the project's clock report, which the views
  carry, reads 1.9 ps.
- The grade's setup slack is 8.0 ps at SS and its worst input hold slack
  7.0 ps at FF, for `rpt_ready` 10.0 ps of setup: little room for a chip
  that leaves more skew or a later clock than the constraints allow.
- The compact derivative's drop of 1.87% on VSS leaves 0.13%. Its worst
  nodes sit at large clock buffers (a gated clock's root in the filter
  region, the tree's second level in C0), whose places move with each
  placement, and the flow does not place them against the grid. M8 and M9
  take no strap wider than 2 um and stand at their tightest pitch.
- The derivative's setup slack is 6.5 ps at SS, on a classifier product
  that the placer spread between the filter region's south strip and C0.
  The placer keeps 45% of the classifier's cells in the filter region and
  its south strip (39% in 1.1); the filter region still stands at 65.8%
  after routing, within the plan's 70%. Its pixel inputs keep 26.4 ps of
  setup, 58.9 ps less than in 1.1.
- The derivative's netlist is the synthesis of the 1.1 sources that ECO 1's
  proofs use, not a synthesis run of its own; the two would be the same
  run.
- Stepping B adds a sixth mutant survivor, camera 1's history gate enable
  stuck at 1, which only adds macro clock edges with chip enable low, so
  no port shows it; the proof against 1.1 refuses it. One branch of
  clustering's gated block (the else arm of `if (marker)`) cannot be
  reached, since its gate is closed in `IDLE` without a marker, so branch
  coverage is 99.8%.
- In stepping B four SRAM gates lead the register mean by 42 to 51 ps at
  the tree stage, below the 60 ps aim, and its line-store write data and
  accumulator registers took more functional hold buffers (3,152 against
  2,419 in 1.1). Hold into every macro is met.
- The stepping's spare flops and their gates are held from the end of the
  tree's repair, so a hold miss on a spare's scan link after routing could
  not be repaired; none occurred.
- The flow's search that hangs the SRAM gates on the tree in 1.0 to 1.3 can
  pick a net behind a register clock gate on another netlist; the stepping
  uses its own search, which takes only nets ahead of every register gate.
  The layouts of 1.0 to 1.3 keep the old search. `make check-macro-clocks`
  traced every macro clock pin of the five final netlists in the working
  build back to `clk`: each of the 43 macros sits behind exactly its own
  gate in all five, none below a register gate. The check came after the
  release commit and is not part of `make signoff`, so a later netlist is
  held to it only when it is run.
- Sign-off's power figure leaves out the energy of the SRAMs' address and
  data pins (3.5 mW at the workload's activity).

## Handed over

| Item | Where |
|---|---|
| Stepping B, release 1.4: the same views and the list of spare cells | `make lowpower-views`, in `build/lowpower/views` |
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
ends with a line `N passed, M failed`, in about 27 minutes. CI leaves out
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
release run of 1.4 took 259 minutes, 200 of them in the five sign-off
runs. `build/` may be a link to a folder elsewhere;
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
