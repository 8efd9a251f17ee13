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

**Status: not signed off.** Layout run 10 (d9ca904: scan chains reordered by
clock leaf, the top's clock trunk and tap trim, the directory's dead state
removed) meets setup and hold at both levels in the flow's reports (slice
+17.4 / +14.1 ps, top +17.0 / +14.0 ps) and rebuilds identically in two clean
folders, but has no sign-off run yet (`runs/10-closure-rebuild.rst`). The
figures below are those of run 9. Both levels are routed to GDS, the slice's GDS
merged into the top's, and the RTL is frozen at 618cb7f (`doc/spec.rst`,
RTL freeze). The latest whole sign-off runs, made with `--record`
(`runs/signoff.csv`), are on layout run 9 and are described in
`runs/09-slice-pass.rst`. The slice's run is SIGNOFF PASS. The top's is
SIGNOFF OPEN on one item alone, a fault of the sign-off command itself: its
DRC does not draw the pins of the banks nested in the slice GDS, and
`make check-nested-pins` stands in for it. What stays open stands in
`signoff/pending`.

## Targets and results

Figures are from the commit named in each row; runs are listed in `runs/index.rst`.

| target | specification | measured | run, commit |
|---|---|---|---|
| clock at SS (0.63 V, 100 C) | 909 ps | slice +24.4 ps, top +4.8 ps worst setup slack in sign-off (extracted parasitics, propagated clocks, 5% derates, 30 ps uncertainty; the top with the slice's timing views) | slice whole run 4, 176f830; top whole run 5, 90dcdbe; both on layout run 9 |
| hold at FF | no violation at FF | slice +13.2 ps, top +8.3 ps in sign-off | as above |
| flat timing, eight contexts | every slice port group met in all eight contexts | met: every slice port group and the top's own paths at SS and FF in func and shift (worst: the slice's own setup +7.1 ps, the top's own hold +6.4 ps) | flat run 5 on layout run 9, 8ab5192 |
| budget revision | exactly one, from flat port slack | done once from flat run 1; `doc/budgets.rst` | 9ea66b7 |
| modes | func and shift, full scan, clock gating | both modes constrained; slice 8 chains of 1,808 to 1,809 flops, top 4 `clk` chains of 1,882 to 1,883 and one `reg_clk` chain of 79; shift through all 69 chains simulated on the routed netlists | layout run 9, 8ab5192 |
| starting utilization | 53% in each slice | 52.8% (cells, taps and banks in 132.894 x 264.870 um) | layout run 9, 4803a6e |
| slice outline | aspect 1.5 to 2, long edge on the spine, pins on that edge | aspect 1.99, all 510 signal pins on the east edge on M4 and M6 | layout run 9, 4803a6e |
| channels between slices | at most 12 um | 12.0 um | layout run 9, 8ab5192 |
| M6 reservation | a third of the tracks over each slice | six bands of 14.6 um, 33% of the slice height, free of slice and top metal | layout run 9, 8ab5192 |
| SLVT share | at most 28% of cells | slice 10.9%, top 12.5% (routed layouts) | layout run 9 |
| static IR drop | 2.5% per rail (0.8% slice, 1.7% top) | slice 0.55% VDD, 0.47% VSS; top 1.10% VDD, 1.36% VSS | slice whole run 4, top whole run 5 |
| sustained rate | at least 1.9 pixels a cycle over one band of both eyes | 1.9012 (1.9151 with a 200-cycle fabric) | sign-off bench, 176f830 |
| fill latency | at most 9 cycles | 8, every slice, beats in all four slot phases | latency monitors, 176f830 |
| output latency | at most 6 cycles | 5, every slice | latency monitors, 176f830 |
| cells | about 206,000 in all | 344,281 synthesized over all levels (a slice of 40,734 and a top of 18,500) | top whole run 5, 90dcdbe |
| mutants | 26 of 30, 14 of 20 in control logic (85% in the slice's own draw) | top 28 of 30 and 18 of 20; slice 26 of 30 and 20 of 20 in its own draw, with the slice bench (25 of 30 by the top-level bench alone, which is what a release counts) | top whole run 5; slice whole run 4 |
| sign-off | SIGNOFF PASS at both levels | slice SIGNOFF PASS; top SIGNOFF OPEN (the DRC tool row only); see `runs/09-slice-pass.rst` | slice 176f830, top 90dcdbe |

The cell count is far above the plan's estimate: registers are most of it
(14,469 in each slice and 7,621 in the top), see `runs/01-first-synthesis.rst`.
`TILE_ENTRIES` stays at the planned 64, the only size that meets both the rate
goal and the slice's cell bar.

## Status

Closed: specification, interface specification and review table; protocol
models; reference model; full RTL of both levels, frozen; the top-level bench
with the sustained-rate figure; the slice bench through band 37; latency
monitors; constraints by mode; both levels synthesized, placed, given clock
trees, routed and written to GDS, the slice's views written from its routed
layout; flat timing in all eight contexts and the one budget revision; scan
shift and four-state reset simulations on the routed netlists; the frame-end
test (two whole frames without a reset, `make frame-end`); CI with coverage;
the slice's whole sign-off (SIGNOFF PASS); the top's tap balance after its
tree, and its setup and hold ECO on exact parasitics, as the last step of its
flow.

Open, in `signoff/pending` with their reasons and figures: the top's DRC on
the banks nested in the slice GDS, a fault of the sign-off command that
`make check-nested-pins` stands in for (tried again with the command at 1.6d,
9,590 markers, all on those pins); the survivors at the top, which passes its
bars; the directed run's vertex loading.
Known weaknesses: the top's setup margin at SS is 4.8 ps, on the fabric
inputs, whose paths lose about 75 ps to the 5% derates on about 740 ps of
clock latency, most of which the slice's insertion delay sets; the taps are
balanced on placement estimates, and after routing rows 0 and 3 still read
about 25 ps ahead of rows 1 and 2; the slice needs about 10,500 hold buffers,
mostly on scan hops; twelve flops at the top clear asynchronously and are on
no scan chain; the directory's stale-fill state is no longer reachable and
leaves branches that no test can reach; the slice's mutant bar is met only
with the slice bench, which a release does not count (25 of 30 by the
top-level bench alone); the top-level bench cannot reach band 12 (vertex
credits, cell-row change) within its time budget, which only the frame-end
run (about 40 minutes, outside CI) does; the bench's runs take about 65 s
with the slice bench, over the 40 s aim; the rate margin over the goal is
about 15 cycles in 24,237; the slice's cell count changed from 40,215 to 40,734 with the port budget
revision, which synthesis reads (`runs/10-closure-rebuild.rst`).

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface specification, design review, protocol models |
| `rtl/` | SystemVerilog: `common/` wrappers and the size package, `slice/`, `spine/` |
| `tb/` | top-level and slice self-checking testbenches and the project's SRAM models |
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
| `make signoff` | every level rebuilt from the sources to GDS, the hand-off views, `signoff run` on the slice and then the top (`SIGNOFF_FLAGS=--record` records their figures), and the project's own checks on the routed layouts (floorplan and scan targets, the bank pins under the top's M4.W.3 markers, scan shift, four-state reset, flat timing, latency monitors, two frames without a reset) |
| `make synth` | synthesis of both levels into `build/LEVEL/synth/` |
| `make layout-warp_slice layout-skoll_warp` | each level from its netlist to GDS; the slice's LEF and timing views come from its routed layout, and the top reads them |
| `make flat-timing` | flat timing of the top with all eight slices, at SS and FF in func and shift |
| `make scan-shift reset-x` | scan shift through every chain and the four-state reset simulation |
| `make handoff` | the hand-off views of both levels from their routed layouts into `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode, then checked and read back (see the Skoll-WARP integration notes) |
| `make latency` | fill and output latency monitors in every slice |
| `make frame-end` | two whole frames without a reset, about 40 minutes (outside CI) |
| `make sizes` | bench workload and fabric runs at 32 and 128 tile entries |
| `make model` | Murphi models of the tile protocol and the directory pipeline |

`.ci/run` installs the one Python package the checks add (pytest) and calls
`make ci`.
