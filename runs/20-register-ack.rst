Run 20: the register port's acknowledge held to reg_clk edges
=============================================================

Run 19's handshake cleared ``csr_ack`` at the very instant ``rst_n`` was
asserted. Asserted inside the ``reg_clk`` cycle after ``csr_ack`` rose, the
reset cut the acknowledge before a requester on ``reg_clk`` could sample it,
while the port had already counted the access as answered at the edge where
``csr_ack`` rose. ``port_start`` then stayed 0 for as long as ``csr_req`` was
held, nothing could raise ``csr_ack`` again, and the port hung until
``reg_rst_n``. It happens for reads and writes alike, for about one reset in
ten that meets an access. No bench run showed it, because the register driver
took the acknowledge from the rise of ``csr_ack`` as an event.

Fix
---

Commit 3ed0c4c changes ``spine_csr`` and the input of one reset synchronizer:

- ``csr_ack`` is a ``scan_clear_dff`` on ``reg_clk`` that only ``reg_rst_n``
  clears at once (through ``u_reg_rst_sync``).
- The fifth ``reset_sync`` on ``reg_clk`` (``u_ack_rst_sync``) now takes
  ``rst_n`` alone. Its output, ``clk_side_up``, gates the whole next state of
  ``csr_ack``, so ``csr_ack`` rises at no edge after the assertion and is 0
  from the first edge after it, also while ``csr_req`` is held. A ``csr_ack``
  that rose is still 1 at the next edge, since nothing clears it between
  edges.
- The record of an answered access (``port_req`` falls, ``acked`` rises) is
  taken from ``csr_ack`` itself at the next edge. ``csr_ack`` is the only flop
  that samples ``clk_side_up``, so an assertion inside the setup window of an
  edge may leave ``csr_ack`` at either value, and the record follows whichever
  it took.
- ``clk_side_up`` is released two ``reg_clk`` edges after ``rst_n``. An
  acknowledge from before the reset has left the acknowledge synchronizer by
  then, and the request of an access acknowledged just before the assertion
  has fallen, because ``rst_n`` lasts at least 48 ``clk`` cycles (the
  derivation in the specification, Resets, is unchanged).

The number of flops that clear asynchronously (fifteen) and of reset
synchronizers (five) is unchanged. The crossing check passes with the two
waiver reasons rewritten for the mended handshake.

Tests
-----

The top bench's register driver, which every run uses, now reads ``csr_ack``
and ``csr_rdata`` at rising edges of ``reg_clk``, as a requester on ``reg_clk``
does. The clock generator copies both just before it raises ``reg_clk``, so
every reader gets the value that a flop on ``reg_clk`` takes, also in the
netlists, where the clock reaches the flops through buffers. The shared
monitor counts acknowledges at the same edges.

The ``register_resets`` run (``+test=register_resets +seed=9``, ``reg_clk`` at
10 ns) gains a case that goes through the driver: ``rst_n`` falls at 12 points
from 0.1 to 9.9 ns after ``csr_ack`` rises (0.9 ns steps, 8.2 ns among them),
in writes of ``CTRL.ENABLE`` and ``BASE_L_LO`` and reads of ID and of
``BASE_R_LO`` written just before, 48 points with resets of 48 to 80 cycles.
Each point checks one acknowledge, seen at the edge after the rise, the read
data, an ID read after the release (a late repeat would answer it), and the
registers' reset values (``CTRL`` 0, ``STATUS`` only ``DRAIN``, so no frame
runs). The run's monitor now checks that a ``csr_ack`` that rose is still 1
at the next rising edge, and that ``csr_ack`` is 0 at every edge from the first
rising edge after ``rst_n`` falls until it rises again after the release. The
sweep over a whole access and the requester-hold points are kept, with the
same checks read at rising edges.

============================  ==============================================================
RTL (seed 9)                  result of the run
============================  ==============================================================
before 3ed0c4c                FAIL at 20313.217 ns: no csr_ack at a rising edge of reg_clk
                              for the write of 004 in 2000 cycles from 308.217 ns
3ed0c4c                       PASS, 52,726 cycles
hold term not stopped by      FAIL at 628.217 ns: write of CTRL by the driver, rst_n 0.100 ns
rst_n (scratch variant)       after csr_ack rose for 76 cycles: csr_ack 1 at a falling edge
                              of reg_clk after the first rising edge after rst_n fell
csr_ack not stopped from      FAIL with the same message; its caught-read case alone: csr_ack
rising (scratch variant)      rose while rst_n is asserted, the read of BASE_L_LO gives
                              e6452220, expected 00000000
port_req kept while           FAIL: ID reads 00000000, expected 53570001; CTRL reads
clk_side_up is low            00000001, expected 00000000
(scratch variant)
============================  ==============================================================

On the RTL before 3ed0c4c the ``resets`` run also waits out its time-out.
Seeds 1 to 8 of ``register_resets`` and seeds 11 and 12 of ``resets`` and
``traffic_resets`` pass on 3ed0c4c. The run now simulates about twice as many
cycles as in run 19 and took 4.6 s alone.

Build and sign-off
------------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=14`` ran at abda0a2 as one
command in a fresh clone with an empty build folder, from 11:28 to 12:57. All
15 steps passed. For its first half a partial top run on the working tree's
identical build (the same DEF and netlists byte for byte) ran beside it, so
the step times are longer than in run 19.

===================================  ======  ==========================================
step                                 min     result
===================================  ======  ==========================================
clean, synthesis                     0.6     slice 40,503 cells, top 18,639
slice layout                         3.2     netlist, DEF and views as release 1.2's
top layout                           4.5     flow setup +14.6 ps at SS, hold +14.2 ps at FF
hand-off views                       0.9     every view of both levels, read back
slice sign-off                       28.2    SIGNOFF PASS
top sign-off                         48.8    SIGNOFF PASS
floorplan and scan targets           0.2     PASS at both levels
bank pins under the top's markers    0.0     PASS, no M4.W.3 marker at all
bank pins, spoiled markers           0.0     PASS, the check fails on 8 planted markers
scan shift                           0.5     PASS, slice 8 of 8 chains, top 69 of 69
four-state reset                     0.1     PASS, RTL and netlist, 7 of 7 outputs
flat timing                          1.8     PASS in all eight contexts
latency monitors                     beside  PASS, fill 8 cycles, output 5
two frames without a reset           beside  PASS, 86.4 min
===================================  ======  ==========================================

Slice
-----

SIGNOFF PASS, 29 checks passed (frozen, antenna, levels, faults and record not
applicable). The slice's RTL, netlist and layout are release 1.2's; its bench
builds the top around it, so only the bench figures move.

==========================  ==============  ==============
figure                      run 19          run 20
==========================  ==============  ==============
setup at SS, func           +22.7 ps        +22.7 ps
hold at FF, func            +13.6 ps        +13.6 ps
power (bench workload)      51.05 mW        50.83 mW
static drop, VDD and VSS    0.58%           0.56%
mutants                     27 of 30        27 of 30
control mutants             19 of 20        18 of 20
coverage, lines, branches   100%, 99.75%    100%, 99.75%
bench time                  22.5 s          22.1 s
==========================  ==============  ==============

The control draw now leaves mutant 95 (``warp_block_walk.sv:35``, bit 6 of the
corner walk's next column inverted), which neither bench caught. The fault
flips the bit at every edge, and the corner pass reads the column only at a
box handoff. With frame start 200 cycles after reset, as in every slice bench
run, each handoff falls at an edge where the column reads true, and the
top-level bench's frame starts in this build hide it too. Started one cycle
later, the lens frame fails in band 0 (request 46 asks for tile (10, 24),
expected (22, 18), at column 26), because column 25 reads as 89 and the band
wraps early. Commit 3f357be adds a third slice bench run with frame start at
201 cycles (``+test=lens +strip=1 +bands=4 +quiet=201 +seed=3``, about 1 s),
which fails on mutant 95 and passes without it. The slice's
``signoff run --only lock,design,bench,coverage,mutants`` at 3f357be then
passed with all ten bench runs, mutants 27 of 30 and 19 of 20 in control logic
(survivors 19, 28, 31 and 101, those of the plan review's table), coverage
100% and 99.75%, and a bench time of 23.5 s.

Top
---

SIGNOFF PASS, 30 checks passed (frozen, antenna, faults and record not
applicable). DRC ran on 770 of the 3,850 windows and judged no marker.

==========================  ==============  ==============
figure                      run 19          run 20
==========================  ==============  ==============
cells (synthesis)           18,605          18,639
registers                   7,624           7,624
setup at SS, func           +14.0 ps        +18.0 ps
hold at FF, func            +14.0 ps        +14.0 ps
clock latency at SS         684.3 ps        684.3 ps
port skew                   7.9 ps          16.7 ps
power (bench workload)      444.01 mW       441.63 mW
static drop, VDD / VSS      1.03% / 1.37%   1.14% / 1.51%
SLVT share (routed)         15.3%           16.0%
mutants                     27 of 30        27 of 30
control mutants             20 of 20        20 of 20
coverage, lines, branches   99.28%, 98.77%  99.28%, 98.77%
sustained rate, 200 cycles  1.9142          1.9134
bench time                  19.7 s          24.4 s
DRC judged markers          0               0
==========================  ==============  ==============

Lines of the top's sign-off report:

::

    PASS  crossings    6 of 6 items passed, 95 s
    PASS  slack        42 of 42 items passed, 217 s
    PASS  mutants      2 of 2 items passed, 971 s
    PASS  ir           2 of 2 items passed, 1039 s
    PASS  drc          3 of 3 items passed, 2922 s
    SIGNOFF PASS skoll_warp: 30 passed; not applicable: frozen, antenna, faults, record
    slack | setup/func/SS | 0.017959 ns (at least 0), fab_req_ready to u_req_arb.tag_body[27][8]$_DFFE_PP_/D
    slack | hold/func/FF | 0.013983 ns (at least 0), u_collect_r.in_avail[3]$_SDFF_PP0_/QN to u_collect_r.last_granted[1]$_SDFFE_PP0P_/SI
    ir | drop/VSS | 1.5124 % (at most 1.7), 10.6 mV at clkbuf_7_4__f_clk_tap_row3 (164.592, 20.52)

The worst setup path is now ``fab_req_ready`` into
``u_req_arb.tag_body[27][8]``, and the worst hold path at FF a scan hop inside
the right collector (``u_collect_r.in_avail[3]`` to
``u_collect_r.last_granted[1]``). The three surviving mutants are those of
run 19. The layout is new from synthesis, so the drop and the port skew
moved with the placement (the skew limit is 45.5 ps, the top's drop share
1.7%).

Flat timing met in all eight contexts: the worst port group margins are
+231.2 ps of setup (fill in, l2) and +30.3 ps of hold (scan in, r0, at FF), the
slices' own setup +17.4 ps and the top's own hold at FF +12.6 ps. The Slice
port budgets note has the tables by context.

The crossing check passes: 151 crossings, each of a listed scheme with its
structure, under the two rewritten reasons.

Release runs
------------

Both release runs followed on the same build folder at abda0a2, one at a
time, each with its own output folder.

- Slice (``signoff run signoff/warp_slice.toml --release``), 12:57 to 13:16:
  SIGNOFF PASS, 30 checks, record 16 of 16. By the top-level bench alone, as
  a release binds, its mutants are 26 of 30 and 18 of 20 in control logic,
  coverage 99.4% of lines and 99.0% of branches. The slice bench's new run
  came later (3f357be) and counts for no release bar.
- Top (``signoff run signoff/skoll_warp.toml --release``), 13:16 to 14:03:
  SIGNOFF PASS, 31 checks, record 17 of 17, mutants 27 of 30 and 20 of 20,
  coverage 99.3% of lines and 98.8% of branches, DRC on the same 770 windows
  with no judged marker. A continuous-integration run (``.ci/run`` on a fresh
  clone of 3f357be with an empty HOME, 12 of 12 in 16.0 min) ran beside its
  DRC.

DRC windows
-----------

Sign-off's whole top run judged its 770 windows of this layout with no
marker. The flow's deck then ran over pieces of this layout on the release
clone's build, after the release runs and alone (``make drc-sides-skoll_warp
drc-spine-skoll_warp DECK_JOBS=13``), and judged the markers inside each piece
against the rules that both whole runs of this build list as broken by stock
blocks:

- 224 blocks of four by four windows beside the spine, with the slices' own
  layout left out (2,860 windows), in 1.8 min: only V5.M6.AUX.2 (48),
  V6.M7.AUX.2 (5,999) and V7.M8.AUX.2 (31,794), PASS.
- All 84 blocks on the spine (990 windows), 14:07 to 15:02: markers of 17
  stock rules, most of them V7.M8.AUX.2 (11,109), M4.S.5 (5,680) and M5.S.5
  (3,398), PASS.

So the flow's deck has judged all 3,850 of the top's windows on this layout
too. The slice's layout is unchanged, so its 378 windows stay judged by run
18's pieces (``runs/18-slice-drc-windows.csv``).

Not run or not met
------------------

- The union count of the top's windows with sign-off's
  (``tests/drc_windows.py`` still cannot place the top's sign-off windows).
- The 67 markers of M5.S.5 and V5.M6.AUX.2 over the slice's bank outlines,
  stock rules, as in runs 15, 18 and 19 (the slice layout is unchanged).
- Three mutants survive at the top; the bars pass.
- The rule holds for ``rst_n`` asserted outside the setup window of a
  ``reg_clk`` edge. Inside it, ``csr_ack`` may go metastable for part of that
  cycle, and the port's record follows the value it settles to. The bench
  keeps ``rst_n`` at least 1 ps from an edge.
- The ``register_resets`` run judges that an acknowledge after a release
  answers an access done after it by the data read back, not by its time.
- The whole runs ran once. Gate-level simulation of the new bench ran only in
  them (14 of 14 at the slice, 18 of 18 at the top).
