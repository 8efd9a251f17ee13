Run 10: release runs, scan reorder, top clock and a repeatable build
=====================================================================

Release runs on run 9
---------------------

Both levels of layout run 9 were run with ``signoff run --release`` at 77bd31f.

- Slice: SIGNOFF FAIL on mutants alone, 25 of 30 by the top-level bench
  (83.3%, bar 85%). Every other check passed.
- Top: SIGNOFF FAIL on drc (rule M4.W.3, 9,590 markers, the tool row of the
  pending list, which a release does not excuse) and on levels (the slice's
  release run failed). Every other check passed, mutants 28 of 30.
  ``tests/nested_pin_markers.py`` on this run's markers put all 9,590 on the
  banks' M4 pins (PASS), and failed on the markers moved 0.2 um (FAIL).

Fixes
-----

- The directory's stale-fill state was unreachable (e63355f). In the new slice
  draw the top-level bench alone catches 26 of 30 and 18 of 20; the review
  table answers the others.
- The slice's cell count change from 40,215 to 40,734 came from the port
  budget revision (9ea66b7), which synthesis reads. Old commits rebuild to
  their old netlists exactly. A ``TIMING_MODE`` in the environment changed the
  netlist (39,027 cells); synthesis now sets it, and every step's thread count
  is fixed in the make files.
- Scan chains are reordered by clock leaf after the tree, and the new hops are
  repaired for slew and capacitance before timing repair. Without that repair
  the top's reset path ended 71 ps short.
- The mesh memories are clocked from the register trees, the trunk is built
  of SLVT buffers with a spacing rule, and the final step trims the tap
  repeaters on extracted parasitics.
- The slice keeps its frozen outline (132.894 x 264.870 um) for the smaller
  netlist.

Flow figures
------------

Two clean builds of d9ca904's flow, in clones in different folders at 8
layout threads on different cores, gave identical synthesized
netlists, routed netlists, DEF and SPEF at both levels. Figures from the
flow's final reports:

==========================  ==================  ==================
figure                      slice               top
==========================  ==================  ==================
cells (no fill)             52,604              53,346
setup at SS                 +17.4 ps            +17.0 ps
hold at FF                  +14.1 ps            +14.0 ps
router markers              0                   0
scan-hop hold buffers       14,054 to 1,078     5,179 to 906
all hold buffers            19,654 to 6,400     10,644 to 6,432
==========================  ==================  ==================

Hold buffers are counted by ``make hold-buffers-LEVEL`` on the final
databases, before (run 9) and after. The top's port registers sit at 707.6 ps
of latency at SS (755.1 in run 9), with rows within 17 ps (run 9: 28 ps).

Not yet run
-----------

The whole sign-off of run 10 and ``make signoff`` as one command in a fresh
clone were started and did not finish in this round; no sign-off figure of
run 10 exists yet. The README keeps the figures of run 9 for sign-off.
Sign-off power after the reorder is not measured (the flow's default-activity
estimate of the slice rose about 10% with the reorder).
