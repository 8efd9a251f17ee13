Top mutant survivors after the release build
============================================

The release build's top draw left four mutants that the bench did not catch
(run 11). Each one changes a single channel, entry or slice, which the bench's
directed frames had not aimed at:

======  ==================================================  ==============================================
mutant  what it changes                                     why the bench missed it
======  ==================================================  ==============================================
3       slice r1 does not look up the green footprint's     the stairs frame gave all three channels the
        lower tile row                                      same source rows, so red and blue still waited
                                                            for the late lower row
8       the left broadcaster checks slice 3's credit count  the counts differ only after a credit comes
        for slice 2                                         back, at band 12
94      entry 28 of slice l0 turns valid at every tile's    no frame used that entry while its tile was late
        completion
97      entry 50 of slice r1 never gains a reference        r1 never took entry 50 twice in one frame
======  ==================================================  ==============================================

The directed run gained three changes (bda4442). In the stairs frame one
channel of each strip runs two lines below the others, so that in block 1 it
alone reads the late lower tile row, and the bench checks that such a pixel
exists. The ladder frame moved to tile column 4 and makes the tile one row
above the bottom of block 0's box late. A third frame, after a reset, moves
16 source pixels across and 8 down for each pixel, so that every block's box
is the whole directory window and the next block must take every entry of
every slice again. The bench also forgets its staged mesh word on a reset,
since ``rst_n`` clears the mesh data register. Without that, a mesh load after
a reset could skip a write and store a zero word.

The catching runs, each with the mutant alone::

    mutant 3:  BENCH FAIL [directed] at 4064.139 ns: eye 1 pixel 351 at (735, 3),
               block (91, 0) offset 31 : 194d85b2, expected 194de1b2
    mutant 94: BENCH FAIL [directed] at 8948.196 ns: eye 0 pixel 40 at (0, 5),
               block (0, 0) offset 40 : 1754e969, expected 19257592
    mutant 97: BENCH FAIL [directed] at 30393.324 ns: eye 1 gave no pixel for
               8000 ready cycles after pixel 320

Mutant 8 stays. An input that catches it exists, but it needs about 295,000
cycles, more than the bench's budget for all its runs. The Skoll-WARP plan
review, section "Mutants that the top-level bench does not catch", gives the
argument, and the pending list keeps the item.

Runs
----

``signoff run CONFIG --only design,bench,gatesim,coverage,mutants`` on both
levels at bda4442, with the build folder holding the files of the release
build (56c454d). The bench change touches no input of the build, so those are
the files that bda4442 builds. Both ended SIGNOFF PARTIAL (the best that
``--only`` gives) with every check that ran passing.

=====================================  ===================  ===================
figure                                 run 11 (56c454d)     bda4442
=====================================  ===================  ===================
top mutants                            28 of 30, 18 of 20   29 of 30, 20 of 20
slice mutants, top-level bench alone   26 of 30, 18 of 20   26 of 30, 19 of 20
slice mutants, both benches            27 of 30, 19 of 20   27 of 30, 19 of 20
top coverage (lines, branches)         99.3%, 98.9%         99.3%, 98.9%
slice coverage, top-level bench        99.4%, 99.0%         99.4%, 99.0%
directed run                           about 11,200 cycles  about 31,600 cycles
bench runs together, top               25.9 s (31.7 s)      37.8 s
bench runs together, slice             29.3 s (29.9 s)      40.9 s, 36.9 s
sustained rate (pixels a cycle)        1.9012, 1.9151       1.9012, 1.9151
=====================================  ===================  ===================

Gate simulation passed every run on the synthesized and the routed netlists
of both levels (14 of 14 items each). The bench times of bda4442 come from
runs of ``--only design,bench`` with nothing else running, two of them for the
slice. The figures in parentheses are the release build's bench (56c454d) run
the same way on the same day. The same runs take up to a fifth longer than
during run 11, and a level's figure moves by about 4 s from run to run. The
directed run grew from about 1.7 to 6.5 s, most of it in the sweep frame, whose
two blocks a slice fetch 64 tiles each, about 16,400 fabric beats in all. The
top stays under the bench's 40 s aim. The slice's figure lies within 4 s of
it, above it in one of its two runs.

Not run or not met
------------------

- No whole sign-off or release run was made at bda4442. Its build files are
  those of the release build, whose runs are in run 11.
- The slice's bench time was 40.9 s in one of two runs, over the 40 s aim,
  which only slows gate simulation and mutants.
