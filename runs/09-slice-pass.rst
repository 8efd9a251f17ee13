Rebuild, tap balance and the slice's first pass
================================================

The build folder was empty at the start of this round, so ``make all``
rebuilt both levels from 47de44d (layout run 9). The results were not those
of runs 6 and 8. The slice ended detailed routing with one router marker,
and the top, once rebuilt on the corrected slice, missed setup at SS by
16.9 ps. We mended both in the flow, added a slice bench for the one mutant
that no top-level run reaches, and ran the slice's whole sign-off, which
passed.

Slice router marker
-------------------

The rebuilt slice left one V5 cut spacing marker after the routed repair::

    Violations left: 1 Cut Spacing on V5.
      1 at ( 54.05 49.50 ) - ( 54.07 49.54 ): more nets than tracks

It is a same-net jog of ``net18718``, a slew buffer's net to two fill
registers 40 um apart, between two M6 tracks 64 nm apart, with two stacked
V5 cuts. Routing that net again alone only moved the jog to x = 48.34. The
slice's final step (``flow/scripts/route_drc_eco.tcl``) now takes every net
named in the router's report, and every net with a shape within 1 um of a
marker, off its wires and routes them again on their guides. On run 9 that
was 4 nets, and the router ended with 0 markers.

Top setup and the tap balance
-----------------------------

With the new slice views the top's final report read -16.9 ps of setup at
SS (TNS -0.40 ns), all on the fabric inputs::

    fab_rsp_data[0] -> u_fill_router.fill_data[0]      -16.9 ps
      input external delay counted from 736.7 ps (u_fill_pipe_row2...data_q[127])
      capture clock at the port register               634.0 ps (early, derated)

The budgets count from the register nearest the mean clock arrival. The
rows' trees came out up to 57 ps apart, with row 1 the latest::

    row            registers      min     mean      max    slice_l    slice_r     skew
    clk_tap_row0     2604    717.5    726.1    733.8      735.8      736.3     18.8
    clk_tap_row1     1841    767.8    782.8    794.4      743.0      746.6     51.5
    clk_tap_row2     1017    728.4    734.1    755.7      723.6      724.9     32.1
    clk_tap_row3     2082    698.0    712.0    725.5      721.0      724.4     27.5

so the fabric port registers of row 0 sat 13 ps ahead of the mean. The tree
builder balances the registers under each tap but not one tap against
another. Row 1 is late as a whole, gated or not: its first tree level is a
single BUFx4 over 1,839 registers and the two mesh SRAMs.

Three changes followed, each checked on a copy of the top's layout before it
went into the flow:

- ``flow/scripts/top_tap_balance.tcl``, after the tree step: each tap whose
  mean register arrival is more than 8 ps ahead of the latest gets repeaters
  (``BUFx16f``) in front of it, one at a time. Run 9 took 2, 0, 2 and 2.
  The placement estimates put the rows within 9 ps; after routing and
  extraction rows 0 and 3 still read about 25 ps ahead of rows 1 and 2, so
  the estimates at the tree step leave that much unbalanced.
- The routed repair asked 30 ps of hold. That put hold buffers on 8,687
  endpoints, lost setup (-7.9 ps) and was undone, so the top reached its
  final step with no routed repair at all. It now asks 12 ps, and its round
  is kept (setup +5.8 ps and hold +12.2 ps on its own parasitics).
- The final ECO on exact parasitics (``flow/scripts/top_hold_eco.tcl``) now
  repairs setup ahead of hold. It took setup from -1.9 ps to +3.9 ps.

A trial that gave the tree step estimates from the extraction rules balanced
the rows on other figures, but the repair after the tree then worked on the
same estimates and the routed top missed setup by 114 ps. It was not kept.

==========================  ===================  ===================
top, flow's own reports     before (run 9 first)  after (run 9)
==========================  ===================  ===================
setup at SS                 -16.9 ps             +4.2 ps
TNS at SS                   -0.40 ns             0
hold at FF                  +20.0 ps             +3.4 ps
row means at SS (ps)        726, 783, 734, 712   757, 780, 780, 752
router markers              0                    0
==========================  ===================  ===================

The hold figure at FF is a func-mode path to ``scan_out[66]``; the fabric
inputs' hold is +12.1 ps.

Slice bench
-----------

The slice's mutant score was 25 of 30 against 26 in its last three runs.
One survivor, ``slot_bottom + 2'd1`` with bit 0 stuck at 0 in the corner
walk, shows first when mesh cell row 3 starts, in band 36, about 829,000
cycles after frame start, and the top-level runs stop within the first bands.
``tb/warp_slice_tb.sv``
plays the spine for one slice (vertex rows with credits, fills in request
order with a short fabric latency, grants and stops) and checks every tile
request and every pixel of bands 0 to 37 against the bench package's
reference. It is an extra bench of the slice's sign-off configuration, with
two runs of about 7 s each (left eye with the lens mesh, and right eye strip 3
with a 1.1x aliasing mesh). On a copy of the RTL with the mutant in place
both runs fail in band 36::

    BENCH FAIL [lens] at 754360.011 ns: request 4869: tile (11, 49) entry 11 block 11,
      expected tile (8, 52) entry 32 block 8 (band 36 column 0)

It also caught control mutant 97 (the reset value of the directory's box
number) through the ``treq_block`` check. The other four survivors change no
slice port under inputs the specification allows, as listed before. Note that
sign-off counts an extra bench for the mutant and coverage bars but not at a
release: by the top-level bench alone the slice's score stays at 25 of 30
(83.3%).

Slice whole run 4
-----------------

On the slice of run 9, at 176f830, from 04:03 to 04:29::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 76 of the die's 378 windows; --seed draws others
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
    SIGNOFF PASS warp_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=====================  ======================  ======================
slice                  whole run 3 (run 6)     whole run 4 (run 9)
=====================  ======================  ======================
verdict                SIGNOFF OPEN            SIGNOFF PASS
setup at SS            +24.8 ps                +24.4 ps
hold                   +8.7 ps                 +13.2 ps
drop VDD / VSS         0.69% / 0.55%           0.55% / 0.47%
power                  50.97 mW                50.56 mW
mutants                25 of 30, 19 of 20      26 of 30, 20 of 20
lines / branches       99.4% / 98.8%           100% / 99.5%
synthesized cells      40,215                  40,734
=====================  ======================  ======================

Coverage by the top-level bench alone is 99.4% of lines and 98.8% of
branches. The synthesized cell count differs from run 6 with the same RTL and
scripts. We have not found why; the layout, its checks and the sign-off all
come from the new netlist.

Own checks on run 9
-------------------

- ``make check-layout``: both levels pass (slice utilization 52.8%, aspect
  1.99, SLVT 10.9% of cells; top SLVT 12.5%).
- ``make scan-shift``: 69 of 69 chains, 123,361 flops.
- ``make reset-x``: 7 of 7 control outputs known after reset, on the netlist.
- Flat run 5 (``make flat-timing``, the flow's SPEF files): every slice port
  group met in all eight contexts at SS and FF in func and shift; the worst
  figures are the slice's own setup at +7.1 ps (SS) and the top's own hold at
  +6.4 ps (FF).

Top whole runs 4 and 5
----------------------

The corrected command (1.6d) was to be tried again on the ``tool:`` row for
``M4.W.3``. A DRC-only run of the top found no ``M4.W.3`` marker in its first
89 windows, 36 of them over the slices, so we took the row off and started
whole run 4 at 5d8c6ce. That sample was not fair: the deck ran on all 770
windows and found the same markers as before::

    FAIL  drc          3 of 4 items passed, 3584 s
            fail rule/M4.W.3: 9590 of 'M4 vertical width may not be an even integer
            multiple of its minimum width' at (49.01, 244.66) in skoll_warp ...
    SIGNOFF FAIL skoll_warp (not signed off): 28 passed; failed: drc

``make check-nested-pins`` puts every one of them on the M4 supply pins of the
``fakeram_256x128`` banks in the eight slice placements, and its spoiled run
fails::

    M4.W.3: 9590 markers, 9590 on M4 pins of fakeram_256x128 in 8 warp_slice placements, 0 elsewhere
    PASS

The row went back on the pending list (90dcdbe) and whole run 5 repeated the
top on the same layout, from 05:46 to 06:35::

    OPEN  drc          3 of 4 items passed, 2881 s
            fail rule/M4.W.3: 9590 of 'M4 vertical width may not be an even integer
            multiple of its minimum width' ... [open: ...]
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN skoll_warp (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

Runs 4 and 5 gave the same figures:

=====================  ======================  ======================
top                    whole run 3 (run 8)     whole runs 4, 5 (run 9)
=====================  ======================  ======================
setup at SS            +9.9 ps                 +4.8 ps
hold at FF             +12.4 ps                +8.3 ps
port register skew     n/a                     17.5 ps (limit 45.5)
drop VDD / VSS         1.10% / 1.35%           1.10% / 1.36%
power                  442.8 mW                438.4 mW
mutants                28 of 30, 18 of 20      28 of 30, 18 of 20
lines / branches       n/a                     99.3% / 98.8%
levels                 open (slice open)       pass
DRC                    M4.W.3 (tool row)       M4.W.3, 9,590 (tool row)
cell area              8,114 um2               7,067 um2
=====================  ======================  ======================

The worst setup path is ``fab_rsp_valid`` to the request arbiter's tag
registers, the path that the final ECO repaired; the worst hold at FF is
``fab_req_ready`` to ``u_req_arb.fab_req_valid`` at +8.3 ps. The top's cells
take 13% less area than on run 8, since the routed repair no longer strings
hold buffers for a 30 ps margin.

Not run this round: ``make signoff`` as one command. Its steps were run one
by one on run 9 (``make all``, both whole sign-off runs, ``make check-layout``,
``make check-nested-pins`` and its spoiled run, ``make scan-shift``,
``make reset-x``, ``make flat-timing``, ``make latency``, and
``make frame-end`` at 7a93547). The frame-end run passed in 37.2 minutes::

    frame 1: 8341794 cycles, 16588800 pixels in order, 2903040 values checked
    frame 2: 8341764 cycles, 16588800 pixels in order, 2903040 values checked
    FRAME END PASS

Its two spoiled runs (``make frame-end-spoiled`` with a wrong FRAME_COUNT, or
frame 2 told of buffers that were never written) failed on the working files
before the bench was committed at 68a7e8b, and were not repeated.

The landing checks on a clean clone of 7a93547 with an empty HOME passed,
12 of 12, in 17.1 minutes (the top's bench and mutants 12.0).
