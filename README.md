# LIEKSA-IQD release 1.0

LIEKSA-IQD is the image-quality self-diagnosis block of an automotive camera
processor. It watches the ISP's luma stream of eight cameras for lens
blockage, blur, fog and frozen video, classifies each of the 16 x 16 tiles of
every frame, filters the classes over time per camera, and reports up to 16
affected regions per frame to the safety monitor. It takes one group of four
pixels per cycle at 1.4 GHz and is implemented flat on ASAP7 with 43 SRAM
macros, 40 of 256x64 and 3 of 64x256. The withdrawn 256x128 shape is used
nowhere.

![Placement of lieksa_iqd](runs/layout.png)

The picture shows the placed cells of the final layout of the release run
(layout run 17) by unit (blue pixel datapath, green tile accumulators,
orange classifier, magenta clustering, purple report queue, yellow shadow
sets, red register block, grey cells without a unit name) and the SRAM
columns in grey. It is drawn by `scripts/layout_picture.py` from the final
DEF.

## Targets and results

The figures below come from the release run, `make signoff
SIGNOFF_ARGS=--release` on a clean checkout of commit `1724266` (layout run
17 in [runs/README.rst](runs/README.rst), record
[runs/release_1_0.rst](runs/release_1_0.rst)). Its layout and every
sign-off figure equal those of run 16, whose record
[runs/signoff_full5.rst](runs/signoff_full5.rst) gives the paths, port
groups, crossings and clock trees behind them. Later commits change
documents and run records only. Paths through the SRAMs rest on
typical-only views, so their timing, power and drop figures are estimates.

| Target | Specification | Measured |
|---|---|---|
| Core clock, 1.4 GHz at SS, 0.63 V, 100 C, 5% OCV | setup slack 0 or more | +9.4 ps (func, SS) |
| Hold, at SS and FF | 0 or more | +8.9 ps (FF), +29.1 ps (SS) |
| AXI4-Lite clock, 700 MHz from `clk` | synchronous, no asynchronous clock | timed with `clk` as related clocks; crossings check passes |
| Uncertainty | 20 ps setup, 8 ps hold | in both modes, on both clocks; crossings carry 40 ps more for the skew between the clock ports |
| Port budgets | 290 ps pixels, 320 ps reports, 780/710 ps AXI4-Lite | as specified; worst port group +29.9 ps setup (`rpt_ready`), +8.9 ps hold (`s_axi_wdata`); port skew 24.7 ps |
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
| Cells | about 84,000 placed | 80,287 placed, 66,322 synthesized (ORIENTATIONS = 4) |

Two results are measured besides sign-off. The project's withdrawn-shape
check found no view or instance of `fakeram_256x128` in the kit set-up, the
synthesized netlist, the routed and final DEF or the GDS. The testbench's
workload run measured a longest tile update of 8 cycles, from the
accumulator read to the history write-back, against the bound of 10.

## Status

Release 1.0 is **signed off**: the release run passed every project check
of the final layout (12 passed, 0 failed), and the sign-off command with its
release bars ended in `SIGNOFF PASS lieksa_iqd: 29 passed`.
`signoff/pending` lists no open item, and CI (`.ci/run` on a clean clone
with an empty home folder) passed with 6 passed, 0 failed.

Closed: the specification, model, RTL and testbench; constraints by mode
with the skew allowed between the clock ports; the kit set-up without the
withdrawn shape; synthesis, floorplan, grid, scan, clock trees, routing,
the ECO stage, GDS and views; the view check; the project's checks; CI;
the release run. Nothing is open.

RTL freeze is declared at commit `5a35e59`, with the outline frozen at the
core of 315.306 x 210.330 um (die 319.626 x 214.650 um).

## Known weaknesses

- Five mutants survive the bench (record `runs/mutants_baseline.rst`): an
  equivalent label choice in clustering, the report queue's bypass (one
  cycle of report latency, which no rule at the ports pins down), two clock
  gate enables that only change power, and a classifier wait that no input
  reaches.
- The kit's SRAM views are typical only, so every path, power and drop
  figure that rests on a macro is an estimate.
- A full report queue drops the summary word of the frame that found it
  full, and the next summary reads without the loss flag. The monitor finds
  that frame from the per-camera frame numbers and `STATUS.LOSS`, as the
  block specification states (design review case S6).
- A commit that meets a start of frame taking a pending set during the last
  tile row's classification of the frame before finds no free set and is
  dropped, as the specification states; no test reaches it.
- The SRAM clock pins lead the register mean by 61 to 123 ps at SS and 26
  to 71 ps at FF, against the plan's 60 ps; hold into the macros is met.

## Handed over

| Item | Where |
|---|---|
| The signed-off block: GDS, LEF, Liberty at SS and FF, netlist, SPEF | `make views`, in `build/flow/views` |
| Its constraints by mode | `constraints/lieksa_iqd_func.sdc`, `constraints/lieksa_iqd_shift.sdc`; `make views` writes them resolved for the layout as `lieksa_iqd_func.sdc` and `lieksa_iqd_shift.sdc` |
| The kit set-up script | `scripts/kit_setup.sh` |
| The memory map of the rebanked arrays | [doc/memory_map.rst](doc/memory_map.rst) |
| Notes for integration | [doc/integration.rst](doc/integration.rst) |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's function checks (lock, design, bench,
coverage, mutants), builds the kit set-up, synthesis and the layout at full
size through detailed routing and the ECO stage, holds the routed figures
to zero or to `signoff/pending`, runs the early sign-off on the placed
design, proves the last routed netlist equal to the RTL, and runs the
project's floorplan, withdrawn-shape, four-state and self-test checks. It
ends with a line `N passed, M failed`.

`make signoff` rebuilds everything from a clean tree to GDS and the hand-off
views, runs the project's checks of the final layout (scan shift through
every chain, clock report at SS and FF, view check, SLVT share, withdrawn
shape, floorplan, routed figures, four-state netlist run, self-tests) and
the whole sign-off run (`SIGNOFF_ARGS=--release` for the release bars,
`SIGNOFF_ARGS=--record` to renew `runs/signoff.csv`). `make views` writes
the hand-off views into `build/flow/views`. `build/` may be a link to a
folder elsewhere; make rebuilds everything in it from committed files.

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
