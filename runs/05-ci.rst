Landing checks on a clean checkout
==================================

``.ci/run`` on a fresh clone of commit a975be2, with an empty home folder
and nothing else running on the machine (08:00 to 08:33). An earlier clean
run of d1d730b, before the directed bench run was added, passed the same
steps in 29 minutes.

======================================  =====  =======
step                                    time   result
======================================  =====  =======
model tests                             0.1    pass
slice bench (sign-off)                  1.2    pass
top bench and mutants (sign-off)        17.8   pass
slice synthesis                         1.0    pass
slice placement                         1.4    pass
slice views                             0.3    pass
floorplan and scan targets              0.1    pass
slice equivalence with the RTL          0.7    pass
slice early sign-off                    3.9    partial (the best an early run gives)
top synthesis                           0.3    pass
top early sign-off                      1.1    partial
======================================  =====  =======

Times are in minutes; the whole run took about 33 minutes, above the 20
minutes that CI aims at, mostly for the mutants.

The sign-off bench gave ``bench_pixels_per_cycle`` 1.9012 and 1.9151 with the
200-cycle fabric. Its seven runs took 45 s together at the top and 51 s under
the slice's configuration, over the 40 s that the bench rules aim at, which
only slows gate simulation and mutants.

Mutants: 28 of 30 caught (93%) and 18 of 20 in control logic (90%), against
bars of 26 and 14. The directed run's check of every tile request against the
directory walk now catches the inverted tag-row compare, which survived at
d1d730b. The survivors, each of which needs a better test:

- ``warp_tile_cache.sv``: the test for a footprint's lower tile row stuck at
  0. The bench's tiles are always filled long before they are read.
- ``spine_vertex_bcast.sv``: a credit compare constant. The bench never
  reaches band 12, where credits return.
- ``warp_tile_dir.sv``: the fill-done entry compare stuck at 1 and the walk's
  reference increment stuck at 0. The prefetch lead hides both in the bench's
  meshes.

The lower tile row mutant is drawn in slice ``r1`` only; the same change in
all eight slices fails the directed run at once, and why ``r1`` alone escapes
is not understood yet. The directed run also has a known weakness: it loads
only the vertex columns under the first blocks, so a mutant that makes one eye
run about 12 block columns ahead fails it on unloaded vertices rather than on
its own fault, and some mutants may be counted as caught for that reason.
