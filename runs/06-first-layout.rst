First clock trees, routing and GDS
==================================

Both levels went from placement to GDS for the first time (runs 4 and 5,
12:38 to 12:44 for run 5). The flow repairs setup at SS and hold at SS and FF
after the tree, with the constraints read again once the tree is built, and
repairs again on extracted parasitics after detailed routing. The figures
below are from each level's own final report, one corner a session, in func.

Slice
-----

The router found no access to the four north banks' pins: the north bank row
stood flush with the die edge, off the M4 track grid. The bank script now
moves a row down (less than a track pitch) until the pins lie on the tracks.

The tree builder first gave 67 ps of skew and 10,473 hold buffers, most of
them on shift paths (a flop's output straight into the next flop's scan
input). With a 25 ps skew limit the skew fell to 16 ps, but the hold buffers
stayed at about 10,500: the 5% derates on a 300 ps tree leave about 30 ps of
hold to cover on every scan hop at FF. The slice routed with no violation.

The first whole sign-off run read 0.91% of static drop on VDD and 0.82% on
VSS (limit 0.8%), at a cell in the middle of a reserved M6 band, which is fed
over 7.3 um of M5. Run 5 widens the M5 straps from 0.12 to 0.216 um and
carries the revised port budgets (``doc/budgets.rst``).

Top
---

- The tree builder left the gated registers about 150 ps after the rest when
  the gated nets and the taps' nets were built in one call (spine registers
  745 to 986 ps at SS). Building the gated nets first, so that the taps' trees
  see the time behind each gate, brought them to 805 to 861 ps.
- The builder's own trunk took about 500 ps to the taps. The trunk is now a
  balanced tree of BUFx16f placed by script and held to M6 and M7, which gave
  742 to 799 ps at the registers (run 5).
- The reset's way to the south synchronizer missed its 909 ps bound by 55 ps
  as a chain of about 50 small buffers; held to M6 and M7 it meets.
- Input paths from the port handshakes into deep logic missed setup
  (``fab_rsp_valid`` into the tag FIFO -90 ps, ``pix_ready`` into the frame-end
  count -47 ps). With about 780 ps of clock latency, the 5% derates take about
  80 ps from every port path, since a port path gets no credit for a common
  clock path. The RTL changes of 07f6e95 and 618cb7f let the late handshakes
  select between values found early, and move the tag FIFO body's read a
  cycle after the pop. The bench rate and the latency monitors are unchanged.
- The fast-corner hold of the pixel outputs read about 20 ps better in the
  flow's two-corner session than alone, so the routed repair asks the top
  for 30 ps of hold.

Results
-------

=======================  ==================  ==================
figure                   slice, run 5        top, run 5
=======================  ==================  ==================
commit                   33aa9e0             33aa9e0
setup at SS, WNS / TNS   +20.1 ps / 0        +3.5 ps / 0
hold at SS               +17.9 ps            +47.3 ps
hold at FF               +5.7 ps             +12.2 ps
clock latency at SS      about 300 ps        742 to 799 ps
global route overflow    8 tracks            245 tracks
router violations        0                   0
cell area                21,777 um2 (62%)    301,372 um2
=======================  ==================  ==================

The top's timing uses the slice's timing views, so it leaves out paths inside
the slices; ``doc/budgets.rst`` gives the flat figures. Sign-off results of
both levels are in ``runs/07-first-signoff.rst``.

Report lines of the top at SS (run 5)::

    Timing of 6_final at the slow corner, extracted parasitics, propagated clocks
    worst slack max 3.5
    tns max 0.0
    worst slack min 47.3

Clock rows of the top at SS (``make clock-report-skoll_warp``, run 5)::

    row            registers      min     mean      max    slice_l    slice_r     skew
    clk_tap_row0     2662    759.2    773.3    781.4      753.5      754.7     27.9
    clk_tap_row1     1787    769.3    788.7    798.7      757.1      758.9     41.6
    clk_tap_row2     1013    755.3    770.2    782.6      753.9      755.8     28.7
    clk_tap_row3     2082    742.2    752.4    759.3      745.8      748.4     17.2
    ports      registers      min     mean      max   most from mean
    fab_          645    766.9    771.7    779.1              7.5
    pix_          243    751.0    754.4    757.8              3.4
    csr_           77     83.6     84.5     85.8              1.3

The slice columns add the slice's insertion delay from its slow view
(258.3 ps) to the arrival at its ``clk`` pin.

Left open: the top's setup margin at SS is 3.5 ps, and its port paths lose
about 80 ps to derates on the long clock latency, which the slice's 258 ps of
insertion sets; a shorter slice tree would give it back.
