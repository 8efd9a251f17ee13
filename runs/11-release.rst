Run 11: release build from a fresh clone
========================================

Release 1.0 was built with ``make signoff SIGNOFF_FLAGS=--record`` as one
command, in a fresh clone with an empty build folder, and then judged with
``signoff run --release`` on both levels. It took three attempts. The first
showed a netlist fault of the scan stitching, the second was cut off by a
machine stop, and the third ran at 56c454d to the end.

First attempt: scan port nets in the netlist
--------------------------------------------

The first attempt (ab5f970) built both levels and the hand-off views, but the
slice's sign-off failed gate simulation, equivalence, rtl, structure,
crossings, power, ir and parasitics. Every one of them failed on reading the
routed netlist::

    ERROR: Failed to detect width for identifier \scan_out_0_buffer!

The scan stitching puts a buffer behind each scan port and named the new
port net after the buffer (``scan_out_0_buffer``). A net and an instance of
one name made the netlist writer join the port to that net with an
``assign``, which the sign-off netlist readers refused, and the parasitic
reader took the net's nodes for the buffer's pins. This hit 16 nets in the
slice (8 scan inputs and 8 scan outputs) and 10 at the top. Runs 9 and 10
had not shown it, since their port nets kept older names.

The fix (9b6c3f8) gives the port net the port's own name and renames the
inner net if it held that name. On the rebuilt layouts no ``assign`` is left,
no net shares a name with an instance, and setup, hold and the hand-off views
are unchanged.

Second attempt
--------------

The second attempt, at 56c454d, gave the slice SIGNOFF PASS with the figures
below, and every top check but DRC had passed when its machine was stopped.
It was not recorded, and the third attempt repeated it from the start on a
new machine.

Release build at 56c454d
------------------------

The third attempt ran from 16:48 to 20:10 on 15 cores, beside a second clone
of the same commit (see below). Every step passed.

===================================  ======  ==========================================
step                                 min     result
===================================  ======  ==========================================
clean, synthesis                     1.2     slice 40,503 cells, top 18,500
slice layout                         4.5     setup +17.4 ps, hold +14.1 ps, 0 markers
top layout                           6.8     setup +17.0 ps, hold +14.0 ps, 0 markers
hand-off views                       1.6     every view of both levels, read back
slice sign-off                       42.8    SIGNOFF PASS
top sign-off                         139.5   SIGNOFF OPEN on drc alone, 139 min of DRC
floorplan and scan targets           0.3     PASS at both levels, spoiled copy caught
bank pins under the top's markers    0.1     PASS, 9,642 of 9,642 on bank pins
bank pins, spoiled markers           0.2     PASS, the check fails on them as it must
scan shift                           0.8     PASS, slice 8 of 8 chains, top 69 of 69
four-state reset                     0.2     PASS, RTL and netlist, 7 of 7 outputs
flat timing                          3.9     PASS in all eight contexts
latency monitors                     beside  PASS, fill 8 cycles, output 5
two frames without a reset           beside  FRAME END PASS, 52.3 min of run
===================================  ======  ==========================================

The frame-end run checked 33,177,600 pixels in order over two frames of
8,341,794 and 8,341,764 cycles. The slice's chains hold 1,613 to 1,934 flops,
the top's four ``clk`` chains 1,824 to 1,988 and its ``reg_clk`` chain 79.
The slice starts at 52.7% utilization, and 13.5% of its cells are SLVT (the
top 18.0%).

Slice
-----

SIGNOFF PASS, 29 checks passed (frozen, antenna, levels, faults and record
not applicable). The figures are identical to those of the second attempt.

==========================  =================================
figure                      slice, release build
==========================  =================================
setup at SS, func           +22.7 ps
hold at FF, func            +13.6 ps
clock latency at SS         268.6 ps, port skew 18.7 ps
power (bench workload)      50.63 mW
static drop                 0.55% VDD, 0.55% VSS (bar 0.8%)
cell area                   9,483.8 um2 (52,672 placed cells)
signal wire                 453,012 um, 0 router markers
synthesized cells           40,503 (14,469 registers)
coverage, own bench alone   99.4% of lines, 99.0% of branches
mutants, own bench alone    26 of 30, 18 of 20 in control logic
==========================  =================================

The mutants that the top-level bench leaves are 19, 28, 31 and 101, each
answered in the design review (section Mutants that the top-level bench
does not catch). With the slice bench the score is 27 of 30 and 19 of 20. The run's notes name what
it did not judge: equivalence and the rtl check compare only with
``scan_en`` at 0, and 448 of the rtl check's 44,669 compare points rest on
20,000 random cycles rather than a proof; DRC ran on 76 of the die's 378
windows, and 40,984 markers in 12 rules that stock blocks also break were
not judged; the banks' power is the estimate of the specification.

Top
---

SIGNOFF OPEN on one item, the DRC tool row of the pending list. Every other
check passed, among them levels (the slice's run says PASS on the same GDS
and RTL).

::

    OPEN  drc          3 of 4 items passed, 8358 s
    rule/M4.W.3 fail | 9642 of 'M4 vertical width may not be an even integer
      multiple of its minimum width' ...; stock blocks have none
    note: the deck ran on 770 of the die's 3850 windows; --seed draws others
    note: 544149 markers lie in 17 rules that stock blocks break too, and are not judged

``make check-nested-pins`` put all 9,642 markers on the M4 pins of the banks
in the eight slice placements, and failed on the markers moved 0.2 um.

==========================  =================================
figure                      top, release build
==========================  =================================
setup at SS, func           +22.3 ps
hold at FF, func            +13.9 ps
clock latency at SS         691.7 ps, port skew 11.5 ps
power (bench workload)      439.35 mW
static drop                 1.00% VDD, 1.39% VSS (bar 1.7%)
cell area                   6,773.6 um2 (53,457 placed cells)
signal wire                 1,533,282 um, 0 router markers
synthesized cells           18,500; 342,433 over all levels
coverage                    99.3% of lines, 98.9% of branches
mutants                     28 of 30, 18 of 20 in control logic
bench simulation            25.9 s for all runs (slice run 29.3 s)
==========================  =================================

The top's survivors are 3, 8, 94 and 97, listed in the pending list.

Release runs
------------

``signoff run signoff/warp_slice.toml --release`` on the same build, from
20:08 to 20:47, ended SIGNOFF PASS, 30 checks passed (frozen, antenna,
levels and faults not applicable). The release bars hold: mutants 26 of 30
and 18 of 20 by the top-level bench alone, coverage 99.4% of lines and 99.0%
of branches by it, and the record check found the slice's 14 figures in
``runs/signoff.csv`` equal to the run's.

``signoff run signoff/skoll_warp.toml --release`` followed in the next
session on the same build folder, from 21:45 to 00:17 (152 min, most of it
the DRC on 770 of the die's 3,850 windows). It ended SIGNOFF FAIL with 30 checks
passed and one failed, the DRC, on rule M4.W.3 alone (frozen, antenna and
faults not applicable)::

    FAIL  drc          3 of 4 items passed, 9147 s
            fail rule/M4.W.3: 9642 of 'M4 vertical width may not be an even
            integer multiple of its minimum width' ... stock blocks have none
    SIGNOFF FAIL skoll_warp (not signed off): 30 passed; failed: drc

This is the pending tool row, which a release does not excuse, as the run 10
record showed on run 9. Its markers are the same 9,642 as the whole run's, in the
same windows. ``make check-nested-pins`` on the release run's markers puts all
9,642 on the M4 pins of ``fakeram_256x128`` in the eight slice placements
(PASS), and the same markers moved 0.2 um fail it (9,642 elsewhere). Every
other bar of the release holds: mutants 28 of 30 and 18 of 20, coverage 99.3%
of lines and 98.9% of branches, the bench 31.2 s for all runs (beside another
job), and the record check found all 17 figures in ``runs/signoff.csv``.

Before and after
----------------

Run 9 was the last build before the scan reorder by clock leaf and the
top's clock changes. Its figures come from its whole sign-off runs (slice
run 4, top run 5); the hold buffers are counted by ``make hold-buffers-LEVEL``
on the final databases at FF.

==========================  ==============  ==============  ==============  ==============
figure                      slice, run 9    slice, run 11   top, run 9      top, run 11
==========================  ==============  ==============  ==============  ==============
setup at SS                 +24.4 ps        +22.7 ps        +4.8 ps         +22.3 ps
hold at FF                  +13.2 ps        +13.6 ps        +8.3 ps         +13.9 ps
cell area (um2)             10,592.7        9,483.8         7,067.3         6,773.6
power (mW)                  50.56           50.63           438.42          439.35
synthesized cells           40,734          40,503          18,500          18,500
hold buffers                19,654          6,400           10,644          6,432
scan-hop hold buffers       14,054          1,078           5,179           906
signal wire (um)            434,789         453,012         1,523,780       1,533,282
==========================  ==============  ==============  ==============  ==============

The scan-hop class fell by 92% in the slice and 83% at the top. The slice
lost 1,109 um2 of cells and gained 4% of wire, since the reordered chains run
from leaf to leaf. Power moved by less than 0.3% at both levels, so the buffers
removed saved no power that the workload shows. We did not break the figure
down further.
The top's setup margin at SS grew by 17.5 ps with its clock changes; its port
registers sit at 707.6 ps of latency at SS (755.1 ps in run 9).

Two builds agree
----------------

A second fresh clone at 56c454d, built with ``make all`` and
``make handoff`` at the lowest scheduling priority beside the release run,
gave the same synthesized netlists, routed netlists, DEF and SPEF at both
levels (identical files), and LEF and Liberty views identical to the
committed ones. Its GDS differs only in the time stamps of its structures;
KLayout's layout comparison finds both levels' layouts identical.

Spoiled runs
------------

``make frame-end-spoiled`` ran at 56c454d with a spoiled frame count and with
spoiled base registers. Both failed as they must, after about 25 min of run each::

    BENCH FAIL [frame_end] at 7700196.342 ns: frame 1: STATUS 00010001 at its
      last pixel, expected 00000001 or 00020001
    BENCH FAIL [frame_end] at 7700243.535 ns: tile address 000000c30c2e6660
      lies in buffer 3, the frame reads 4 and 5

``make check-nested-pins-spoiled`` failed on the release run's markers, as
listed above.

Not met
-------

- The top's ``signoff run --release`` fails on the DRC tool row alone (see
  Release runs).
- The top is not signed off: its DRC row for M4.W.3 is a fault of the
  sign-off command, and ``make check-nested-pins`` stands in for it.
- Equivalence and the rtl check compare with ``scan_en`` at 0 only, and 448
  of the slice's 44,669 compare points rest on random simulation.
- Twelve flops at the top clear asynchronously and are on no scan chain (the
  eight stages of the four reset synchronizers and four port flops).
- Common path pessimism removal is checked only in the repair session after
  the tree, which stops if it is off, and in the hold buffer reports, which
  print it (on). The routed repair sessions use the timer's default, and no
  script turns it off, but they do not check it.
