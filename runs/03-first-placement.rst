First placement of both levels
==============================

Both levels were placed at full size on their designed floorplans (run of
06:15 to 06:20, 8 threads, the RTL of the commit that added the RTL with the
constraints). Timing is at SS with placement parasitics and ideal clocks,
scan flops and clock gates in, 5% derates and 30 ps of setup uncertainty.

=========================  ===================  =====================
figure                     slice                top
=========================  ===================  =====================
die                        132.9 x 263.5 um     343.1 x 1090.3 um
start utilization          53.0%                spine logic 4,682 um2
WNS / TNS after placement  -60.8 ps / -2.10 ns  -353.6 ps (clk)
after placement repair     +21.2 ps / 0         +16.1 ps (clk)
global route overflow      6 tracks             18 tracks
=========================  ===================  =====================

Three decisions came out of this run.

Unit fences in the slice. With the crossbar and filter fenced into the west
half of the centre band and the interpolator, directory and packer into the
east half (the fix of review finding R7), placement gave WNS -169 ps and TNS
-114 ns, and repair ended at -111 ps: the fences kept out the repair buffers
and ungrouped cells, which were pushed up to 76 um away. Without fences the
slice placed at -15 to -61 ps and repair closed it. We dropped the fences. The
east column then holds about 880 um2 of vertex store and 815 um2 of packer
buffer beside the ``vtx_`` and ``px_`` pins; it is 33% full, so the overflow
that R7 feared does not happen, and the centre band halves are 46% and 52%
full.

Spine width. With the plan's 60 um spine the global route overflowed by 11,556
tracks, all at the pin edges of the mesh SRAMs. The spine is now the SRAM width
plus a 22 um strip on each side (77.3 um), which left 18 tracks of overflow and
widened the die by 17 um.

Top paths outside the flow. The register port sampled ``csr_wdata`` directly
in ``clk`` registers (-3.66 ns against the one-period crossing bound), and the
north port reset synchronizer cleared the south pixel-valid flops about 1 mm
away (-1.08 ns after repair). Both were fixed in the RTL (see the next record).
