Placement after the timing fixes
================================

The long paths of the first placement were cut in the RTL and the top's
regions, then both levels were synthesized and placed again from scratch (run
of 07:13 to 07:20 at commit d1d730b).

- The register port is registered on ``reg_clk`` before it crosses.
- A second port reset synchronizer at the south end clears the pixel valid
  flops.
- The fill bus edge-2 stage and a new mesh write stage sit at mid-spine, so no
  fill hop is longer than about 550 um.
- The filter's vertical pass and the interpolator's row step have one more
  register (filter latency 5, row step 6); results are bit-exact.
- A buffer or inverter driven by a register belongs to that register's unit
  region, which keeps polarity inverters of the fill bus beside their row.

=========================  =====================  =====================
figure                     slice                  top
=========================  =====================  =====================
cells, synthesis           40,215 (8.3% SLVT)     18,417 (1.6% SLVT)
die                        132.9 x 264.9 um       343.1 x 1095.7 um
WNS / TNS after placement  -76.8 ps / -1.39 ns    -248.6 ps / -0.32 ns
after placement repair     +17.7 ps / 0           +27.8 ps / 0
worst hold after repair    +10.3 ps               +3.1 ps
asynchronous group         none                   +126.5 ps
=========================  =====================  =====================

Report lines (slice, then top)::

    Timing of 3_6_place_repair_timing at the slow corner, placement parasitics, ideal clocks
    worst slack max 17.7
    tns max 0.0
    worst slack min 10.3

    Timing of 3_6_place_repair_timing at the slow corner, placement parasitics, ideal clocks
    worst slack max 27.8
    tns max 0.0
    worst slack min 3.1

What is left. Before repair the slice's worst paths are the horizontal filter
pass (16 products and their row sums in one stage, -76.8 ps over 23
endpoints) and adders that synthesis rebuilt as ripple chains once the new
stages gave them slack; repair closes them but leaves little margin for the
clock tree and routing. The top's ``rst_n`` path to the south synchronizer
runs about 1 mm against its 909 ps bound and was +127 ps here but -92 ps in a
trial run of the same design, so it is marginal. A trial global route of the
top gave 143 overflowing gcell edges (1 to 3 tracks each) at the mesh SRAMs'
pin edges, where the mid-spine stages now cluster; this is unchecked until
routing.
