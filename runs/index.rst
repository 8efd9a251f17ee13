Runs
====

Every run of the flow that decided something, with its record. Runs 1 to 3
ended at placement: their timing is at SS with placement parasitics and ideal
clocks, and their hold at SS. Runs 4 to 8 are routed: setup is at SS and hold
at FF, each from a session of that corner alone, with extracted parasitics and
propagated clocks. DRC is the router's own count.

===  ==========  =======  =========  ==============  =========  =========  ========  =====  =========
run  level       commit   stage      WNS (ps)        TNS (ns)   hold (ps)  overflow  DRC    die (um2)
===  ==========  =======  =========  ==============  =========  =========  ========  =====  =========
1    warp_slice  80a268c  synthesis  -85.5           n/a        n/a        n/a       n/a    n/a
1    skoll_warp  80a268c  synthesis  -3,629          n/a        n/a        n/a       n/a    n/a
2    warp_slice  b67e1d9  place      -60.8 / +21.2   -2.10 / 0  +11.6      6         n/a    35,018
2    skoll_warp  b67e1d9  place      -353.6 / +16.1  -2.04 / 0  n/a        18        n/a    374,040
3    warp_slice  d1d730b  place      -76.8 / +17.7   -1.39 / 0  +10.3      n/a       n/a    35,200
3    skoll_warp  d1d730b  place      -248.6 / +27.8  -0.32 / 0  +3.1       143       n/a    375,910
4    warp_slice  1174188  GDS        +20.9           0          +10.0      5         0      35,200
5    warp_slice  33aa9e0  GDS        +20.1           0          +5.7       8         0      35,200
5    skoll_warp  33aa9e0  GDS        +3.5            0          +12.2      245       0      375,879
6    warp_slice  ae23e23  GDS        +14.9           0          +8.6       4         0      35,200
6    skoll_warp  ae23e23  GDS        -4.1            n/a        +16.0      n/a       0      375,879
7    skoll_warp  c9cbe4d  GDS        +14.9           0          +1.9       142       0      375,879
8    skoll_warp  8461f48  GDS        +11.1           0          +14.1      115       0      375,879
9    warp_slice  4803a6e  GDS        +7.1            0          +13.3      7         0      35,200
9    skoll_warp  8ab5192  GDS        +4.2            0          +3.4       140       0      375,879
10   warp_slice  d9ca904  GDS        +17.4           0          +14.1      n/a       0      35,200
10   skoll_warp  d9ca904  GDS        +17.0           0          +14.0      n/a       0      375,879
11   warp_slice  56c454d  GDS        +17.4           0          +14.1      n/a       0      35,200
11   skoll_warp  56c454d  GDS        +17.0           0          +14.0      n/a       0      375,879
16   warp_slice  143b672  sign-off   +22.7           0          +13.6      n/a       0      35,200
16   skoll_warp  143b672  sign-off   +22.1           0          +10.9      n/a       9,642  375,879
17   warp_slice  1c894a8  sign-off   +22.7           0          +13.6      n/a       0      35,200
17   skoll_warp  1c894a8  sign-off   +14.6           0          +14.0      n/a       9,642  375,879
18   warp_slice  b52f422  sign-off   +22.7           0          +13.6      n/a       0      35,200
18   skoll_warp  b52f422  sign-off   +8.3            0          +13.8      n/a       0      375,879
19   warp_slice  063f6c9  sign-off   +22.7           0          +13.6      n/a       0      35,200
19   skoll_warp  063f6c9  sign-off   +14.0           0          +14.0      n/a       0      375,879
20   warp_slice  abda0a2  sign-off   +22.7           0          +13.6      n/a       0      35,200
20   skoll_warp  abda0a2  sign-off   +18.0           0          +14.0      n/a       0      375,879
===  ==========  =======  =========  ==============  =========  =========  ========  =====  =========

Placement figures are before and after the placement repair stage, and
synthesis slack is the plain path report without wires. Overflow is from a
trial global route. From run 16 on, the rows are the release builds' whole
sign-off runs: setup at SS and hold at FF as sign-off reads them, and DRC as
the markers that sign-off judged (all M4.W.3 over the banks in runs 16 and
17).

Records
-------

- ``01-first-synthesis.rst``: cell counts, SLVT share and the choice of
  ``TILE_ENTRIES``.
- ``02-frame-start-rate.rst``: the sustained rate from frame start, from 1.8478
  to 1.9012 pixels a cycle.
- ``03-first-placement.rst``: run 2, unit fences dropped, spine widened.
- ``04-placement-fixes.rst``: run 3, after the RTL and region fixes.
- ``05-ci.rst``: the landing checks on a clean checkout of a975be2, with the
  bench rate and the mutant survivors.
- ``06-first-layout.rst``: runs 4 and 5, the first clock trees, routing and
  GDS, with the clock trunk, the reset path and the RTL changes that the
  routed top called for.
- ``07-first-signoff.rst``: the first whole sign-off runs of both levels, the
  flat timing runs and the scan and reset simulations.
- ``08-second-signoff.rst``: the DRC of the first top run and its two causes,
  runs 6 to 8 (the top's grid and hold ECO), the report sessions' reading
  order, and the slice's third and the top's second and third whole sign-off
  runs, the first with ``--record`` (``runs/signoff.csv``).
- ``09-slice-pass.rst``: run 9, the rebuild on an empty build folder, the
  slice's router marker, the top's tap balance and final setup repair, the
  slice bench through band 37, and the slice's first SIGNOFF PASS.
- ``10-closure-rebuild.rst``: the release runs of run 9, the scan reorder
  by clock leaf, the top's clock changes, the repeatable build and run 10.
- ``11-release.rst``: run 11, the release build of 56c454d by one
  ``make signoff`` in a fresh clone, the scan port net fix that it called
  for, the release runs and the figures before and after the closure work.
- ``12-top-survivors.rst``: the directed run's new frames after the release,
  which catch three of the top's four surviving mutants, with the bench runs,
  gate simulation and mutants at bda4442 on the release build's files.
- ``13-review-fixes.rst``: the runs that the review of the architecture
  changes called for (the tap trim with rows 0 and 3 tied, a frame enabled
  during the drain) and the check of common path pessimism removal in every
  timing session.
- ``14-vertex-loading.rst``: the directed run with whole vertex rows and the
  bench's check of unloaded cells, with the mutants of both levels measured
  again and the bench times.
- ``15-slice-drc-windows.rst``: the slice's DRC with seven more seeds, the
  windows that they judged, and the flow's deck over the bank areas, which the
  sign-off draw almost never reaches.
- ``16-release-1-1.rst``: the release 1.1 build of 143b672 by one
  ``make signoff`` in a fresh clone, its first attempt, the figures against
  release 1.0's, and the flat hold miss that it showed.
- ``17-release-1-1.rst``: release 1.1 at 1c894a8, after the top's final hold
  repair gave its clock inputs more margin for flat timing, by one
  ``make signoff`` in a fresh clone, with the release runs of both levels.
- ``18-release-1-2.rst``: the release 1.2 build of b52f422 by one
  ``make signoff`` in a fresh clone, with the slice grid's new bank vias and
  the top's twelve asynchronous-clear flops on scan chains, both whole runs
  SIGNOFF PASS, and the flow's deck in pieces over the slice and the top;
  ``18-slice-drc-windows.csv`` lists the slice's windows and what judged them.
- ``19-register-port.rst``: the register port's handshake mended around
  ``rst_n`` (0c6e378), the bench run that fails on the RTL before it, and the
  build of 063f6c9 by one ``make signoff`` in a fresh clone, with both whole
  runs SIGNOFF PASS, the release runs and the flow's deck over the new top
  layout.
- ``20-register-ack.rst``: the register port's acknowledge held to ``reg_clk``
  edges around ``rst_n`` (3ed0c4c), the bench's register driver sampling at
  rising edges, the run that fails on the RTL before it, a slice bench run
  that catches a control mutant at the other frame-start parity, and the build
  of abda0a2 by one ``make signoff`` in a fresh clone, with both whole runs
  SIGNOFF PASS.
