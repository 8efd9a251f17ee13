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
RTL freeze). The latest whole sign-off runs, made with `--record`
(`runs/signoff.csv`), are in `runs/08-second-signoff.rst`. The slice's run is
SIGNOFF OPEN on its mutant score alone; the top's is described there. What
stays open stands in `signoff/pending`, among it one fault of the sign-off
command itself (the top's DRC on the banks nested in the slice GDS).

## Targets and results

Figures are from the commit named in each row; runs are listed in `runs/index.rst`.

| target | specification | measured | run, commit |
|---|---|---|---|
| clock at SS (0.63 V, 100 C) | 909 ps | slice +24.8 ps, top +9.9 ps worst setup slack in sign-off (extracted parasitics, propagated clocks, 5% derates, 30 ps uncertainty; the top with the slice's timing views) | slice run 6, ae23e23; top run 8, 8461f48 |
| hold at FF | no violation at FF | slice +8.7 ps, top +12.4 ps in sign-off | slice run 6, ae23e23; top run 8, 8461f48 |
| flat timing, eight contexts | every slice port group met in all eight contexts | met: every slice port group and the top's own paths at SS and FF in func and shift (worst hold 3.7 ps, the top's fabric inputs) | flat run 4 on runs 6 and 8, 8461f48 |
| budget revision | exactly one, from flat port slack | done once from flat run 1; `doc/budgets.rst` | 9ea66b7 |
| modes | func and shift, full scan, clock gating | both modes constrained; slice 8 chains of 1,808 to 1,809 flops, top 4 `clk` chains of 1,882 to 1,883 and one `reg_clk` chain of 79; shift through all 69 chains simulated on the routed netlists | run 5, 33aa9e0 |
| starting utilization | 53% in each slice | 52.8% (cells, taps and banks in 132.894 x 264.870 um) | run 5, 33aa9e0 |
| slice outline | aspect 1.5 to 2, long edge on the spine, pins on that edge | aspect 1.99, all 510 signal pins on the east edge on M4 and M6 | run 5, 33aa9e0 |
| channels between slices | at most 12 um | 12.0 um | run 5, 33aa9e0 |
| M6 reservation | a third of the tracks over each slice | six bands of 14.6 um, 33% of the slice height, free of slice and top metal | run 5, 33aa9e0 |
| SLVT share | at most 28% of cells | slice 11.0%, top 11.7% (routed layouts) | slice run 6, top run 8 |
| static IR drop | 2.5% per rail (0.8% slice, 1.7% top) | slice 0.69% VDD, 0.55% VSS; top 1.10% VDD, 1.35% VSS | slice whole run on run 6, ae23e23; top whole run on run 8, 8461f48 |
| sustained rate | at least 1.9 pixels a cycle over one band of both eyes | 1.9012 (1.9151 with a 200-cycle fabric) | sign-off bench, 618cb7f |
| fill latency | at most 9 cycles | 8, every slice, beats in all four slot phases | latency monitors, 618cb7f |
| output latency | at most 6 cycles | 5, every slice | latency monitors, 618cb7f |
| cells | about 206,000 in all | 340,220 synthesized (eight slices of 40,215 and a top of 18,500) | synthesis, 618cb7f |
| mutants | 26 of 30, 14 of 20 in control logic (85% in the slice's own draw) | top 28 of 30 and 18 of 20; slice 25 of 30 (83.3%, missed) and 19 of 20 in its own draw | top whole run, fd4d4d2; slice whole run, ae23e23 |
| sign-off | SIGNOFF PASS at both levels | slice SIGNOFF OPEN (mutants only); top SIGNOFF OPEN (DRC tool row and levels only); see `runs/08-second-signoff.rst` | slice ae23e23, top fd4d4d2 |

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
simulations on the routed netlists; CI with coverage; the top's hold ECO on
exact parasitics, as the last step of its flow.

Open, in `signoff/pending` with their reasons and figures: the slice's
mutant score in its own draw (25 of 30 against 26; two rounds of bench work
found that four survivors change no port under inputs the specification
allows, and one shows only after about 829,000 cycles); the top's DRC on the
banks nested in the slice GDS, a fault of the sign-off command that
`make check-nested-pins` stands in for; the `levels` check, which stays open
while the slice is open; the survivors at the top; the frame-end test.
Known weaknesses: the top's port paths lose about 75 ps to the 5% derates on
about 770 ps of clock latency, most of which the slice's insertion delay
sets; the slice needs about 10,500 hold buffers, mostly on scan hops; twelve
flops at the top clear asynchronously and are on no scan chain; the
directory's stale-fill state is no longer reachable and leaves branches that
no test can reach; the bench cannot reach band 12 (vertex credits, cell-row
change) or a frame end within its time budget; its seven runs take about
50 s, over the 40 s aim; the rate margin over the goal is about 15 cycles in
24,237.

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
| `make signoff` | every level rebuilt from the sources to GDS, `signoff run` on the slice and then the top, and the project's own checks on the routed layouts (floorplan and scan targets, the bank pins under the top's M4.W.3 markers, scan shift, four-state reset, flat timing, latency monitors) |
| `make synth` | synthesis of both levels into `build/LEVEL/synth/` |
| `make layout-warp_slice layout-skoll_warp` | each level from its netlist to GDS; the slice's LEF and timing views come from its routed layout, and the top reads them |
| `make flat-timing` | flat timing of the top with all eight slices, at SS and FF in func and shift |
| `make scan-shift reset-x` | scan shift through every chain and the four-state reset simulation |
| `make latency` | fill and output latency monitors in every slice |
| `make sizes` | bench workload and fabric runs at 32 and 128 tile entries |
| `make model` | Murphi models of the tile protocol and the directory pipeline |

`.ci/run` installs the one Python package the checks add (pytest) and calls
`make ci`.
