# Skoll-WARP

Skoll-WARP is the lens-distortion and chromatic pre-warp engine of a headset
display processor. It resamples the left and right eye frames (2880 x 2880
each) through a per-channel lens mesh with a Catmull-Rom bicubic filter and
hands 8x8 output blocks to the display compressor, two pixels a cycle at
1.1 GHz on ASAP7. Eight hardened warp slices (`warp_slice`, four per eye, each
with an eight-bank tile cache) sit around a spine top level (`skoll_warp`) that
holds the lens mesh, the fabric read port, the output collectors and the
register port.

<img src="doc/images/skoll_warp_placed.png" width="120" alt="placed top level: eight slices around the spine with the mesh SRAMs at mid-spine">

The layout is the placed top level, with the slices as their abstracts
(`make -f tools/pnr.mk picture-skoll_warp PICTURE_PNG=doc/images/skoll_warp_placed.png PICTURE_WIDTH=240`).

**Status: not signed off.** Both levels are placed at full size on their
designed floorplans. Clock trees, routing, GDS and the full sign-off run are
not done yet; `make signoff` stops with an error until they are.

## Targets and results

Figures are from the commit named in each row; runs are listed in `runs/index.rst`.

| target | specification | measured | run, commit |
|---|---|---|---|
| clock at SS (0.63 V, 100 C) | 909 ps | slice +17.7 ps, top +27.8 ps worst slack after placement repair (placement parasitics, ideal clocks, 5% derates, 30 ps uncertainty); -76.8 and -248.6 ps before it | run 3, d1d730b |
| hold at FF | no violation at FF | not checked: no clock tree yet (SS hold +10.3 and +3.1 ps) | run 3, d1d730b |
| modes | func and shift, full scan, clock gating | both modes constrained; slice 8 chains of 1,808 to 1,809 flops, top 4 `clk` chains of 1,881 to 1,882 and one `reg_clk` chain of 79 | run 3, d1d730b |
| starting utilization | 53% in each slice | 52.8% (cells, taps and banks in 132.9 x 264.9 um) | run 3, d1d730b |
| slice outline | aspect 1.5 to 2, long edge on the spine, pins on that edge | aspect 1.99, all 510 signal pins on the east edge on M4 and M6 | run 3, d1d730b |
| channels between slices | at most 12 um | 12.0 um | run 3, d1d730b |
| M6 reservation | a third of the tracks over each slice | six bands of 14.6 um, 33% of the slice height, free of slice metal | run 3, d1d730b |
| SLVT share | at most 28% of cells | slice 8.3%, top 1.6% (synthesized netlists) | run 3 synthesis, d1d730b |
| static IR drop | 2.5% per rail (0.8% slice, 1.7% top) | not run | |
| sustained rate | at least 1.9 pixels a cycle over one band of both eyes | 1.9012 (1.9151 with a 200-cycle fabric) | sign-off bench in the CI run of a975be2 |
| fill latency | at most 9 cycles | 8, every slice, beats in all four slot phases | latency monitors, d1d730b |
| output latency | at most 6 cycles | 5, every slice | latency monitors, d1d730b |
| cells | about 206,000 in all | 340,137 (eight slices of 40,215 and a top of 18,417) | run 3 synthesis, d1d730b |
| mutants | 26 of 30, 14 of 20 in control logic | 28 of 30 and 18 of 20; survivors listed in `runs/05-ci.rst` | sign-off mutants in the CI run of a975be2 |
| sign-off | SIGNOFF PASS at both levels | not run: no routed layout | |
| flat timing, budget revision | all eight contexts, one revision | not run | |

The cell count is far above the plan's estimate: registers are most of it
(14,469 in each slice and 7,618 in the top), see `runs/01-first-synthesis.rst`.
`TILE_ENTRIES` stays at the planned 64, the only size that meets both the rate
goal and the slice's cell bar.

## Status

Closed: specification, interface specification and review table; protocol
models; reference model; full RTL of both levels; the top-level bench with the
sustained-rate figure; latency monitors; constraints by mode; synthesis; both
levels placed on their floorplans with placed timing met after repair; CI.

Open, in `signoff/pending` with their reasons: clock trees, routing, GDS and
the slice views from the routed slice; the whole sign-off run of each level;
flat timing and the budget revision; scan shift and four-state reset
simulations; static IR; coverage in CI. Known weaknesses: the directory's
stale-fill state is no longer reachable and leaves branches that no test can
reach; the bench cannot reach band 12 (vertex credits, cell-row change) or a
frame end within its time budget; its seven runs take 45 to 51 s together,
over the 40 s aim; the directed run loads only the first vertex columns, so a
mutant that slows one eye can fail it for that reason; four mutants survive;
the rate margin over the goal is about 15 cycles in 24,237; placed timing is
met only after repair, with little margin left for the clock tree.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface specification, design review, protocol models |
| `rtl/` | SystemVerilog: `common/` wrappers and the size package, `slice/`, `spine/` |
| `tb/` | top-level self-checking testbench and the project's SRAM models |
| `model/` | bit-exact Python reference model and the Murphi protocol models |
| `constraints/` | SDC by mode and the slice port budgets |
| `flow/` | flow settings and floorplan, power grid, pin, scan and view scripts |
| `tools/` | everything that names the team's synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `tests/` | project checks: model tests, latency monitors, other sizes, floorplan check, CI driver |
| `runs/` | run table and run records |

## Building and testing

The machine needs the sign-off command `signoff`, the team's tools named in
`tools/README.rst`, OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7
platform, OpenROAD, Verilator and Python 3.11. `make model` also needs the
Debian package `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, sign-off bench of both levels with mutants at the top, slice synthesis and placement, floorplan check, equivalence of the placed slice, top synthesis, early sign-off of both levels |
| `make synth` | synthesis of both levels into `build/LEVEL/synth/` |
| `make place-warp_slice abstract-warp_slice place-skoll_warp` | floorplan to placement of each level, and the slice views the top reads |
| `make latency` | fill and output latency monitors in every slice |
| `make sizes` | bench workload and fabric runs at 32 and 128 tile entries |
| `make model` | Murphi models of the tile protocol and the directory pipeline |

`.ci/run` installs the one Python package the checks add (pytest) and calls
`make ci`.
