Run 13: review of the architecture changes, tap trim and pessimism checks
=========================================================================

The architecture changes since the plan review (D1 to D5, the stale-fill
removal, the mesh memory clocks, the trunk with its tap balance and trim, and
the scan reorder) were reviewed on paper, from the requirements and the
specification documents alone. The five findings and their answers stand in
the Skoll-WARP plan review, section Review of the architecture changes. Two
of them called for runs, recorded here. The same work added a check of common
path pessimism removal to every session that repairs or reports timing.

Before the review, the specification gained a paragraph on the scan reorder
by clock leaf (section Scan), which it had not described.

A1: tap trim with rows 0 and 3 tied
-----------------------------------

The trim after routing moved one tap row at a time, and only while that
narrowed the spread of the row means. Rows 0 and 3 mirror each other on the
spine and extract within a few picoseconds of each other, so where both are
early no single move narrows the spread. The trim now tries every combination
of repeaters taken out or put in, within six a row, and keeps the smallest
spread with the fewest changes (6b7db5c).

The top was laid out again from the release 1.0 netlists and slice views, in a
scratch build, with the new trim. The stages before the final step repeat the
release build exactly (the same tap means before and after the balance). From
the final step's log::

    Tap means on extracted parasitics, ps: 707.3 738.8 724.1 708.8
    Tap trim: a repeater adds 27.4 ps
    Tap trim: planned spread 14.6 ps, from 31.4
    Tap trim: repeaters by row 1 0 0 1
    Tap means after trim, ps: 724.2 738.7 724.1 725.7

==============================  ======================  ======================
figure                          release 1.0 trim        new trim
==============================  ======================  ======================
repeaters changed               row 1 -1                rows 0 and 3 +1
row means after trim (ps)       707.0 720.6 724.1 708.7 724.2 738.7 724.1 725.7
spread of the row means         17.1 ps                 14.6 ps
rows 0 and 3 from their mean    -8.1, -6.4 ps           -4.0, -2.5 ps
flow setup at SS                +17.0 ps                +18.5 ps
flow hold at FF                 +14.0 ps                +12.2 ps
router markers                  0                       0
==============================  ======================  ======================

A repeater put into a routed row added about 17 ps, not the 27.4 ps that the
trim reads from the repeaters already in place, so the rows came out 10 ps
earlier than planned. The spread still narrowed, and the port rows moved to
within 4 ps of the mean that the port budgets count from. The flow figures
come from the final reports at each corner. No sign-off run was made on this
scratch layout; the release build's runs judge the new trim.

A2: a frame enabled during the post-reset drain
-----------------------------------------------

The workload run enables its frame once ``STATUS.DRAIN`` is 0. The same run,
with an ``rst_n`` pulse of 48 cycles put in just before the frame is enabled
(a one-off change to the bench, not committed), gave::

    band 0 of both eyes: 46080 pixels in 25134 cycles from the ENABLE request
    first pixel after 1603 cycles on the left and 1587 on the right
    FIGURE pixels_per_cycle 1.8334
    BENCH PASS

Every pixel was right, but the rate was 1.8334 against 1.9012 after the
drain, so a rate target counted from a frame enabled in the drain fails. The
specification now counts the target on a frame that starts after the drain,
and the integration notes tell software to enable the first frame after a
reset once ``STATUS.DRAIN`` reads 0. The bench's reset runs still enable
frames during the drain and check every pixel.

Common path pessimism removal
-----------------------------

Hold between flops on different clock leaves is judged against the skew
below their common clock pin only when the timer removes the common path
pessimism, as sign-off does. Until now only the repair after the tree stopped
when it was off. Every session that repairs or reports timing now sources
``flow/scripts/crpr_required.tcl`` after its design is loaded, and stops with
FLW-0960 if the removal is off (2d31b20, 9ac91b9):

- the repairs after placement (both the stage hook and the separate target),
  at global route, after the tree, after detailed routing, and in the final
  step of each level (the slice's marker repair, the top's tap trim and ECO);
- the stage and final timing reports, the congestion report, the hold buffer
  counts, the port group and clock row reports, the slice's timing views and
  the hand-off SDC, and flat timing.

The stop was shown on two sessions of the release build's slice, each with
the removal turned off before its script ran: the final timing report, and
the routed repair hook on the routed database::

    [ERROR FLW-0960] common path pessimism removal is off
    Error: crpr_off_report.tcl, 2 FLW-0960
    [ERROR FLW-0960] common path pessimism removal is off
    Error: crpr_off_routed.tcl, 4 FLW-0960

With the removal on, as the timer has it by default, the checks pass
silently. The scratch top layout of A1 ran every top session with them.

Not run
-------

- No sign-off run was made on the scratch layout of A1.
- The A2 run changed the bench by hand and is not in the repository's bench.
- Synthesis also reads the timing constraints, and its own timer is not
  checked for pessimism removal.
