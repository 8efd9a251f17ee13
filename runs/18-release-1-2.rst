Run 18: release 1.2
===================

Release 1.2 changes two things. The slice grid's vias onto the banks' M4
supply pins now give each cut an M4 pad of its own, legal without the banks'
layout, so that the top's DRC can pass. And the twelve flops of the top that
clear asynchronously are now on scan chains, so that every flop of both
levels is. The slice RTL and netlist are unchanged; the top RTL changes for
the scan muxes alone.

Bank vias
---------

The grid connects each bank's M4 supply bars (96 nm tall) to the M5 straps
(216 nm wide) through the kit's rule ``M5_M4widePWR0p864``: two strap-wide
cuts, 24 nm tall and 34 nm apart, under one M4 pad as tall as the pin. The
bank has no layout, so wherever its pins are not drawn the pad stands alone,
and 96 nm is an even multiple of M4's 24 nm minimum width (rule M4.W.3).

A single pad of 24 nm or 72 nm cannot hold both cuts, which need 82 nm, and
a cut narrower than the strap breaks V4.M5.AUX.2, which asks for V4 as wide as
M5. After ``pdngen`` the grid script therefore replaces each of the 5,476
vias over a bank by one with the same two cuts at the same places and the
same M5, and with an M4 pad under each cut, 24 nm tall and 12 nm longer than
the cut at each end, so that M4 encloses the cut on two opposite sides as the
kit's own ``VIA45`` does. Both pads lie inside the pin, 34 nm apart. The
slice's netlist came out byte for byte the same, its SPEF moved slightly
with the router's view of the new pads, and its timing views by 0.01 ps.

The flow's deck over the bank areas (``make drc-banks-warp_slice``) on the new
GDS, with the allowed rules of the release build's slice sign-off run::

    8 pieces judged, 80 of sign-off's 378 windows wholly inside them
      M4.S.5: 82 (allowed, beside)
      M5.S.5: 147 (allowed, beside)
      M5.S.5: 42 (allowed, over a bank)
      V5.M6.AUX.2: 4 (allowed, beside)
      V5.M6.AUX.2: 25 (allowed, over a bank)
    PASS

M4.W.3 is gone (16 markers on bank pins in run 15). Markers of two rules are
left over the bank outlines, 67 in all: M5.S.5 (short parallel runs of
signal wires on adjacent M5 tracks over the banks) and V5.M6.AUX.2 (on some
of the grid's M5-to-M6 vias). Both are rules that sign-off's slice runs list
as broken by stock blocks too, and both stood at the same counts in run 15
(189 and 29 in and beside the areas, against 189 and 29 now), so they were
not taken up here. The check now rejects M4.W.3 everywhere and reports the
markers over a bank apart from those beside it.

``make check-nested-pins`` now fails on any M4.W.3 marker on a bank pin. On
the top's whole run of release 1.1 it fails, as it must::

    M4.W.3: 9642 markers, 9642 on M4 pins of fakeram_256x128 in 8 warp_slice placements, 0 elsewhere
    FAIL

Its spoiled run plants eight markers on bank pins of the new build and must
fail on them.

Every flop on a chain
---------------------

ASAP7 has no scan flop with an asynchronous clear, so the twelve flops that
clear asynchronously (the two stages of the four reset synchronizers and the
port flops of ``fab_req_valid``, ``fab_rsp_ready``, ``pix_l_valid`` and
``pix_r_valid``) had stayed off the chains. Each is now a ``scan_clear_dff``:
a scan mux ahead of the data input, selected by ``scan_en``, and a clear that
``test_mode`` holds inactive in shift and capture. The synchronizers keep their
bypass, so in test mode ``rst_n`` and ``reg_rst_n`` still reach the logic that
they reset. Until the stitch the muxes take ``scan_in[64]`` (``clk``) or
``scan_in[68]`` (``reg_clk``), and the stitch moves each to its place in a
chain of its clock, by location, like any other flop.

Three results of synthesis and one of layout called for kept kit cells in
the RTL, each found in a layout run:

- With every mux on the same chain input, synthesis shared one gate of
  ``scan_in[64] & scan_en`` among several flops, so no flop had a scan input of
  its own. A kept buffer (``u_scan_input``) ahead of each mux's scan input fixes
  that, and the stitch finds the mux by it.
- Synthesis built the synchronizers' bypass mux (``test_mode ? rst_in_n :
  stage2``) as an OA222 with the consensus term of the raw reset and the stage,
  a path from ``rst_n`` into the reset pipe that ``test_mode`` at 0 does not
  stop, which timing then read at -801 ps after placement. The bypass is now a
  kept AO22.
- Synthesis shared one OR gate of ``rst_n | test_mode`` among the clears of
  the synchronizers at both ends of the spine, so the reset ran from the north
  port to the gate and back to the south: -641 ps at the clock tree. Each flop
  now has its own kept gate (``u_clear_hold``).
- The placer then put the south synchronizer's clear gates at the north end,
  near both of their inputs, and the gates' outputs ran the length of the spine
  on low layers: -117 ps in the final step. The reset layer hook gives those
  outputs M6-M7, as it gives ``rst_n``, and the worst reset path meets with room
  to spare.

The final hold ECO also stopped once on a gap beside an RVT clock gate that
no filler of the design fitted; it now fills from the whole filler list.

The stitch took four ``clk`` chains of 1,885 flops and a ``reg_clk`` chain of
81; after the reorder by clock leaf the ``clk`` chains hold 1,914, 1,877,
1,916 and 1,833 flops. The scan shift simulation now traces a chain through a
scan mux by the gate functions of its cells, fails on any flop off every
chain, and shifts with both resets asserted, so that it shows ``test_mode``
holding the clears. On the routed netlists of this build::

    skoll_warp: 7621 flops, 12 of them behind a scan mux, 7621 on chains
    resets asserted during shift: rst_n at 0, reg_rst_n at 0
    SCAN PASS skoll_warp: 69 of 69 chains pass, 123373 flops, 150419 bits compared

On the release 1.1 netlists it fails and names the twelve flops. A spoiled
copy that connects one muxed flop's clear to ``rst_n`` fails on that chain
alone (``SPOIL CAUGHT: chains 65 fail and no other``).

Release build at b52f422
------------------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=14`` ran as one command in
a fresh clone of b52f422 with an empty build folder, from 16:57, on cores that
the landing checks, the flow's deck in pieces and two scratch bench runs
shared with it. Two earlier starts of the same build were stopped: the first
at the slice's sign-off run, whose coverage, gate-level and mutant benches
build the spine around the slice and stopped on the spine's kit cells (fixed
by ``tb/spine_cells.v``), and the second on the floorplan check, which missed
its own spoiled copy, since the slice's first special route is no longer an
M4 via, and counted the muxed flops as off the chains (fixed in the check).

All 15 steps passed, from 16:57 to 19:34.

===================================  ======  ==========================================
step                                 min     result
===================================  ======  ==========================================
clean, synthesis                     1.4     slice 40,503 cells, top 18,479
slice layout                         5.7     netlist as release 1.1's, new bank vias
top layout                           8.6     flow setup +5.1 ps, hold +23.9 ps at SS
hand-off views                       1.8     every view of both levels, read back
slice sign-off                       37.9    SIGNOFF PASS
top sign-off                         94.7    SIGNOFF PASS, 95 min of DRC
floorplan and scan targets           0.4     PASS at both levels, spoiled copy caught
bank pins under the top's markers    0.1     PASS, no M4.W.3 marker at all
bank pins, spoiled markers           0.1     PASS, the check fails on 8 planted markers
scan shift                           1.1     PASS, slice 8 of 8 chains, top 69 of 69
four-state reset                     0.2     PASS, RTL and netlist, 7 of 7 outputs
flat timing                          4.0     PASS in all eight contexts
latency monitors                     beside  PASS, fill 8 cycles, output 5
two frames without a reset           beside  PASS, 33,177,600 pixels in order, 74.8 min
===================================  ======  ==========================================

The slice's DEF, netlist and SPEF and the top's DEF and netlist equal those of
the scratch build in the working tree byte for byte, and both GDS files equal
theirs shape for shape, so the flow's deck in pieces, run on the scratch
build's GDS, judged the release layouts.

Slice
-----

SIGNOFF PASS, 29 checks passed (frozen, antenna, levels, faults and record not
applicable). The slice's netlist is unchanged, so its figures are run 17's
but for the bench and the mutants, which ran with the new top-level bench.

==========================  ==============  ==============
figure                      run 17          run 18
==========================  ==============  ==============
setup at SS, func           +22.7 ps        +22.7 ps
hold at FF, func            +13.6 ps        +13.6 ps
power (bench workload)      50.75 mW        50.75 mW
static drop, VDD and VSS    0.56%, 0.56%    0.56%, 0.56%
grid check                  7 of 7          7 of 7
coverage, lines, branches   100%, 99.8%     100%, 99.75%
mutants, top-level bench    26 of 30, 19    26 of 30, 19
                            of 20           of 20
mutants, both benches       27 of 30, 19    27 of 30, 19
                            of 20           of 20
bench, all runs             37.4 s          38.7 s
DRC, judged markers         0               0
==========================  ==============  ==============

The grid check found both nets fed and no pin or shape cut off, and the
static drop stayed at 3.9 mV on each rail, the worst at the same cell, so
the vias' smaller M4 pads cost nothing that sign-off measures.

Top
---

SIGNOFF PASS, 30 checks passed (frozen, antenna, faults and record not
applicable). DRC ran on 770 of the die's 3,850 windows and judged no marker;
542,215 markers of 17 rules that stock blocks break too were not judged. The
run notes that nothing fails under the M4.W.3 row, which has left the pending
list::

    PASS  drc          3 of 3 items passed, 5675 s
        note: nothing fails under the pending row skoll_warp:drc:rule/M4.W.3 in signoff 1.6d: remove the row if its fault is mended
    SIGNOFF PASS skoll_warp: 30 passed; not applicable: frozen, antenna, faults, record

==========================  ==============  ==============
figure                      run 17          run 18
==========================  ==============  ==============
setup at SS, func           +14.6 ps        +8.3 ps
hold at FF, func            +14.0 ps        +13.8 ps
recovery at SS, worst       not recorded    +170 ps
power (bench workload)      440.75 mW       440.90 mW
static drop, VDD and VSS    1.01%, 1.40%    1.06%, 1.44%
clock latency at SS         705.8 ps        708.4 ps
port register skew          10.3 ps         14.3 ps
coverage, lines, branches   99.3%, 98.9%    99.3%, 98.8%
mutants                     29 of 30, 20    27 of 30, 20
                            of 20           of 20
bench, all runs             42.5 s          34.1 s
cells                       18,500          18,479
SLVT share                  17.9%           21.6%
DRC, judged markers         9,642           0
==========================  ==============  ==============

The worst setup path is still a fabric request input into ``tag_body``
(``fab_req_ready`` to ``u_req_arb.tag_body[11][2]``), 6.3 ps worse than in run
17: the request valid's flop now has its scan mux and clear gate on the same
first stages. The worst recovery path is the reset's run to the south
synchronizer, +170 ps.

The mutants' survivors are 7 (the left vertex broadcaster's credit read,
seen only at band 12, as before), 15 (``u_rst_sync.stage2`` without its
asynchronous clear) and 17 (``~test_mode`` stuck at 1 in the pixel
synchronizer's bypass). Survivor 15 only moves the internal reset's assertion
one edge later: the port flops have synchronizers of their own and ``rst_n``
is held at least 48 cycles, so no port shows it. Survivor 17 sits where the
bypass feeds only the collectors' clears, which ``test_mode`` itself holds
inactive, so no run can tell it apart. The bench's new run ``test_reset``
shows the bypass of ``u_rst_sync`` carrying ``rst_n`` in test mode and fails on
a bypass whose func term ``test_mode`` does not gate, which the ``resets`` run
also catches; it kills no survivor.

Flat timing met every slice port group in all eight contexts. The worst
margins of a port group are +255.8 ps of setup (fill in, r0) and +27.3 ps of
hold (px out, l1, at FF). The slices' own setup is +17.4 ps and the top's own
hold at FF +7.6 ps (+8.4 ps in run 17). The Slice port budgets note has the
tables by context.

DRC windows
-----------

The flow's deck ran over pieces of the release layouts side by side, each cut
with 1 um of halo, and judged the markers inside each piece against the rules
that sign-off's runs list as broken by stock blocks.

- Slice: the eight bank areas (80 windows) and 90 blocks of two by two windows
  over the rest of the die (348 windows). Every rule found is one that stock
  blocks break, but LIG.LISD.S.7 (96 markers in standard cells beside the
  bank pairs), which the slice's sign-off runs never drew and the top's list
  as stock; the rest pieces were judged again against both release runs'
  lists (``--judge-only``) and pass. With sign-off's whole run (76 windows), all 378
  windows have been judged, 76 (20.1%) by sign-off alone. ``runs/18-slice-drc-windows.csv``
  lists each window with what judged it (generated by ``tests/drc_windows.py
  --union-out``).
- Top: 224 blocks of four by four windows beside the spine, over the slices
  and their channels, with the slices' own layout left out (2,860 windows,
  74.3%). They found V5.M6.AUX.2, V6.M7.AUX.2 and V7.M8.AUX.2 alone, all
  stock rules. The 84 pieces on the spine hold cells and take far longer. The
  first seven, at the spine's west columns from the south end up (112
  windows), found only stock rules and pass, which brings the windows judged
  by the flow's deck to 2,972 (77.2%). ``tests/drc_windows.py`` could not
  place the top's sign-off windows (two of them map to the same window by
  their small shapes), so the union with sign-off's 770 windows is not
  counted; it lies between 77.2% and 97.2%.

Release runs
------------

The slice's release run (``signoff run signoff/warp_slice.toml --release``)
followed on the same build folder, 19:48 to 20:25, and is SIGNOFF PASS with 30
checks passed and the record check 16 of 16. By the top-level bench alone,
as a release binds, its mutants are 26 of 30 and 19 of 20 and its coverage
99.4% of lines and 99.0% of branches; the bench took 36.7 s. The top's
release run, with its 95 minutes of DRC, did not fit in the session.

Not run or not met
------------------

- The top's release run (``signoff run signoff/skoll_warp.toml --release``) on
  this build, the next step.
- The flow's deck on the top's spine, but for its first seven pieces (112 of
  its 990 windows). Two further batches of seven were stopped at the end of
  the session with nine pieces done, which are not counted.
- The union of the top's windows with sign-off's.
- The 67 markers of M5.S.5 and V5.M6.AUX.2 over the slice's bank outlines,
  stock rules, as in run 15.
- Three mutants survive at the top; the bars pass.
