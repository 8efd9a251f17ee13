Skoll-WARP integration notes
============================

The chip places Skoll-WARP as one hard block, the top level ``skoll_warp``,
343.062 x 1095.660 um. The block holds the spine and eight copies of one
hardened warp slice (``warp_slice``, 132.894 x 264.870 um), four on each side
of the spine. Every figure below comes from the build of abda0a2 (run 20,
made by ``make signoff`` in a fresh clone) and its whole sign-off runs,
unless another run is named.

Slices
------

One slice master serves all eight places. The slices on the left are placed
R0 and those on the right MY (mirrored about the y axis), so the slice's pins
on its east edge face the spine on both sides. Rows count from the north.

=========  ===========  ====================  ====================
slice row  y (um)       left, R0, x (um)      right, MY, x (um)
=========  ===========  ====================  ====================
0          830.592      0 (``u_slice_l0``)    210.168 (``u_slice_r0``)
1          553.728      0 (``u_slice_l1``)    210.168 (``u_slice_r1``)
2          276.864      0 (``u_slice_l2``)    210.168 (``u_slice_r2``)
3          0            0 (``u_slice_l3``)    210.168 (``u_slice_r3``)
=========  ===========  ====================  ====================

The slice has one constraint set (``constraints/warp_slice.sdc``) and one set
of port budgets (``constraints/warp_slice_budgets.tcl``), for every place and
both orientations. The budgets were revised once from flat timing, and the
record of that revision is the note Slice port budgets. Each
copy takes its eye and strip from its ``slice_id`` pins, which the top ties
off.

Signal pins
-----------

All 635 signal pins lie on the north and south edges of the spine, on M5 and
M7, each 0.5 um long. The fabric, register, scan, clock and reset pins are on
the north edge and the two pixel streams on the south edge. The table was
generated from the routed top's DEF by ``flow/scripts/pin_table.py``. The
positions are pin centres along the edge.

=================  ===  =====  ===  ===  =========  =======
port               dir  side   M5   M7   from (um)  to (um)
=================  ===  =====  ===  ===  =========  =======
``csr_ack``        out  north  1         156.300    156.300
``csr_addr``       in   north  5    7    156.304    157.072
``csr_rdata``      out  north  18   14   157.200    158.892
``csr_req``        in   north  1         158.988    158.988
``csr_wdata``      in   north  18   14   158.992    160.716
``csr_write``      in   north       1    160.784    160.784
``reg_clk``        in   north  1         160.812    160.812
``reg_rst_n``      in   north  1         160.908    160.908
``fab_req_data``   out  north  25   23   160.912    163.728
``fab_req_ready``  in   north  1         163.788    163.788
``fab_req_valid``  out  north       1    163.856    163.856
``rst_n``          in   north  1         163.884    163.884
``test_mode``      in   north  1         163.980    163.980
``clk``            in   north       1    163.984    163.984
``scan_en``        in   north  1         164.076    164.076
``fab_rsp_data``   in   north  140  116  164.112    178.832
``fab_rsp_ready``  out  north  1         178.860    178.860
``fab_rsp_valid``  in   north  1         178.956    178.956
``scan_in``        in   north  39   30   178.960    182.700
``scan_out``       out  north  38   31   182.796    186.732
``pix_l_block_x``  out  south  5    4    168.336    168.780
``pix_l_block_y``  out  south  5    4    168.848    169.260
``pix_l_data``     out  south  18   14   169.356    171.024
``pix_l_ready``    in   south  1         171.084    171.084
``pix_l_valid``    out  south       1    171.152    171.152
``pix_r_block_x``  out  south  6    3    171.180    171.660
``pix_r_block_y``  out  south  5    4    171.664    172.140
``pix_r_data``     out  south  20   12   172.176    174.540
``pix_r_ready``    in   south  1         174.636    174.636
``pix_r_valid``    out  south  1         174.732    174.732
=================  ===  =====  ===  ===  =========  =======

The pins are 0.024 um wide on M5 and 0.032 um wide on M7. The north edge has
531 of them (293 on M5, 238 on M7), the south edge 104 (62 on M5, 42 on M7).
No pin is on the east or west edge.

Reserved M6 bands
-----------------

Each slice leaves six horizontal bands of M6 free of its own metal, a third of
its height, and the top puts no M6 metal there either. The display processor
can route across the block in these bands. Each band is 14.715 um tall and
spans the slice's width: x from 0 to 132.894 um over the left slices and from
210.168 to 343.062 um over the right ones. Both sides of a row share the same
y ranges, given here in the top's coordinates (um).

=========  ===================  ===================  ===================
slice row  band 1               band 2               band 3
=========  ===================  ===================  ===================
0          837.235 - 851.950    865.234 - 879.950    893.234 - 907.950
1          560.371 - 575.086    588.370 - 603.086    616.370 - 631.086
2          283.507 - 298.222    311.506 - 326.222    339.506 - 354.222
3          6.643 - 21.358       34.642 - 49.358      62.642 - 77.358
=========  ===================  ===================  ===================

=========  ===================  ===================  ===================
slice row  band 4               band 5               band 6
=========  ===================  ===================  ===================
0          1018.105 - 1032.819  1046.105 - 1060.819  1074.105 - 1088.820
1          741.241 - 755.955    769.241 - 783.955    797.241 - 811.956
2          464.377 - 479.091    492.377 - 507.091    520.377 - 535.092
3          187.513 - 202.227    215.513 - 230.227    243.513 - 258.228
=========  ===================  ===================  ===================

The top's LEF abstract obstructs M6 everywhere else. The script that writes
it stops if any top net has M6 metal in a band.

Power
-----

The top's supply pins are its M8 and M9 mesh, and M8 and M9 carry nothing
else. The abstract gives each strap as a pin shape.

====  =====  ==========  ============  =====  ======  ===================
net   layer  runs        first strap   width  pitch   straps
====  =====  ==========  ============  =====  ======  ===================
VDD   M9     vertical    x 4.4 - 6.0   1.6    12.5    27, y 4.4 - 1086.0
VSS   M9     vertical    x 1.2 - 2.8   1.6    12.5    28, y 1.2 - 1092.8
VDD   M8     horizontal  y 4.4 - 6.0   1.6    10.0    109, full width
VSS   M8     horizontal  y 1.2 - 2.8   1.6    10.0    110, full width
====  =====  ==========  ============  =====  ======  ===================

Positions, widths and pitches are in um.

The bump plan puts a bump of each rail every 50 um in x and y, the two rails
offset by half a pitch both ways, on 16 um pads. VDD pads are centred at
(25 + 50 i, 25 + 50 j) um and VSS pads at (50 + 50 i, 50 + 50 j) um, which
gives 154 VDD bumps (7 columns, 22 rows), each over two VDD M9 straps, and
126 VSS bumps (6 columns, 21 rows), each over one VSS strap.
``flow/scripts/bump_sources.py`` writes the plan from the routed DEF as
sign-off's power sources (``signoff/skoll_warp_bumps.toml``), three points
along each strap under a pad. With these sources the top's static drop was
1.14% on VDD and 1.51% on VSS, within the top's share of 1.7%, and the
slice's own was 0.56% on each rail, within its 0.8%. Both rest on the
specification's estimates of the banks' and mesh memories' power.
The chip's bumps must land on the same straps, at this pitch or finer.

Clocks
------

``clk`` enters at the north edge on M7 (x 163.984 um) and ``reg_clk`` beside
it on M5 (x 160.812 um). The top drives the slices' ``clk`` pins from its own
trunk, so the chip delivers each clock to one pin and balances nothing inside.
Latency is counted from the pin, with extracted parasitics and propagated
clocks, one corner a session (``build/skoll_warp/clock_rows_slow.txt`` and
``clock_rows_fast.txt``, written by ``make layout-skoll_warp``). The typical
corner was not reported.

========  ===========  ======  =========  =====  =====  =====  =========
ports     clock        corner  registers  min    mean   max    from mean
========  ===========  ======  =========  =====  =====  =====  =========
``fab_``  ``clk``      SS      645        708.4  712.3  717.9  5.5
``fab_``  ``clk``      FF      645        487.1  490.7  494.2  3.6
``pix_``  ``clk``      SS      243        696.5  703.4  708.5  6.9
``pix_``  ``clk``      FF      243        480.6  483.5  485.6  2.9
``csr_``  ``reg_clk``  SS      78         85.5   86.4   88.9   2.5
``csr_``  ``reg_clk``  FF      78         50.1   50.8   52.4   1.5
========  ===========  ======  =========  =====  =====  =====  =========

Latency is in ps from the clock pin to the registers behind each port group.
The last column gives the farthest register from the group's mean. The
figures are those of the build of abda0a2 (run 20).

The trunk has one tap for each slice row. The mean latency of a row's spine
registers is 713.4, 719.2, 712.9 and 705.5 ps at SS from the north, and the
two slices of a row receive their clock within 3.9 ps of each other. Over all
``clk`` registers of the spine and the slices (with the slice's insertion
delay of 268.4 ps at SS and 164.7 ps at FF from its views), the latency runs
from 688.9 to 729.6 ps at SS (40.7 ps of skew) and from 479.6 to 517.0 ps at
FF (37.3 ps). The chip sees the latency in the top's Liberty as
clock-to-output: ``fab_req_valid`` leaves 819 to 824 ps after ``clk`` at SS
and 547 ps at FF (late arcs, at the least load and clock slew of the
tables).

Resets
------

Both resets are active low, asserted asynchronously and released
synchronously inside the block. ``test_mode`` bypasses the synchronizers, and
holds the asynchronous clears of their flops and of the five port flops
inactive, so that every flop of the block shifts on its scan chain whatever
the resets do.

===============  =================  ================================================
reset            minimum low        clears
===============  =================  ================================================
``rst_n``        48 ``clk`` cycles  the spine's ``clk`` side and every slice, drops
                                    outstanding fabric reads, starts the drain and
                                    clears ``CTRL.ENABLE``
``reg_rst_n``    4 ``reg_clk``      the register port side of the register block
                 cycles             (``csr_ack`` falls, ``csr_rdata`` clears), not
                                    the register contents
===============  =================  ================================================

During ``rst_n`` the block holds ``fab_rsp_ready``, ``fab_req_valid``,
``pix_l_valid`` and ``pix_r_valid`` low, and ``csr_ack`` low from the first
``reg_clk`` edge after the assertion. After each release of
``rst_n`` it keeps ``fab_req_valid`` at 0 and accepts and discards every
response beat until the drain ends, 1,024 to 1,030 ``clk`` cycles after the
release (``STATUS.DRAIN`` is 1 until then), so a read that was in flight before
the reset never meets a new request. The fabric must still return
every beat within 768 cycles of accepting its request, not counting cycles in
which ``fab_rsp_ready`` is 0. The constraints bound each reset to one ``clk``
period (909 ps) from its pin to the registers and do not time it for hold.

Programming
-----------

Registers are reached through the 4-phase handshake on ``reg_clk``
(Skoll-WARP interface specification, Register port). After reset, software
programs a frame in this order:

1. ``BASE_L_LO``, ``BASE_L_HI``, ``BASE_R_LO`` and ``BASE_R_HI``, the two
   source frame bases (32-byte aligned).
2. The mesh, while ``STATUS.BUSY`` is 0: ``MESH_ADDR`` once with the eye and
   the first vertex, then ``MESH_DATA0`` to ``MESH_DATA3`` for each vertex.
   The write to ``MESH_DATA3`` stores the vertex and steps ``MESH_ADDR``.
3. ``CTRL.ENABLE`` to 1, once ``STATUS.DRAIN`` reads 0. A frame starts once
   no frame is running, latches both bases and sends frame start to every
   slice.

A frame enabled during the drain also runs correctly, but its tile requests
wait until the drain ends, so its first band falls short of the sustained
rate (1.8334 pixels a cycle in run 13, against 1.9012 after the drain, both
with the bench of release 1.0).

Frames then follow one another while ``CTRL.ENABLE`` is 1. New bases may be
written during a frame and take effect at the next frame start (a base
written in the very cycle of frame start waits one more frame). The mesh
cannot change during a frame: such a write is dropped and sets
``STATUS.MESH_ERR``. To change it, clear ``CTRL.ENABLE``, wait for
``STATUS.BUSY`` to fall after the running frame, write the mesh and enable
again.

Port budgets
------------

Every input and output delay counts from the mean clock arrival at the
block's registers, not from the clock pin: the constraints name the register
whose arrival is nearest the mean as the reference pin. They pick it each
time they are read, on the database and parasitics then loaded, so two
sessions can name different registers of nearly equal arrival. In the
build of abda0a2 the hand-off SDC names
``u_vtx_pipe_r0.g_data.data_q[12]$_DFF_P_/CLK`` for ``clk`` and
``u_csr.port_wdata[0]$_DFFE_PP_/CLK`` for ``reg_clk`` at the top, and
``u_dir.hi_ty[7]$_DFFE_PP_/CLK`` in the slice. The layout's final step had
named ``u_treq_pipe2_l2.g_data.data_q[2]$_DFF_P_/CLK``,
``u_csr.port_wdata[0]$_DFFE_PP_/CLK`` and
``u_interp.g_store_slot[1].g_store_column[7].vertex[86]$_DFF_P_/CLK``. The outside
time is thus measured against a clock that arrives some 700 ps (SS) after the
``clk`` pin, as in the latency table above. The chip's registers at
the far end of each path must be clocked with that latency, or the budget
moves by the difference.

Timed flat, with the slices' netlists in place of their views, the same
constraints count the slices' registers as well, which arrive earlier, and
name a slice register that arrives earlier than the top's own reference
(12.8 ps at FF in release 1.1, run 17). The
``clk`` inputs then read their hold that much worse than the top alone. The
layout's final hold repair gives these inputs 10 ps more hold margin for
this reason, and flat timing reads +12.6 ps for the top's own hold at FF.

============================================  ===========  ============  ============
top ports                                     clock        outside, max  outside, min
============================================  ===========  ============  ============
``fab_``                                      ``clk``      500 ps        0
``pix_``                                      ``clk``      360 ps        0
``scan_en``, ``scan_in``, ``scan_out`` 0-67   ``clk``      4,000 ps      0
``scan_in``, ``scan_out`` 68                  ``reg_clk``  4,000 ps      0
``csr_``                                      ``reg_clk``  4,500 ps      0
============================================  ===========  ============  ============

Inputs are driven by ``BUFx4_ASAP7_75t_L``. Outputs carry 10 fF, and the pixel
outputs 5 fF in func. In shift both clocks run at 10 ns. In func the scan
ports keep their hold check alone. ``test_mode`` is held by case analysis in
both modes.

The slice's budgets are shares of the 909 ps period, with 20 ps of hold
outside the slice on every port.

============  ==============  ==============
slice ports   input           output
============  ==============  ==============
``fill_``     0.462 (420.0)   none
``vtx_``      0.457 (415.4)   0.402 (365.4)
``treq_``     0.402 (365.4)   0.418 (380.0)
``px_``       0.495 (450.0)   0.391 (355.4)
``rst_n``     0.605 (549.9)   none
``slice_id``  0.55 (500.0)    none
``scan_``     0.55 (500.0)    0.55 (500.0)
============  ==============  ==============

Shares of the period, with the delay in ps in parentheses. These are the
revised budgets of Slice port budgets.

Hand-off files
--------------

``make handoff`` writes both levels from the routed databases into
``build/handoff/LEVEL/`` and then checks them (``flow/scripts/check_handoff.py``,
and a read-back of every LEF and Liberty in OpenROAD). Each timing view and
each mode's constraints are written in a session of its own, and the timing
views are written without port drivers, which would otherwise count into
every arc. A view that cannot be written stops the target. It took 0.9 min
for both levels in run 20, checks included.

The LEF and Liberty views of both levels are also committed, in
``views/LEVEL/``. ``make views`` copies them from ``build/handoff/`` after a
``make handoff``, and every whole sign-off run holds the committed views to
those just built (Liberty figures within 1% or 0.5 ps). The netlists, GDS,
SPEF and constraints are not committed and must be built.

=====================  =========================================================
file                   contents
=====================  =========================================================
``LEVEL.gds``          layout, the top's with the slice's layout placed in it
                       eight times
``LEVEL.lef``          abstract, obstructing M1 to M6 (slice) or M1 to M7 (top)
                       but for the reserved M6 bands, the top's with its M8
                       and M9 straps as VDD and VSS pins
``LEVEL_slow.lib``     timing model at SS (0.63 V, 100 C)
``LEVEL_typical.lib``  timing model at TT (0.70 V, 25 C)
``LEVEL_fast.lib``     timing model at FF (0.77 V, 0 C)
``LEVEL.v``            routed netlist, the top's with ``warp_slice`` as a cell
``LEVEL.spef``         parasitics of the routed layout
``LEVEL_func.sdc``     func constraints, flat, with the budgets as the layout
``LEVEL_shift.sdc``    used them, times in ps and loads in fF
=====================  =========================================================

The top's timing models are of the whole top, with the slices timed by their
own views. The models are in func mode. ASAP7's extraction rules hold one
model, so one SPEF serves all three corners. It is the flow's own extraction
of the final layout, and sign-off also extracts a single set for every corner.

Sign-off
--------

Both levels' whole sign-off runs in the build of abda0a2 are SIGNOFF PASS,
the top's DRC with no marker judged. The slice grid's vias onto the banks'
M4 supply pins give each cut a pad of the minimum height, which is legal
where the banks' pins are not drawn, so a parent that places the slice GDS
without the banks' layout reads no M4.W.3 marker there. ``make
check-nested-pins`` fails on any such marker on a bank pin. Both levels'
release runs (``signoff run --release``) on this build pass too. One
project item stays open in ``signoff/pending``, the three mutants that survive
at the top, which passes its bars. It does not change the hand-off files.

The sign-off runs leave some things out, and say so in their notes:

- Equivalence of the routed netlists with the RTL is checked with
  ``scan_en`` at 0 only. Scan shift is simulated through every chain instead.
- In the slice, 448 of 44,669 compare points of the rtl check rest on 20,000
  random cycles rather than a proof.
- DRC runs on a fifth of the die's 10 um windows (76 of 378 in the slice,
  770 of 3,850 at the top), and markers in rules that stock blocks also
  break are not judged. The flow's own deck, run over pieces of the GDS,
  judged every window of both levels.
- The kit has no LVS deck. The GDS's metal and vias are traced to the cells'
  pins, and no device is extracted.
- The memories' timing views are typical only, and their power is the
  specification's estimate, so paths through them, power and IR drop are
  estimates.
