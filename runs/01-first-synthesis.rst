First synthesis and the size parameter
======================================

The first synthesis of both levels at full size, at the SS corner in LVT and
SLVT, with registers kept by name (run of 05:04, RTL between the commits that
added the RTL and the constraints; the slice filter was still moving).

=============  ==========  ======  ==========  =====  ============
level          all cells   macros  registers   SLVT   slack (est.)
=============  ==========  ======  ==========  =====  ============
warp_slice     38,634      8       14,036      6.6%   +4 ps
skoll_warp     17,323      12      7,298       1.7%   -3,483 ps
=============  ==========  ======  ==========  =====  ============

Slack is the synthesis estimate with layout buffering. The top's miss was the
register port: ``csr_wdata`` and ``csr_req`` went straight into ``clk``
registers, so the port's 4.5 ns input budget fell inside the one-period bound
on the crossing. The port is now registered on ``reg_clk`` first.

Both levels are far above the plan's estimates of 24,000 and 14,000 cells.
Registers are most of the difference: 14,000 in the slice (vertex store
3,240, packer buffer 3,840, directory about 1,400, fill and read registers and
the pipelines) and 7,300 in the spine (fill and pixel pipes, skid FIFOs,
request buffers).

Size parameter
--------------

The slice was synthesized at each accepted size with the same RTL (run of
06:05, with the per-footprint lookup not yet in). The top has no
``TILE_ENTRIES`` dependence worth counting.

============  ===========  =====================  =========================  ==================
entries       slice cells  eight slices plus top  rate, workload (bench)     size limit
============  ===========  =====================  =========================  ==================
32            37,215       315,043                1.8544                     met (42,000)
64            39,696       334,891                1.9012                     met
128           46,571       389,891                1.9251                     missed
============  ===========  =====================  =========================  ==================

Rates are from ``tests/run_sizes.py`` and the workload run at the commit that
broadcasts mesh rows 0 and 1 together. The size limit is the sign-off bar of
1.5 times the slice's planned 28,000 cells.

The rule of coming nearest 206,000 cells in all would pick 32 entries, but 32
entries miss the locked sustained-rate goal of 1.9 pixels a cycle, and 128
entries exceed the slice's cell bar. We keep the planned 64 entries, the only
size that meets both. All three sizes stay in the project's tests.
