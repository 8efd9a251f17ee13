Landing checks on a clean checkout
==================================

``.ci/run`` on a fresh clone of commit d1d730b, with an empty home folder and
nothing else running on the machine (07:22 to 07:51):

======================================  =====  =======
step                                    time   result
======================================  =====  =======
model tests                             0.1    pass
slice bench (sign-off)                  1.0    pass
top bench and mutants (sign-off)        18.3   pass
slice synthesis                         1.0    pass
slice placement                         1.4    pass
slice views                             0.3    pass
floorplan and scan targets              0.1    pass
slice equivalence with the RTL          0.7    pass
slice early sign-off                    4.3    partial (the best an early run gives)
top synthesis                           0.2    pass
top early sign-off                      1.3    partial
======================================  =====  =======

Times are in minutes; the whole run took 29 minutes, above the 20 minutes
that CI aims at, mostly for the mutants.

The sign-off bench gave ``bench_pixels_per_cycle`` 1.9012 and 1.9151 with the
200-cycle fabric. Its six runs took 47 s together, over the 40 s that the
bench rules aim at, which only slows gate simulation and mutants.

Mutants: 28 of 30 caught (93%) and 17 of 20 in control logic (85%), against
bars of 26 and 14. The survivors, each of which needs a better test:

- ``warp_tile_cache.sv``: the test for a footprint's lower tile row stuck at
  0. The bench's tiles are always filled long before they are read.
- ``spine_vertex_bcast.sv``: a credit compare constant. The bench never
  reaches band 12, where credits return.
- ``warp_tile_dir.sv``: the fill-done entry compare stuck at 1, the walk's
  reference increment stuck at 0 and the tag-row compare inverted. The
  prefetch lead hides all three in the bench's meshes.
