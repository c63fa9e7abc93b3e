# LIEKSA-IQD

LIEKSA-IQD is the image-quality self-diagnosis block of an automotive camera
processor. It watches the ISP's luma stream of eight cameras for lens
blockage, blur, fog and frozen video, classifies each of the 16 x 16 tiles of
every frame, filters the classes over time per camera, and reports up to 16
affected regions per frame to the safety monitor. It takes one group of four
pixels per cycle at 1.4 GHz and is implemented flat on ASAP7 with 43 SRAM
macros, 40 of 256x64 and 3 of 64x256. The withdrawn 256x128 shape is used
nowhere.

![Placement of lieksa_iqd](runs/layout.png)

The picture shows the placed cells of the final layout by unit (blue pixel
datapath, green tile accumulators, orange classifier, magenta clustering,
purple report queue, yellow shadow sets, red register block, grey cells
without a unit name) and the SRAM columns in grey. It is drawn by
`scripts/layout_picture.py` from the final DEF.

## Targets and results

The figures below come from the whole sign-off run of `make signoff` on a
clean checkout of commit `741a726` (layout run 14 in
[runs/README.rst](runs/README.rst), record
[runs/signoff_full4.rst](runs/signoff_full4.rst)), unless a row says
otherwise. Paths through the SRAMs rest on typical-only views, so their
timing, power and drop figures are estimates.

| Target | Specification | Measured |
|---|---|---|
| Core clock, 1.4 GHz at SS, 0.63 V, 100 C, 5% OCV | setup slack 0 or more | +12.7 ps (func, SS) |
| Hold, at SS and FF | 0 or more | +7.3 ps (FF), +23.9 ps (SS) |
| AXI4-Lite clock, 700 MHz from `clk` | synchronous, no asynchronous clock | timed with `clk` as related clocks; crossings check passes |
| Uncertainty | 20 ps setup, 8 ps hold | in both modes; sign-off's `sdc` check passes |
| Port budgets | 290 ps pixels, 320 ps reports, 780/710 ps AXI4-Lite | as specified; port skew 11.1 ps |
| Modes | functional, scan shift at 100 MHz | both timed at SS, TT, FF; shift setup +7.5 ns |
| Full scan and clock gating | every register a scan flop | 13,195 scan flops in 16 chains, shift simulation passes; 93 clock gates |
| SLVT share | at most 35% of cells | 8.0% |
| Utilization and outline | 66% at the start, about 3:2 | 66.2% at the floorplan, 68.0% routed; core 315.306 x 210.330 um (1.499:1), frozen |
| Pin sides | pixels west; reports, AXI4-Lite, interrupt east | floorplan check passes |
| Metal | signals M1 to M7, grid on M8 and M9 | routing check passes |
| Static IR drop | at most 2% per rail, SRAMs at 1.5 mW | 1.76% at worst (125.9 mW workload at TT) |
| Throughput | one group per cycle (1,000 per 1,000 cycles) | 1,000 |
| Tile update | at most 10 cycles | 8 |
| Withdrawn shape | no view or instance | none in set-up, netlist, DEF or GDS |
| DRC, LVS | clean | LVS passes; DRC 0 markers |
| Coverage | 90% of lines and branches | 100% and 100% (two points excluded with reasons) |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 |
| Cells | about 84,000 placed | 78,875 placed, 66,363 synthesized (ORIENTATIONS = 4) |

## Status

The design is **signed off**: `make signoff` on a clean checkout of commit
`741a726` ended in `SIGNOFF PASS lieksa_iqd: 28 passed`, and every project
check of the final layout passed (10 passed, 0 failed). The run before it
(commit `3539916`) had failed DRC alone, on the M7 straps' width, which
that commit mends. `signoff/pending` lists no open item.

RTL freeze is declared at commit `5a35e59`, with the outline frozen at the
core of 315.306 x 210.330 um (die 319.626 x 214.650 um) that the
specification derives from the synthesized area at 66%. Every later RTL
change needs a reason from a report, a review or a failing test.

Closed: the specification, model, RTL and testbench; constraints by mode;
the kit set-up without the withdrawn shape; synthesis, floorplan, grid,
scan, clock trees, routing, GDS and views; the project's checks; CI.
Nothing is open. Known weaknesses are listed
in the run records: five mutant survivors that no port-visible test can
reach (record `mutants_baseline.rst`), an SRAM clock lead of 37 to 96 ps
against the plan's 60 ps, and a report-data output path with little
margin.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's function checks (lock, design, bench,
coverage, mutants), builds the kit set-up, synthesis and the layout at full
size through detailed routing, holds the routed figures to zero or to
`signoff/pending`, runs the early sign-off on the placed design, proves the
routed netlist equal to the RTL, and runs the project's floorplan,
withdrawn-shape, four-state and self-test checks. It ends with a line
`N passed, M failed`.

`make signoff` rebuilds everything from a clean tree to GDS and the hand-off
views, runs the project's checks of the final layout (scan shift through
every chain, clock report at SS and FF, SLVT share, withdrawn shape,
floorplan, routed figures, four-state netlist run) and the whole sign-off
run. `make views` writes the GDS, LEF, Liberty, netlist, SPEF and SDC of the
block into `build/flow/views`. `build/` may be a link to a folder elsewhere;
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
