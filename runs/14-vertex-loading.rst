Run 14: directed run with whole vertex rows
===========================================

The directed run loaded only the vertices under the first blocks of each strip
(rows 0 and 1 of columns 0-1, 7-9, 15-16 and 22-24, and in frame 2 of columns
0-1 and 15-16 of the left eye). Its frames run on after their pixel targets
until the next reset or the end of the run, and the sinks check every pixel
that comes. An eye that ran ahead of a slow one therefore reached cells whose
vertices the design's mesh memory did not hold as the bench's mesh has them.
In strip 0 that is block column 12, in strip 1 column 18. A fault that only
slowed one eye then failed as a wrong pixel or a wrong tile request of the
other.

Which vertices a frame reads follows from the specification. A block lies in
one cell (Skoll-WARP specification, section Lens mesh and interpolation), so block column b of strip s
in band n reads vertex columns (720 s + 8 b) div 96 and one more, and rows
n div 12 and one more. Each slice keeps the nine columns that its strip
crosses, first columns 0, 7, 15 and 22 (section Vertex broadcast), so band 0
across all four strips reads columns 0 to 30. The broadcaster sends rows 0 and
1 together and row 2 with the third credit at frame start, and a slice returns
its first credit only when its pixel pass starts band 12, the first band of
cell row 1 (same section). An eye port carries at most one
pixel a cycle, so within the directed run's watchdog of 80,000 cycles an eye
stays in bands 0 to 3 (23,040 pixels a band), all in cell row 0, however far
it runs ahead of the other. Every frame of the directed run therefore reads
rows 0 and 1 of columns 0 to 30 and nothing else. Row 2 is broadcast but no
block before band 12 reads it, so it is not loaded.

Bench changes (each its own commit on main):

- 9747924. The sink counts a frame's span error blocks only below its pixel
  target, and starts the count again with each frame. An eye that ran past its
  target into black blocks, in this frame or the one before, failed the span
  count of the ladder and wide frame although every pixel matched. Found with
  a right eye held for 7,000 cycles in the stairs frame, once the loads were
  whole.
- d0bb5fc. The bench keeps the vertex words that it has stored in the design's
  mesh memory, which rst_n leaves as they are. At frame start it marks the
  cells whose four vertices match its mesh, and any read of another cell by
  its own model in a frame fails, naming the eye, cell and pixel. The model
  reads the blocks whose pixels the sinks take, and the boxes that the request
  check walks up to each slice's next request. Every run passes this check
  with its loads as they were. The mesh loader now writes only the vertices
  that the memory does not already hold, in runs of one address write each,
  and keeps the skip of unchanged data words.
- 7d0efa4. The directed run loads rows 0 and 1 whole in every frame. Frame 2
  writes only the ten vertices that the ladder and wide meshes change (columns
  0, 1, 15, 16 and 17 of both rows of the left eye). The run grows from 31,595
  to 41,157 cycles.
- d99fc6c. The register driver starts an access at the falling edge at which
  the last one ended, instead of waiting one more reg_clk cycle. This takes
  6,370 cycles off the seven runs (2,662 of them in the reset run at 10 ns)
  and brings the directed run to 40,067 cycles.

A check of the change, in a scratch copy of the bench that is not committed:
with the right eye's ready held low for 7,000 cycles at block 1 of the stairs
frame, the old loads fail with "eye 0 reads mesh cell (1, 0) for pixel
(96, 0), and the bench did not load all four of its vertices" at 5,724 ns, and
the new loads pass the whole run with the left eye 255 requests ahead.

Runs
----

All runs at d99fc6c, with build/ holding the files of the release build
(56c454d); the bench change touches no input of the build. The mutant runs are
``signoff run CONFIG --only design,bench,gatesim,coverage,mutants`` into
build/signoff/skoll_warp.vtx and build/signoff/warp_slice.vtx; both ended
SIGNOFF PARTIAL with every check that ran passing (the top's on cores 12-14
with -j 3, the slice's on cores 0-4 and 12-14 with -j 8). Bench times are the bench
check's rtl_simulation_s of ``signoff run CONFIG --only design,bench``, with
none of our other runs going, on cores 0-4 and 12-14 (-j 8) of a machine that
other runs shared. The baseline of the same day is 3f3c2e0's bench, which is
bda4442's, run the same way from a scratch clone; the cycle counts of the
bda4442 column come from it.

=====================================  ===================  ===================
figure                                 bda4442              d99fc6c
=====================================  ===================  ===================
top mutants                            29 of 30, 20 of 20   29 of 30, 20 of 20
slice mutants, top-level bench alone   26 of 30, 19 of 20   26 of 30, 19 of 20
slice mutants, both benches            27 of 30, 19 of 20   27 of 30, 19 of 20
top coverage (lines, branches)         99.3%, 98.9%         99.3%, 98.9%
slice coverage, top-level bench        99.4%, 99.0%         99.4%, 99.0%
slice coverage, both benches           not recorded         100%, 99.8%
directed run                           31,595 cycles        40,067 cycles
seven runs together                    192,931 cycles       196,123 cycles
bench runs together, top               37.8 s               25.2 s, 37.8 s
bench runs together, slice             40.9 s, 36.9 s       36.6 s, 34.7 s
same day, 3f3c2e0 bench                                     top 36.1 s, slice 37.8 s
sustained rate (pixels a cycle)        1.9012, 1.9151       1.9009, 1.9151
gate simulation                        14 of 14 each        14 of 14 each
=====================================  ===================  ===================

No verdict changed at either level. The top's survivor is still mutant 8
(spine_vertex_bcast.sv:45), with one mutant proved equivalent (11). The slice's
survivors by the top-level bench alone are still those of the Skoll-WARP plan
review, section Mutants that the top-level bench does not catch: 3
(warp_block_walk.sv:46, caught by the slice bench's alias run at band 36,
request 2788), 19 (warp_interp.sv:524), 28 (warp_tile_cache.sv:291), 31
(warp_interp.sv:663) and control mutant 101 (warp_tile_dir.sv:177). The slice
draw has one mutant proved equivalent (14) and one set aside as a scan-mode
change (10). No new survivor needs a test or an argument.

The mutants that the directed run catches fail on their own faults, each with
the mutant alone:

    top 0:    eye 1 requests tile (62, 4) after 36 checked requests, the four
              slices expect (21, 6) (62, 3) (102, 3) (142, 3) next
    top 3:    eye 1 pixel 351 at (735, 3), block (91, 0) offset 31 : 194d85b2,
              expected 194de1b2
    top 94:   eye 0 pixel 40 at (0, 5), block (0, 0) offset 40 : 1754e969,
              expected 19257592
    top 97:   eye 1 gave no pixel for 8000 ready cycles after pixel 320
    slice 96: eye 0 gave no pixel for 8000 ready cycles after pixel 64
    slice 107: eye 0 pixel 39 at (7, 4), block (0, 0) offset 39 : 12d4391e,
              expected 12d439cc

Mutants 3, 94 and 97 fail on the same lines as in run 12, later in time by the
longer loads. No mutant of either draw fails on the new unloaded-cell check.

The sustained rate reads 1.9009 instead of 1.9012 on the same band of both
eyes (24,241 cycles from the ENABLE request instead of 24,237). The workload's
frame starts 567 cycles earlier, so it meets the fabric model's random
latencies and the two clocks at another phase. The release 1.0 figures and the plan review's answer for warp_interp.sv:663
give 1.9012. That answer still holds: the slice's mutant bench with that mutant on
gives 1.9009 and 24,241 cycles, the same as without it. Reverting d99fc6c
alone would bring back 1.9012 at the cost of its 6,370 cycles.

The slice's own bench (warp_slice_tb, both runs) passed in the slice run:
lens strip 0 and alias strip 3 each reached band 35 at about 830,000 cycles.

Not run or left
---------------

- No whole sign-off or release run was made at d99fc6c.
- The bench times moved widely under the shared load: the top's two runs of
  the same bench, minutes apart, gave 25.2 s and 37.8 s, and within the mutant
  runs, beside the other checks, 34.1 s (top) and 35.8 s (slice). The cycle
  counts are the steady measure, 1.7% above 3f3c2e0's.
- The reset run's last frame still loads only the first cells, since its mesh
  writes are at 10 ns and whole rows would add about 5,000 cycles. An eye that
  runs ahead of the other there now fails on the unloaded-cell check, by name,
  rather than as a wrong pixel. No mutant of either draw is caught by that run.
- The unloaded-cell check sees the blocks that the bench models. The corner
  pass reads up to about three blocks further ahead, which the bench does not
  see. Within the watchdog those blocks lie in cell row 0 as well. The other
  way, the request check walks each slice up to its next request, so with
  partial loads the check could fire on a block that the design reaches only
  later. With whole rows that cannot happen in the directed run.
- A failure inside the bench's model functions prints its BENCH FAIL line
  several times before the run stops. This is not new.
