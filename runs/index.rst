Runs
====

Every run of the flow that decided something, with its record. Timing is at
SS with placement parasitics and ideal clocks; hold is at SS too, since no run
has reached the clock tree. DRC counts need a routed layout.

===  ==========  =======  =========  ==============  =========  =========  ========  ===  =========
run  level       commit   stage      WNS (ps)        TNS (ns)   hold (ps)  overflow  DRC  die (um2)
===  ==========  =======  =========  ==============  =========  =========  ========  ===  =========
1    warp_slice  80a268c  synthesis  -85.5           n/a        n/a        n/a       n/a  n/a
1    skoll_warp  80a268c  synthesis  -3,629          n/a        n/a        n/a       n/a  n/a
2    warp_slice  b67e1d9  place      -60.8 / +21.2   -2.10 / 0  +11.6      6         n/a  35,018
2    skoll_warp  b67e1d9  place      -353.6 / +16.1  -2.04 / 0  n/a        18        n/a  374,040
3    warp_slice  d1d730b  place      -76.8 / +17.7   -1.39 / 0  +10.3      n/a       n/a  35,200
3    skoll_warp  d1d730b  place      -248.6 / +27.8  -0.32 / 0  +3.1       143       n/a  375,910
===  ==========  =======  =========  ==============  =========  =========  ========  ===  =========

Placement figures are before and after the placement repair stage, and
synthesis slack is the plain path report without wires. Overflow is from a
trial global route.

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
