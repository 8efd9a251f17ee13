Run 17: release 1.1 at 1c894a8
==============================

Release 1.1 is 1c894a8. Against the first release 1.1 build (143b672, run 16)
it changes the top's final hold repair alone, which gives the ``clk`` input
ports more hold margin so that flat timing meets, and the top's committed
Liberty views that moved with it. The slice is unchanged. The build was made
with ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=14`` as one command,
in a fresh clone with an empty build folder, on 15 cores, from 09:41 to
12:10. ``make handoff`` is one of its steps. The release runs
(``signoff run --release``) followed on the same build folder, one at a time:
the slice's SIGNOFF PASS, the top's SIGNOFF FAIL on the DRC tool row alone.

Flat hold at the fabric inputs
------------------------------

Release 1.1's first build (143b672, run 16) met every slice port group flat,
but read the top's own hold at FF at -0.6 ps, on the path from
``fab_req_ready`` to ``u_req_arb.tag_body[23][2]``, where the top alone reads
+12.2 ps on the flow's parasitics. The two reports of that path differ in one
line alone, the clock arrival of the register that the input budget counts
from. The constraints take it from the register nearest the mean clock
arrival (``at_mean_arrival``). The top alone has its own registers only, and
picks ``u_fill_pipe_row2.g_data.data_q[205]`` at 441.2 ps. Timed flat, the
hierarchy counts the eight slices' registers too (14,469 each), which come
earlier, and picks
``u_slice_l3/u_interp.g_cell[3].corner_vertex[94]`` at 428.4 ps::

    top alone   441.2 ^ u_fill_pipe_row2.g_data.data_q[205]$_DFF_P_/CLK
                441.2 v input external delay
                523.3   data arrival time          12.2   slack (MET)
    flat        428.4 ^ u_slice_l3/u_interp.g_cell[3].corner_vertex[94]$_DFF_P_/CLK
                428.4 v input external delay
                510.5   data arrival time          -0.6   slack (VIOLATED)

So every ``clk`` input reads its hold 12.8 ps worse flat than alone, against
the 8.7 ps that the final ECO's margin of 12 ps was set for, before the tap
trim of run 13 moved rows 0 and 3 later. The same input feeds the request
tags' setup paths (``tag_entry``, ``tag_slice``) through its first stages, which
is why a wider hold margin for the whole top had run into setup before.

The final ECO now repairs hold with the ``clk`` inputs' minimum input delay
``ECO_INPUT_HOLD_MARGIN`` earlier than the budget, and keeps
``ECO_HOLD_SETUP_MARGIN`` of setup while it does, and then reads the
constraints again for its reports and every later step. We tried the final
step alone on the routed database of 143b672, in scratch builds, and timed each
result flat:

=============  ============  =========  =========  ===========  =================
input margin   setup kept    flow       flow       flat hold    hold repair
(ps)           (ps)          setup      hold       top, FF      (resized, buffers)
=============  ============  =========  =========  ===========  =================
none           5             +16.2      +13.0      -0.6         44, 13
8              5             +4.8       +14.1      not timed    61, 25
16             5             +6.3       +14.0      not timed    281, 55
8              18            +16.2      +13.0      -0.6         61, 19
16             18            +16.2      +13.0      -0.6         254, 31
6              10            +10.1      +14.1      +4.5         46, 20
10             12            +11.8      +14.0      +8.4         136, 46
=============  ============  =========  =========  ===========  =================

With 5 ps of setup kept, the repair resized the shared stages and took the
top's setup down to 5 ps. With 18 ps kept, it could not touch the worst
input, whose setup at SS (+31.2 ps) leaves less room than one hold buffer takes
there. We kept 10 ps and 12 ps. On that layout sign-off's own timing
(``--only timing``) read setup +14.6 ps at SS and hold +14.0 ps at FF, against
+22.1 ps and +10.9 ps before; the worst setup paths are now the fabric request
inputs into ``tag_body``. The top's Liberty views moved with the repair and
were written again into ``views/`` (1c894a8).

Release build at 1c894a8
------------------------

All 15 steps passed.

===================================  ======  ==========================================
step                                 min     result
===================================  ======  ==========================================
clean, synthesis                     1.2     slice 40,503 cells, top 18,500
slice layout                         4.5     identical to release 1.0's
top layout                           7.9     flow setup +11.8 ps, hold +14.0 ps
hand-off views                       1.2     every view of both levels, read back
slice sign-off                       35.0    SIGNOFF PASS
top sign-off                         92.4    SIGNOFF OPEN on drc alone, 92 min of DRC
floorplan and scan targets           0.5     PASS at both levels, spoiled copy caught
bank pins under the top's markers    0.1     PASS, 9,642 of 9,642 on bank pins
bank pins, spoiled markers           0.2     PASS, the check fails on them as it must
scan shift                           1.0     PASS, slice 8 of 8 chains, top 69 of 69
four-state reset                     0.2     PASS, RTL and netlist, 7 of 7 outputs
flat timing                          3.0     PASS in all eight contexts
latency monitors                     beside  PASS, fill 8 cycles, output 5
two frames without a reset           beside  PASS, 33,177,600 pixels in order
===================================  ======  ==========================================

The top's routed database, netlist, DEF and SPEF are byte for byte those of
the scratch run of the final step with the same settings, and its views
equal the committed ones (the rebuilt check passed at both levels). The top
starts at 17.9% SLVT cells, the slice at 13.5% and 52.7% utilization. The
frame-end run took 71.7 min beside the sign-off runs.

Slice
-----

SIGNOFF PASS, 29 checks passed (frozen, antenna, levels, faults and record
not applicable). Every figure of ``runs/signoff.csv`` equals run 16's, since
the slice layout is the same.

==========================  ==============  ==============
figure                      run 16          run 17
==========================  ==============  ==============
setup at SS, func           +22.7 ps        +22.7 ps
hold at FF, func            +13.6 ps        +13.6 ps
power (bench workload)      50.75 mW        50.75 mW
static drop                 0.56%           0.56%
coverage, both benches      100%, 99.8%     100%, 99.8%
mutants, top-level bench    26 of 30, 19    26 of 30, 19
                            of 20           of 20
mutants, both benches       27 of 30, 19    27 of 30, 19
                            of 20           of 20
bench, all runs             32.6 s          37.4 s
==========================  ==============  ==============

The bench time is the sum of the runs' times, and the frame-end run shared
the cores with them in both builds. The survivors by the top-level bench
alone are 3, 19, 28, 31 and control mutant 101, as in run 16.

Top
---

SIGNOFF OPEN on one item, the DRC tool row of the pending list. It found the
same 9,642 markers of M4.W.3 on 770 of the die's 3,850 windows, and
``make check-nested-pins`` put every one on the banks' M4 pins::

    OPEN  drc          3 of 4 items passed, 5533 s
    SIGNOFF OPEN skoll_warp (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, faults, record

==========================  ==============  ==============
figure                      run 16          run 17
==========================  ==============  ==============
setup at SS, func           +22.1 ps        +14.6 ps
hold at FF, func            +10.9 ps        +14.0 ps
clock latency at SS         705.9 ps        705.8 ps
port skew                   10.3 ps         10.3 ps
power (bench workload)      440.76 mW       440.75 mW
static drop                 1.01%, 1.40%    1.01%, 1.40%
cell area                   6,776.4 um2     6,777.4 um2
signal wire                 1,533,275 um    1,533,346 um
coverage                    99.3%, 98.9%    99.3%, 98.9%
mutants                     29 of 30, 20    29 of 30, 20
                            of 20           of 20
bench, all runs             28.5 s          42.5 s
==========================  ==============  ==============

The worst setup paths are now the fabric request inputs into
``u_req_arb.tag_body``, where the hold repair above put its buffers. The top's
bench read 42.5 s, over the 40 s aim, while the frame-end run, the
latency monitors and the top's timing and grid sessions shared the cores; run
16 read 28.5 s for the same bench in the same place of the same build. The
sign-off command notes the figure and passes the bench. The survivor is
mutant 8, as in run 16.

Flat timing
-----------

Flat timing of the whole hierarchy, with the eight slices' routed netlists
and SPEF, met every slice port group, the slices' own paths and the top's own
paths in all eight contexts, at SS and FF, in func and shift::

    func fast skoll_warp all internal hold 8.4 u_req_arb.tag_body[23][3]$_DFFE_PP_/D
    func slow skoll_warp all internal setup 28.8 u_req_arb.tag_body[30][7]$_DFFE_PP_/D
    PASS

The worst figures are the slices' own setup (+17.4 ps at SS, ``u_slice_l0``),
the top's own hold (+8.4 ps at FF), a port group's setup (+221.0 ps, fill in,
``u_slice_l2``) and a port group's hold (+26.4 ps, scan in, ``u_slice_r0``).
The Slice port budgets note gives every group in every context. The pending
row ``flat_timing`` is closed.

Release runs
------------

``signoff run signoff/warp_slice.toml --release`` on the same build, from
12:10 to 12:47, ended SIGNOFF PASS, 30 checks passed (frozen, antenna,
levels and faults not applicable). The release bars hold by the top-level
bench alone: mutants 26 of 30 (86.7%, bar 85%) and 19 of 20 in control logic,
coverage 99.4% of lines and 99.0% of branches. The bench took 37.2 s for all
runs, and the record check found all 16 of the slice's figures in
``runs/signoff.csv`` within its bounds::

    PASS  mutants      2 of 2 items passed, 1661 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS warp_slice: 30 passed; not applicable: frozen, antenna, levels, faults

The survivors are 3, 19, 28, 31 and control mutant 101, as in the whole run
by the top-level bench alone.

``signoff run signoff/skoll_warp.toml --release`` followed from 12:47 to
14:30 (103 min, nearly all of it the DRC on 770 of the die's 3,850 windows,
with the landing checks beside it for 26 min). It ended SIGNOFF FAIL with 30
checks passed and one failed, the DRC, on rule M4.W.3 alone (frozen, antenna
and faults not applicable)::

    FAIL  drc          3 of 4 items passed, 6161 s
            fail rule/M4.W.3: 9642 of 'M4 vertical width may not be an even
            integer multiple of its minimum width' ... stock blocks have none
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL skoll_warp (not signed off): 30 passed; failed: drc; not applicable: frozen, antenna, faults

This is the pending tool row, which a release does not excuse. It counts
9,642 markers, as the whole run did. ``tests/nested_pin_markers.py`` on the
release run's markers puts all 9,642 on the M4 pins of ``fakeram_256x128`` in
the eight slice placements (PASS), and the same markers moved 0.2 um fail it
(9,642 elsewhere). Every other bar of the release holds: mutants 29 of 30 and
20 of 20 (survivor 8), coverage 99.3% of lines and 98.9% of branches, the
bench 39.9 s for all runs, and the record check found all 17 figures in
``runs/signoff.csv``.

The landing checks (``.ci/run``) on a fresh clone of 43ac5f0 with an empty
HOME passed 12 of 12 in 26 min, beside the top's release run.

Not run or not met
------------------

- The top's release run fails on the DRC tool row, as release 1.0's did, so
  the top is not signed off.
- The top's bench read 42.5 s in its whole run, over the 40 s aim, on cores
  shared with the frame-end run and the other sign-off sessions, and 39.9 s
  in its release run.
- The top's DRC keeps the 770 windows of its whole runs; no further seed was
  run on it.
- The slice's DRC windows stay at run 15's share (56.1% by sign-off, 75.7%
  with the flow's deck over the bank areas, against 90%); no further seed was
  run on this build, whose slice layout is the same.
