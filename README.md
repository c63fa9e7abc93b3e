# LIEKSA-IQD release 1.1

LIEKSA-IQD is the image-quality self-diagnosis block of an automotive camera
processor. It watches the ISP's luma stream of eight cameras for lens
blockage, blur, fog and frozen video, classifies each of the 16 x 16 tiles of
every frame, filters the classes over time per camera, and reports up to 16
affected regions per frame to the safety monitor. It takes one group of four
pixels per cycle at 1.4 GHz and is implemented flat on ASAP7 with 43 SRAM
macros, 40 of 256x64 and 3 of 64x256. The withdrawn 256x128 shape is used
nowhere.

![Placement of lieksa_iqd](runs/layout.png)

The picture shows the placed cells of the final layout of release 1.1
(layout run 19, the same as run 18) by unit (blue pixel datapath, green tile accumulators,
orange classifier, magenta clustering, purple report queue, yellow shadow
sets, red register block, grey cells without a unit name) and the SRAM
columns in grey. It is drawn by `scripts/layout_picture.py` from the final
DEF.

## Release 1.1

Release 1.1 is release 1.0 with one functional ECO. In 1.0 a full report
queue that drops a summary word also clears the loss flag, so the next
summary reads `LOSS` = 0. In 1.1 a dropped summary leaves the flag set, and
the next summary that is queued, of any camera, carries `LOSS` = 1, as the
interface specification states for each release. The change is one
register's next state. It is a patch (`eco/eco1.patch`) that make applies
to a copy of the tree, and a scripted stage (`eco/eco1.tcl`) on the final
routed database of 1.0, which adds 5 cells in free sites beside the
register, removes the 2 gates that they replace and routes 20 nets again,
with no cell of 1.0 moved. The bench case `test=loss_next` fails on the
1.0 RTL and passes on 1.1. Record: [runs/eco1.rst](runs/eco1.rst).

## Targets and results

The figures below come from the release run of 1.1, `make signoff
SIGNOFF_ARGS=--release` on a clean checkout of commit `d2d3340` (layout run
19 in [runs/README.rst](runs/README.rst), record
[runs/release_1_1.rst](runs/release_1_1.rst)), for the sign-off
configuration of 1.1, `signoff/lieksa_iqd_eco1.toml`. Its layout and every
sign-off figure equal those of run 18, whose record
[runs/eco1.rst](runs/eco1.rst) compares them with release 1.0. The same run
rebuilt release 1.0 into the layout of its own release run (layout run 17,
[runs/release_1_0.rst](runs/release_1_0.rst)) and signed it off again. Later
commits change documents and run records only. Paths through the SRAMs rest
on typical-only views, so their timing, power and drop figures are
estimates.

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

Two results are measured besides sign-off. The project's withdrawn-shape
check found no view or instance of `fakeram_256x128` in the kit set-up, the
synthesized netlist, the routed and final DEF or the GDS. The testbench's
workload run measured a longest tile update of 8 cycles, from the
accumulator read to the history write-back, against the bound of 10.

## Status

Release 1.1 is **signed off**: the release run passed every project check
of both final layouts and both sign-off runs (21 passed, 0 failed). The
sign-off command with its release bars ended in `SIGNOFF PASS
lieksa_iqd_eco1: 31 passed` for 1.1 and `SIGNOFF PASS lieksa_iqd: 29
passed` for 1.0. `tb/pending` lists no open item of 1.0 or 1.1, and CI (`.ci/run` on
a clean clone with an empty home folder) passed with 10 passed, 0 failed in
17 minutes, on commit `7863bb7`, whose sources equal those of the release
commit.

Closed: the specification, model, RTL and testbench; constraints by mode
with the skew allowed between the clock ports; the kit set-up without the
withdrawn shape; synthesis, floorplan, grid, scan, clock trees, routing,
the timing-repair stage, GDS and views; the view check; the project's
checks; CI; functional ECO 1; the release runs of 1.0 and 1.1. Nothing is
open.

RTL freeze is declared at commit `5a35e59`, with the outline frozen at the
core of 315.306 x 210.330 um (die 319.626 x 214.650 um). The RTL in `rtl/`
is that of 1.0, and 1.1 is the RTL after `eco/eco1.patch`.

Release 1.0 stays buildable from this tree: `make final views` builds its
layout and views in `build/flow`, and `make signoff-run` signs it off with
`signoff/lieksa_iqd.toml`. Release 1.1 is built on top of it by `make
eco1-final eco1-views` in `build/eco1`, and signed off with `make
eco1-signoff-run`. Commit `1724266` is the release commit of 1.0.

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
  to 71 ps at FF, against the plan's 60 ps; hold into the macros is met.

## Handed over

| Item | Where |
|---|---|
| The signed-off block of release 1.1: GDS, LEF, Liberty at SS and FF, netlist, SPEF | `make eco1-views`, in `build/eco1/views` |
| The same views of release 1.0 | `make views`, in `build/flow/views` |
| Its constraints by mode | `constraints/lieksa_iqd_func.sdc`, `constraints/lieksa_iqd_shift.sdc` (both releases); each views folder holds them resolved for its layout as `lieksa_iqd_func.sdc` and `lieksa_iqd_shift.sdc` |
| The kit set-up script | `scripts/kit_setup.sh` |
| The memory map of the rebanked arrays | [doc/memory_map.rst](doc/memory_map.rst) |
| Notes for integration | [doc/integration.rst](doc/integration.rst) |

The views of 1.1 have the pins and outline of 1.0's. The view check gives
the same table, but for 0.2 ps at `rpt_ready` and 0.1 ps at `rst_n`
(integration notes, Section 7.4).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's function checks (lock, design, bench,
coverage, mutants) on release 1.0 and on the patched copy of 1.1, builds the
kit set-up, synthesis and the 1.0 layout at full size through detailed
routing and the ECO stage, holds the routed figures to zero or to
`tb/pending`, runs the early sign-off on the placed design, proves the
last routed netlist equal to the RTL, and runs the project's floorplan,
withdrawn-shape, four-state and self-test checks. It then runs the 1.0 final
stage and the ECO 1 stage on it, holds the ECO's routed figures to zero, and
proves the ECO netlist equal to the patched RTL. It ends with a line
`N passed, M failed`. CI leaves out the GDS, the views, the project's checks
of the final layouts and both whole sign-off runs, which `make signoff`
runs.

`make signoff` rebuilds everything from a clean tree: the 1.0 layout, GDS
and views, then the ECO and its GDS and views. It runs the project's checks
of the final layout of 1.0 (scan shift through every chain, clock report at
SS and FF, view check, SLVT share, withdrawn shape, floorplan, routed
figures, four-state netlist run, self-tests) and the whole sign-off run of
1.0, then the same checks of the ECO layout and the whole sign-off run of
1.1 (`SIGNOFF_ARGS=--release` for the release bars, `SIGNOFF_ARGS=--record`
to renew `runs/signoff.csv`). `build/` may be a link to a folder elsewhere;
make rebuilds everything in it from committed files.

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
