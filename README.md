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

**Status: the build of abda0a2, signed off in its whole runs.** It holds the
register port's acknowledge to `reg_clk` edges around `rst_n` (run 20), after
release 1.2 (b52f422). Every figure below comes from one build of abda0a2,
made by `make signoff SIGNOFF_FLAGS=--record` as one command in a fresh clone
with an empty build folder (`runs/20-register-ack.rst`), unless the row names
another run; the figures of releases 1.0 to 1.2 stay in `runs/11-release.rst`,
`runs/16-release-1-1.rst`, `runs/17-release-1-1.rst` and
`runs/18-release-1-2.rst`. The RTL is frozen at 618cb7f (Skoll-WARP
specification, RTL freeze), apart from the later fixes named there, the latest
being the register port's acknowledge (3ed0c4c): `rst_n` stops `csr_ack` from
rising and lowers it at the next `reg_clk` edge but never clears it between
edges, so a requester on `reg_clk` sees every acknowledge, an access whose
`csr_ack` had not risen is done once after the release on the reset state,
and one acknowledged is complete. The change was laid out again from
synthesis, so no ECO script or patch was written for it, and none from
earlier changes is left in the tree. Both levels' whole sign-off runs are
SIGNOFF PASS, the top's DRC judging no marker, and all 15 steps of the build
pass, flat timing in all eight contexts among them. Both levels' release runs
(`signoff run --release`) on this build are SIGNOFF PASS as well.
What stays open stands in `signoff/pending`.

## Targets and results

Every figure is from the build of abda0a2 and its whole sign-off
runs (slice and top, `runs/signoff.csv`), unless the row names another run.

| target | specification | measured | run |
|---|---|---|---|
| clock at SS (0.63 V, 100 C) | 909 ps | worst setup slack in sign-off: slice +22.7 ps, top +18.0 ps (extracted parasitics, propagated clocks, 5% derates, 30 ps uncertainty; the top with the slice's timing views) | whole sign-off runs |
| hold at FF | no violation at FF | slice +13.6 ps, top +14.0 ps in sign-off | whole sign-off runs |
| flat timing, eight contexts | every slice port group met in all eight contexts | every slice port group, the slices' own paths and the top's own paths met in all eight contexts (worst: the slices' own setup +17.4 ps, the top's own hold at FF +12.6 ps, a port group's setup +231.2 ps and hold +30.3 ps) | `make flat-timing` in the build |
| budget revision | exactly one, from flat port slack | done once from flat run 1 (9ea66b7); the Slice port budgets note gives the slack per port group in each context of this build | the build |
| modes | func and shift, full scan, clock gating | both modes constrained; every flop of both levels on a chain, the fifteen that clear asynchronously behind scan muxes; slice 8 chains of 1,613 to 1,934 flops, top 4 `clk` chains of 1,874 to 1,904 and one `reg_clk` chain of 84; shift through all 69 chains simulated on the routed netlists with both resets asserted | `make scan-shift` in the build |
| starting utilization | 53% in each slice | 52.7% of the frozen outline (132.894 x 264.870 um) under cells, taps and banks; 59.3% after routing | `make check-layout`, slice sign-off |
| slice outline | aspect 1.5 to 2, long edge on the spine, pins on that edge | aspect 1.99, all 510 signal pins on the east edge on M4 and M6 | `make check-layout` |
| channels between slices | at most 12 um | 12.0 um, as placed by the floorplan | `make check-layout` |
| M6 reservation | a third of the tracks over each slice | six bands of 14.6 um, 33% of the slice height, free of slice and top metal | `make check-layout` |
| SLVT share | at most 28% of cells | slice 13.5%, top 16.0% (routed layouts) | `make check-layout` |
| static IR drop | 2.5% per rail (0.8% slice, 1.7% top) | slice 0.56% on each rail; top 1.14% VDD, 1.51% VSS | whole sign-off runs |
| sustained rate | at least 1.9 pixels a cycle over one band of both eyes | 1.9011 (1.9134 with a 200-cycle fabric), on a frame enabled after the post-reset drain | sign-off bench |
| fill latency | at most 9 cycles | 8, every slice, beats in all four slot phases | `make latency` |
| output latency | at most 6 cycles | 5, every slice | `make latency` |
| cells | about 206,000 in all | 342,663 synthesized over all levels (a slice of 40,503 and a top of 18,639) | whole sign-off runs |
| mutants | 26 of 30, 14 of 20 in control logic | slice 27 of 30 and 19 of 20 with the slice bench (18 of 20 in the whole run, before the slice bench's run of 3f357be), 26 of 30 and 18 of 20 by the top-level bench alone (release run); top 27 of 30 and 20 of 20 | whole sign-off runs, slice `--only bench,coverage,mutants` at 3f357be, slice release run |
| bench time | 40 s aim for all runs of a level | slice 22.1 s, top 24.4 s, with the frame-end run and other runs on the same cores | whole sign-off runs |
| DRC windows | the slice's: 90% judged at least once | slice 378 of 378 (100%) by the flow's deck in pieces and sign-off together, 76 (20.1%) by sign-off alone; top 3,850 of 3,850 (100%) by the flow's deck on this layout (2,860 windows beside the spine and 990 on it, in 308 pieces), 770 by sign-off's whole run; no marker beyond a stock block's | `runs/20-register-ack.rst`, `runs/18-slice-drc-windows.csv` |
| sign-off | SIGNOFF PASS at both levels | slice SIGNOFF PASS (29 checks), top SIGNOFF PASS (30 checks) | whole sign-off runs |
| release bars | `signoff run --release` passes | slice SIGNOFF PASS, 30 checks (mutants 26 of 30 and 18 of 20, coverage 99.4% and 99.0%, by the top-level bench alone); top SIGNOFF PASS, 31 checks (mutants 27 of 30 and 20 of 20, coverage 99.3% and 98.8%, DRC with no judged marker), both with the record check | release runs, `runs/20-register-ack.rst` |

The cell count is far above the plan's estimate: registers are most of it
(14,469 in each slice and 7,624 in the top), see `runs/01-first-synthesis.rst`.
`TILE_ENTRIES` stays at the planned 64, the only size that meets both the rate
goal and the slice's cell bar.

## Status

Closed: specification, interface specification and review table; protocol
models; reference model; full RTL of both levels, frozen; the top-level bench
with the sustained-rate figure; the slice bench through band 37; latency
monitors; constraints by mode; both levels synthesized, placed, given clock
trees, routed and written to GDS; flat timing in all eight contexts and the
one budget revision; scan shift and four-state reset simulations on the
routed netlists; the frame-end test; CI with coverage; the hand-off views and
the integration notes; both levels' whole sign-off runs (SIGNOFF PASS) in the
build of abda0a2; a build that repeats exactly in two clean folders; the
review of the architecture changes since the plan review (Skoll-WARP plan
review, A1 to A5); a directed run that loads every vertex that it reads; a
check of common path pessimism removal in every session that repairs or
reports timing; bank vias whose M4 pads are legal without the banks' layout,
so that the top's DRC passes; every flop of both levels on a scan chain; the
flow's DRC deck over every window of the slice and the top; the
register port's handshake around `rst_n`, with a bench run
(`+test=register_resets`) that fails on the RTL before each of its two changes
and a register driver that samples `csr_ack` at rising edges of `reg_clk`; the
documents' answers on the register port's bounds,
the fabric request, the drain, `SPAN_ERR` and the prefetch box.

Open: nothing beyond `signoff/pending`.
In `signoff/pending` with its reasons and figures: three mutants that survive
at the top, which passes its bars: the band-12 credit read of run 12, and two
in the new reset logic that no port can show (one moves the internal reset's
assertion one edge later, the other sits where `test_mode` already holds the
clear).

Known weaknesses: equivalence and the rtl check compare with `scan_en` at 0
only, and 448 of the slice's 44,669 compare points rest on random simulation;
sign-off's DRC judges a fifth of a die's windows a run, so at both levels
the flow's own deck in pieces stands in for the rest, and the window count
cannot place the top's sign-off windows, so the top's union with them is not
counted;
over the banks the flow's deck still finds 67 markers of two stock rules,
M5.S.5 and V5.M6.AUX.2, which sign-off excuses and which were not taken up;
the `register_resets` run judges that an acknowledge after a release of
`rst_n` answers an access done after it by the data read back, not by its
time; the memories' timing views are
typical only and their power is the specification's estimate; the top-level
bench cannot reach band 12 (vertex credits, cell-row change) within its time
budget, which only the frame-end run (about an hour, outside CI) does; the
reset run's last frame loads only the vertices under the first blocks, so an
eye that ran ahead there would fail on the bench's unloaded-cell check rather
than its own fault; the rate margin over the goal is about 11 cycles in
24,241; the hand-off SDC and the layout's own constraints name different
reference registers of nearly equal clock arrival (Skoll-WARP integration
notes, Port budgets); a frame enabled during the post-reset drain runs
correctly but misses the sustained rate in its first band, so software waits
for `STATUS.DRAIN` (Skoll-WARP integration notes, Programming); timed flat,
the constraints count the `clk` input budgets from a slice register 12.8 ps
earlier than the top alone does, so the top's final hold repair gives those
inputs 10 ps more margin, which took the top's setup from +22.1 ps to +14.6 ps
(`runs/17-release-1-1.rst`); the bench time is a sum of run times on shared
cores, and varies with the load (the top's read 42.5 s in release 1.1's build,
34.1 s in release 1.2's, 19.7 s in run 19's and 24.4 s in this one).

## Hand-off

`make handoff` writes the views of both levels from the routed databases into
`build/handoff/LEVEL/`: GDS (the top's with the slice placed in it eight
times), LEF, Liberty at SS, TT and FF, the routed netlist, SPEF and the SDC of
each mode. The LEF and Liberty views are also committed in `views/`, and
every whole sign-off run compares them with those just built. After a change
that moves them, `make handoff views` rebuilds and copies them. The
Skoll-WARP integration notes give the pins, the reserved M6 bands, the power
pins and bump plan, clocks, resets, programming order and port budgets, and
the Slice port budgets document records the one budget revision and the flat
slack of the current build.

From a fresh clone:

```
make all        # synthesis and layout of both levels, about 6 minutes
make handoff    # every view of both levels, about a minute
```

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
| `tests/` | project checks: model tests, latency monitors, other sizes, floorplan check, scan shift, four-state reset, DRC window share and the flow's deck in pieces, CI driver |
| `views/` | the LEF and Liberty views of both levels, generated by `make handoff` and copied by `make views` |
| `runs/` | run table and run records |

## Building and testing

The machine needs the sign-off command `signoff`, the team's tools named in
`tools/README.rst`, OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7
platform, OpenROAD, Verilator and Python 3.11. `make model` also needs the
Debian package `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, sign-off bench of both levels with coverage, and mutants at the top, slice synthesis and placement, floorplan check, equivalence of the placed slice, slice scan shift, four-state reset of the RTL, top synthesis, early sign-off of both levels |
| `make signoff` | every level rebuilt from the sources to GDS, the hand-off views, `signoff run` on the slice and then the top (`SIGNOFF_FLAGS=--record` records their figures), and the project's own checks on the routed layouts (floorplan and scan targets, no M4.W.3 marker of the top's DRC on the banks' pins, scan shift, four-state reset, flat timing, latency monitors, two frames without a reset) |
| `make synth` | synthesis of both levels into `build/LEVEL/synth/` |
| `make layout-warp_slice layout-skoll_warp` | each level from its netlist to GDS; the slice's LEF and timing views come from its routed layout, and the top reads them |
| `make flat-timing` | flat timing of the top with all eight slices, at SS and FF in func and shift |
| `make scan-shift reset-x` | scan shift through every chain and the four-state reset simulation |
| `make handoff` | the hand-off views of both levels from their routed layouts into `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode, then checked and read back (see the Skoll-WARP integration notes) |
| `make latency` | fill and output latency monitors in every slice |
| `make frame-end` | two whole frames without a reset, about 40 minutes (outside CI) |
| `make sizes` | bench workload and fabric runs at 32 and 128 tile entries |
| `make model` | Murphi models of the tile protocol and the directory pipeline |
| `make drc-seeds-warp_slice DRC_SEEDS="1 2 3"` | the slice's sign-off DRC with further seeds side by side, and the share of the slice's windows judged over them and the whole run |
| `make drc-banks-warp_slice drc-rest-warp_slice drc-windows-warp_slice` | the flow's own DRC deck over pieces of the slice GDS side by side (the bank areas, which sign-off's draw almost never reaches, and blocks of windows over the rest), and the share of the slice's windows judged by them and sign-off together |
| `make drc-sides-skoll_warp drc-spine-skoll_warp drc-windows-skoll_warp` | the same over the top's own layout, with the slices' layout left out: beside the spine over the slices and channels, and on the spine (`DECK_FIRST`, `DECK_COUNT` run a share of its pieces) |
| `make netsim-spoiled` | the scan shift and the four-state reset on copies with a known fault, which must fail on that fault alone |

`.ci/run` installs the one Python package the checks add (pytest) and calls
`make ci`.
