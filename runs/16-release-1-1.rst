Run 16: release 1.1 build from a fresh clone
============================================

Release 1.1 is 143b672. It carries the work since release 1.0: the check of
common path pessimism removal in every timing session and the tap trim over
every combination (run 13), the directed run with whole vertex rows (run 14),
the documents of the architecture review, and the committed top views of
this build. It was built with ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_CORES=14`` as one command, in a fresh clone with an empty build
folder, on 15 cores. ``make handoff`` is one of its steps. The release runs
(``signoff run --release``) of 1.1 were not made in this build's time; release
1.0's are in run 11.

First attempt: the top's committed views
----------------------------------------

The first attempt built 1fdefbb from 05:13, with ``SIGNOFF_CORES`` at 8, beside
the landing checks of the same commit. Synthesis, both layouts and the
hand-off views passed, and the slice layout came out identical to release
1.0's (DEF, database, netlist and SPEF byte for byte, GDS equal in content).
The slice's sign-off was SIGNOFF PASS, 29 checks passed. The top's sign-off
then failed its rebuilt check at once::

    FAIL  rebuilt      1 of 4 items passed, 2 s
            fail views/skoll_warp/skoll_warp_slow.lib: 1 entries differ from build/handoff/skoll_warp/skoll_warp_slow.lib: (its groups)

The tap trim change (6b7db5c) moves the top's clock latencies, so the top's
Liberty views moved with it, and they had not been written again into
``views/``. We stopped the attempt 25 minutes into the top's sign-off,
committed the views of this build (143b672) and started again from a fresh
clone. The latency monitors and the frame-end run of the first attempt had
passed beside it (two frames, 33,177,600 pixels in order, 61.2 min of run).

Release build at 143b672
------------------------

The build ran from 06:38 to 08:50 on 15 cores and passed 14 of its 15 steps.
Flat timing failed.

===================================  ======  ==========================================
step                                 min     result
===================================  ======  ==========================================
clean, synthesis                     0.9     slice 40,503 cells, top 18,500
slice layout                         3.3     identical to release 1.0's
top layout                           5.3     flow setup +18.5 ps, hold +12.2 ps, 0 markers
hand-off views                       1.1     every view of both levels, read back
slice sign-off                       31.8    SIGNOFF PASS
top sign-off                         85.0    SIGNOFF OPEN on drc alone, 85 min of DRC
floorplan and scan targets           0.3     PASS at both levels, spoiled copy caught
bank pins under the top's markers    0.1     PASS, 9,642 of 9,642 on bank pins
bank pins, spoiled markers           0.2     PASS, the check fails on them as it must
scan shift                           0.8     PASS, slice 8 of 8 chains, top 69 of 69
four-state reset                     0.1     PASS, RTL and netlist, 7 of 7 outputs
flat timing                          2.5     FAIL, the top's own hold at FF -0.6 ps
latency monitors                     beside  PASS, fill 8 cycles, output 5
two frames without a reset           beside  PASS, 33,177,600 pixels in order
===================================  ======  ==========================================

The slice starts at 52.7% utilization and 13.5% of its cells are SLVT, the
top 18.0%. The slice's chains hold 1,613 to 1,934 flops, the top's four
``clk`` chains 1,824 to 1,988 and its ``reg_clk`` chain 79.

The slice layout is that of release 1.0, byte for byte in DEF, database,
netlist and SPEF. The top layout differs by the tap trim alone, which put one
repeater into the taps of rows 0 and 3, and is identical to the first
attempt's.

Slice
-----

SIGNOFF PASS, 29 checks passed (frozen, antenna, levels, faults and record
not applicable).

==========================  ==============  ==============
figure                      release 1.0     release 1.1
==========================  ==============  ==============
setup at SS, func           +22.7 ps        +22.7 ps
hold at FF, func            +13.6 ps        +13.6 ps
clock latency at SS         268.6 ps        268.6 ps
port skew                   18.7 ps         18.7 ps
power (bench workload)      50.63 mW        50.75 mW
static drop                 0.55%           0.56%
cell area                   9,483.8 um2     9,483.8 um2
signal wire                 453,012 um      453,012 um
synthesized cells           40,503          40,503
coverage, top-level bench   99.4%, 99.0%    99.4%, 99.0%
coverage, both benches      not recorded    100%, 99.8%
mutants, top-level bench    26 of 30, 18    26 of 30, 19
                            of 20           of 20
mutants, both benches       27 of 30, 19    27 of 30, 19
                            of 20           of 20
bench, all runs             29.3 s          32.6 s
sustained rate              1.9012          1.9009
==========================  ==============  ==============

Power moved with the bench's activity, since the workload run's frame now
starts 567 cycles earlier (run 14). The survivors by the top-level bench
alone are 3, 19, 28, 31 and control mutant 101, each answered in the plan
review.

Top
---

SIGNOFF OPEN on one item, the DRC tool row of the pending list, tried again
with the command at 1.6d. It found the same 9,642 markers of M4.W.3 on 770 of
the die's 3,850 windows, and ``make check-nested-pins`` put every one on the
banks' M4 pins (PASS), while the same markers moved 0.2 um fail it::

    OPEN  drc          3 of 4 items passed, 5089 s
    SIGNOFF OPEN skoll_warp (not signed off): 29 passed; open: drc

==========================  ==============  ==============
figure                      release 1.0     release 1.1
==========================  ==============  ==============
setup at SS, func           +22.3 ps        +22.1 ps
hold at FF, func            +13.9 ps        +10.9 ps
clock latency at SS         691.7 ps        705.9 ps
port skew                   11.5 ps         10.3 ps
power (bench workload)      439.35 mW       440.76 mW
static drop                 1.00%, 1.39%    1.01%, 1.40%
cell area                   6,773.6 um2     6,776.4 um2
signal wire                 1,533,282 um    1,533,275 um
coverage                    99.3%, 98.9%    99.3%, 98.9%
mutants                     28 of 30, 18    29 of 30, 20
                            of 20           of 20
bench, all runs             25.9 s          28.5 s
==========================  ==============  ==============

The top's one survivor is mutant 8, answered in the plan review. The tap trim
put a repeater into rows 0 and 3 (run 13), so the rows' means at SS are
724.3, 738.8, 724.1 and 725.7 ps, a spread of 14.6 ps, against 17.1 ps in
release 1.0, and the port skew fell by 1.2 ps. Hold at FF lost 3.0 ps.

Flat timing
-----------

Flat timing of the whole hierarchy, with the eight slices' routed netlists
and SPEF, met every slice port group and the slices' own paths in all eight
contexts, but not the top's own hold at FF::

    func fast skoll_warp all internal hold -0.6 ps at u_req_arb.tag_body[23][2]$_DFFE_PP_/D
    shift fast skoll_warp all internal hold -0.6 ps at u_req_arb.tag_body[23][2]$_DFFE_PP_/D
    FAIL: 2 (2 negative slacks, 0 checks without a path, 0 unfinished runs)

In release 1.0 the same figure was +3.0 ps. The top alone reads +10.9 ps in
sign-off, so the flat context takes about 11 ps from this path, and the trim
moved the row 0 registers about 17 ps later. The final ECO repairs hold on
the top alone. The miss stands in the pending list (``flat_timing``), and the
next step is to repair it on the routed top.

Not run or not met
------------------

- The release runs (``signoff run --release``) of 1.1 were not made.
- Flat timing fails by 0.6 ps of hold at FF, so this build is not signed off
  and is not a release that integration can take as it stands.
- The top's DRC keeps the 770 windows of its whole runs; no further seed was
  run on it.
- The first attempt's top sign-off was stopped after its rebuilt check
  failed.

