# Skoll-WARP

Skoll-WARP is the lens-distortion and chromatic pre-warp engine of a headset
display processor. It resamples the left and right eye frames (2880 x 2880
each) through a per-channel lens mesh with a Catmull-Rom bicubic filter and
hands 8x8 output blocks to the display compressor, two pixels a cycle at
1.1 GHz on ASAP7. Eight hardened warp slices (`warp_slice`, four per eye, each
with an eight-bank tile cache) sit around a spine top level (`skoll_warp`) that
holds the lens mesh, the fabric read port, the output collectors and the
register port.

<img src="doc/images/skoll_warp_routed.png" width="120" alt="routed top level: eight slices as abstracts around the routed spine">

The picture is the routed top level, with the slices as their abstracts
(`make -f tools/pnr.mk picture-skoll_warp PICTURE_SOURCE=build/skoll_warp/final.def PICTURE_PNG=doc/images/skoll_warp_routed.png PICTURE_WIDTH=240`).

**Status: not signed off.** Both levels are routed to GDS, the slice's GDS
merged into the top's, and the RTL is frozen at 618cb7f (`doc/spec.rst`,
RTL freeze). The first whole sign-off runs of both levels are recorded in
`runs/07-first-signoff.rst`; what fails stands in `signoff/pending`.

## Targets and results

Figures are from the commit named in each row; runs are listed in `runs/index.rst`.

| target | specification | measured | run, commit |
|---|---|---|---|
| clock at SS (0.63 V, 100 C) | 909 ps | slice +20.1 ps, top +3.5 ps worst setup slack (extracted parasitics, propagated clocks, 5% derates, 30 ps uncertainty; the top with the slice's timing views) | run 5, 33aa9e0 |
| hold at FF | no violation at FF | slice +5.7 ps, top +12.2 ps | run 5, 33aa9e0 |
| flat timing, eight contexts | every slice port group met in all eight contexts | every slice port group met at SS and FF in func and shift; the top's own paths miss hold by 2.0 ps at FF (one path, in both modes) | flat run 2, 35bf9e6 |
| budget revision | exactly one, from flat port slack | done once from flat run 1; `doc/budgets.rst` | 9ea66b7 |
| modes | func and shift, full scan, clock gating | both modes constrained; slice 8 chains of 1,808 to 1,809 flops, top 4 `clk` chains of 1,882 to 1,883 and one `reg_clk` chain of 79; shift through all 69 chains simulated on the routed netlists | run 5, 33aa9e0 |
| starting utilization | 53% in each slice | 52.8% (cells, taps and banks in 132.894 x 264.870 um) | run 5, 33aa9e0 |
| slice outline | aspect 1.5 to 2, long edge on the spine, pins on that edge | aspect 1.99, all 510 signal pins on the east edge on M4 and M6 | run 5, 33aa9e0 |
| channels between slices | at most 12 um | 12.0 um | run 5, 33aa9e0 |
| M6 reservation | a third of the tracks over each slice | six bands of 14.6 um, 33% of the slice height, free of slice and top metal | run 5, 33aa9e0 |
| SLVT share | at most 28% of cells | slice 10.9%, top 12.7% (routed layouts) | run 5, 33aa9e0 |
| static IR drop | 2.5% per rail (0.8% slice, 1.7% top) | slice 0.53% (second whole run); top not judged yet, see `runs/07-first-signoff.rst` | slice sign-off run 2, 33aa9e0 |
| sustained rate | at least 1.9 pixels a cycle over one band of both eyes | 1.9012 (1.9151 with a 200-cycle fabric) | sign-off bench, 618cb7f |
| fill latency | at most 9 cycles | 8, every slice, beats in all four slot phases | latency monitors, 618cb7f |
| output latency | at most 6 cycles | 5, every slice | latency monitors, 618cb7f |
| cells | about 206,000 in all | 340,220 synthesized (eight slices of 40,215 and a top of 18,500) | synthesis, 618cb7f |
| mutants | 26 of 30, 14 of 20 in control logic (85% in the slice's own draw) | top passes its bars; slice 25 of 30 (83.3%) in its own draw | top sign-off run 1, 35bf9e6; slice run 2, 33aa9e0 |
| sign-off | SIGNOFF PASS at both levels | slice SIGNOFF FAIL (mutants, two port buffers, shift port bars); top: all but DRC finished, misses in structure, crossings and power; see `runs/07-first-signoff.rst` | slice 33aa9e0, top 35bf9e6 |

The cell count is far above the plan's estimate: registers are most of it
(14,469 in each slice and 7,621 in the top), see `runs/01-first-synthesis.rst`.
`TILE_ENTRIES` stays at the planned 64, the only size that meets both the rate
goal and the slice's cell bar.

## Status

Closed: specification, interface specification and review table; protocol
models; reference model; full RTL of both levels, frozen; the top-level bench
with the sustained-rate figure; latency monitors; constraints by mode; both
levels synthesized, placed, given clock trees, routed and written to GDS, the
slice's views written from its routed layout; flat timing in all eight
contexts and the one budget revision; scan shift and four-state reset
simulations on the routed netlists; CI with coverage.

Open, in `signoff/pending` with their reasons and figures: the misses of the
first whole sign-off runs; the slice's mutant score in its own draw; the
survivors at the top; the frame-end test. Known weaknesses: the top's setup
margin at SS is 3.5 ps, and its port paths lose about 80 ps to the 5% derates
on about 780 ps of clock latency, most of which the slice's insertion delay
sets; the slice needs about 10,500 hold buffers, mostly on scan hops; twelve
flops at the top clear asynchronously and are on no scan chain; the
directory's stale-fill state is no longer reachable and leaves branches that
no test can reach; the bench cannot reach band 12 (vertex credits, cell-row
change) or a frame end within its time budget; its seven runs take 57 s under
sign-off at the top, over the 40 s aim; the rate margin over the goal is about
15 cycles in 24,237.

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
| `make ci` | the test command: model tests, sign-off bench of both levels with coverage, and mutants at the top, slice synthesis and placement, floorplan check, equivalence of the placed slice, slice scan shift, four-state reset of the RTL, top synthesis, early sign-off of both levels |
| `make signoff` | every level rebuilt from the sources to GDS, `signoff run` on the slice and then the top, and the project's own checks on the routed layouts (floorplan and scan targets, scan shift, four-state reset, flat timing, latency monitors) |
| `make synth` | synthesis of both levels into `build/LEVEL/synth/` |
| `make layout-warp_slice layout-skoll_warp` | each level from its netlist to GDS; the slice's LEF and timing views come from its routed layout, and the top reads them |
| `make flat-timing` | flat timing of the top with all eight slices, at SS and FF in func and shift |
| `make scan-shift reset-x` | scan shift through every chain and the four-state reset simulation |
| `make latency` | fill and output latency monitors in every slice |
| `make sizes` | bench workload and fabric runs at 32 and 128 tile entries |
| `make model` | Murphi models of the tile protocol and the directory pipeline |

`.ci/run` installs the one Python package the checks add (pytest) and calls
`make ci`.
