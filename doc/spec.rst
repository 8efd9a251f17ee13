Skoll-WARP specification
========================

Skoll-WARP pre-distorts the left and right eye frames of a headset for its lens.
Each output pixel of each color channel is taken from a source coordinate that a
lens mesh gives, and filtered from the source frame by a separable Catmull-Rom
bicubic filter. The output goes to the display compressor as 8x8 blocks.

The design is one hardened partition, the warp slice (``warp_slice``), placed eight
times around a vertical spine. The spine is the top level (``skoll_warp``). The
target is ASAP7 at 1.1 GHz (909 ps) at the SS corner (0.63 V, 100 C), with hold
also checked at FF.

Ports and registers are specified in the Skoll-WARP interface specification.
The findings of the plan review and their tests are in the Skoll-WARP design
review table.

Frames and strips
-----------------

Each eye has a 2880 x 2880 output frame and a 2880 x 2880 source frame. Output
and source pixels are 30-bit RGB, 10 bits a channel (red in bits 9:0, green in
19:10, blue in 29:20).

Eight slices share the work, four per eye. Slice ``u_slice_l<s>`` and
``u_slice_r<s>`` own strip ``s`` (0 to 3) of the left and right eye, the columns
720 s to 720 s + 719. The slice reads its eye and strip from its ``slice_id``
pins (eye = ``slice_id[2]``, 0 left and 1 right, strip = ``slice_id[1:0]``), which
the top ties off, so one master serves all eight.

A slice walks its strip in bands of 8 lines (360 bands a frame) and, inside a
band, in 8x8 blocks from left to right (90 blocks a band). Pixels inside a block
are in raster order. Blocks are numbered in the frame as ``n = 90 band + column``.

The eye's output port carries blocks in the order (band, block column, strip):
block column 0 of strips 0, 1, 2 and 3, then block column 1 of each, and so on.
The sideband gives the block's eye coordinates, ``block_x = 90 strip + column``
(0 to 359) and ``block_y = band`` (0 to 359).

The slot
--------

A slice produces one pixel every 4 cycles. Its cycle counter runs freely from
reset, and the slot is fixed:

=====  ===============================================
phase  use of the eight tile cache banks
=====  ===============================================
0      read the red footprint of one pixel
1      read the green footprint of the same pixel
2      read the blue footprint of the same pixel
3      fill slot: write every bank pair that holds a beat
=====  ===============================================

A pixel enters the read phases only when all the tiles under its three
footprints are valid. Otherwise the slot is idle.

Lens mesh and interpolation
---------------------------

The mesh has 32 x 32 vertices for each eye, of which rows and columns 0 to 30
are used. Vertex (i, j) sits at output pixel (96 i, 96 j), so 30 cells of 96 x 96
pixels cover the frame. A block never straddles a cell, since 720 and 96 are
both multiples of 8.

A vertex holds six 20-bit signed coordinates, in 14.6 fixed point source
pixels. Source pixel (x, y) lies at coordinate (x, y).

=============  =================
vertex bits    field
=============  =================
19:0           red x
39:20          red y
59:40          green x
79:60          green y
99:80          blue x
119:100        blue y
=============  =================

Output pixel (X, Y) lies in cell (cx, cy) = (X div 96, Y div 96) at offsets
u = X mod 96 and v = Y mod 96. The weights are wu = ceil(2048 u / 3) and
wv = ceil(2048 v / 3), which is 65536 u / 96 rounded up, and ``>>>`` is an
arithmetic shift right. Rounding the weight up makes an identity mesh, and any
integer scale up to 10, reproduce exact coordinates; a plain 683 u overshoots by
u / 3 and gives identity pixels a phase of 1 or 2 LSB from u = 32 on. For each
coordinate of each channel, with a, b, c and d the values at vertices
(cx, cy), (cx + 1, cy), (cx, cy + 1) and (cx + 1, cy + 1)::

    left  = a + (((c - a) * wv) >>> 16)
    right = b + (((d - b) * wv) >>> 16)
    s     = left + (((right - left) * wu) >>> 16)

The differences are 21-bit signed values and the results fit in 20 bits. This is
the exact arithmetic of the design and of the reference model.

Source frame border
-------------------

The filter repeats the edge pixels of the source frame (W = H = 2880). For a
channel's source coordinate (sx, sy), the integer parts are ix = sx >>> 6 and
iy = sy >>> 6 and the phases are fx = sx & 63 and fy = sy & 63. The taps are
columns clamp(ix - 1 + j, 0, W - 1) and rows clamp(iy - 1 + i, 0, H - 1) for
i, j = 0 to 3.

The footprint is the 4 x 4 window that starts at xs = clamp(ix - 1, 0, W - 4)
and ys = clamp(iy - 1, 0, H - 4). It always lies inside the frame and holds
every tap, so the crossbar takes tap (i, j) from window column
clamp(ix - 1 + j, 0, W - 1) - xs and window row clamp(iy - 1 + i, 0, H - 1) - ys.
A coordinate far outside the frame gives the edge pixel, and it never fetches
outside the frame.

Catmull-Rom filter
------------------

The weights of phase f (0 to 63) are 9-bit signed values in units of 1/128.
With t = f / 64::

    w0 = round(128 (-t^3 + 2 t^2 - t) / 2)
    w2 = round(128 (-3 t^3 + 4 t^2 + t) / 2)
    w3 = round(128 (t^3 - t^2) / 2)
    w1 = 128 - w0 - w2 - w3

``round`` rounds half away from zero. The weights of every phase sum to 128. The
model in model/ prints the table.

The horizontal pass weighs each window row by the x phase, h_i = sum over j of
wj(fx) p(i, j). The vertical pass weighs the rows by the y phase,
acc = sum over i of wi(fy) h_i. The result is (acc + 8192) >>> 14, clamped to 0
to 1023. No intermediate value is rounded.

The filter takes one channel's footprint each cycle, with 16 multipliers in the
horizontal pass and 4 in the vertical pass.

Tile geometry and the cache
---------------------------

The source frame is stored in tiles that are 8 rows tall at every size. With
``TILE_ENTRIES`` = E and P = 128 / E word pairs in a tile row:

===  ======  =========  ==========  =====  ============  ===============
E    P       tile       tile bytes  beats  tile columns  window (pixels)
===  ======  =========  ==========  =====  ============  ===============
32   4       32 x 8     1024        32     90            128 x 64
64   2       16 x 8     512         16     180           128 x 64
128  1       8 x 8      256         8      360           128 x 64
===  ======  =========  ==========  =====  ============  ===============

Planned is E = 64. With C = 360 / P tile columns, tile (tx, ty) of an eye lies
at byte address ``base + (C ty + tx) 256 P``, where the base comes from the
eye's frame base register.

A bank word holds four horizontally adjacent pixels in bits 119:0, the leftmost
in bits 29:0. Bits 127:120 are zero. Word column w holds pixels 4 w to 4 w + 3.

The directory index of tile (tx, ty) is the entry ``(ty mod 8) x (E / 8) + (tx mod (E / 8))``.
The direct-mapped window is therefore E / 8 tiles wide and 8 tiles tall, and the
up to four tiles under a footprint never share an entry.

The tile cache has eight banks of 256 x 128. The word of row r and word column w
is in bank ``(w mod 2) + 2 (r mod 4)``, so the 4 x 4 footprint, which covers two
word columns and four rows, reads exactly one word from each bank. Banks 2q and
2q + 1 form bank pair q (the row class). The bank address is
``{entry, (w mod (2P)) >> 1, (r mod 8) >> 2}``, 8 bits at every size.

When xs is a multiple of 4, the window lies in one word column and the odd or
even bank that holds the next word column is not needed. Its tile is not looked
up and its read data is not used.

Fills
-----

A fill beat is 256 bits, two bank words of one row in word columns 2p
(bits 127:0) and 2p + 1 (bits 255:128), so a beat goes to one bank pair. Beat k
of a tile holds row ``(k mod 4) + 4 (k div 4P)`` and word pair ``(k div 4) mod P``.
Its bank pair is ``k mod 4``, so any four consecutive beats, also across tiles,
use four distinct pairs. Software stores each tile in this beat order.

Each beat is captured from the slice's fill pins straight into the fill register
of its pair, and the next fill slot writes every pair that holds a beat. A beat
waits 1 to 4 cycles for its slot. Beats of one pair are at least 4 cycles apart,
so a fill register is never overwritten before it is written.

An entry becomes valid at the fill slot that writes its last beat.

Prefetch and the tile directory
-------------------------------

The interpolator has two passes. The corner pass computes, for each coming
block, the source coordinates of the block's four corner pixels in each
channel. The box of a block is the smallest rectangle that holds, for each
channel::

    x from clamp(((min sx - 4) >>> 6) - 1, 0, W - 4) to clamp(((max sx + 4) >>> 6) - 1, 0, W - 4) + 3
    y from clamp(((min sy - 4) >>> 6) - 1, 0, H - 4) to clamp(((max sy + 4) >>> 6) - 1, 0, H - 4) + 3

in source pixels, and the tiles that it touches. The margin of 4 LSB (1/16
pixel) covers the rounding of the pixel pass, whose coordinates lie within 2 LSB
of the hull of the corners. Every footprint window of the block then lies inside
the box.

The box goes to the directory three blocks ahead of the block that the pixel
pass is working on, through a 3-deep box FIFO. Near the end of a band the
corner pass continues into the next band of the same frame. It stops after the
last block of the frame.

Each directory entry holds a tag (the tile's coordinates), a state (invalid,
pending, valid) and a reference count of blocks in flight whose boxes cover it.
The directory takes the tiles of a box one a cycle, in raster order:

- a hit on a pending or valid entry adds a reference;
- a miss on an entry with no references allocates it (tag, pending, one
  reference) and sends a tile request to the spine;
- a miss on an entry with references waits until they are released.

The block's last footprint (pixel 63) releases one reference on every entry
that its box covers, when it enters the read phases.

A footprint leaves the footprint queue only when the walk of its block's box has
finished and the entries of all its tiles are valid. Until the walk reaches an
aliasing tile, its entry can still be valid with an older block's tile, so the
valid bit alone would let the first footprint after a band wrap read the wrong
tile.

The block's last footprint also waits until every entry of its box is valid. A
tile of the box that no footprint reads (the box has a margin and is the hull of
three channels) could otherwise still be in flight at the release, and a later
miss would take its entry while the old tile's beats are on their way. A
pending entry therefore always holds a reference, and every read of a frame is
filled before the frame ends.

A miss that waits can only wait on an older block, since boxes are taken in
block order and a box never covers one entry twice. The older block needs
nothing from the younger one, so the wait always ends.

Block span limit
----------------

The box of a block must span at most E / 8 tile columns and at most 8 tile rows,
so that no two of its tiles share an entry. A larger box could never be fetched
(its blocked miss would wait on its own reference). The corner pass detects such
a block, fetches nothing for it, and outputs the whole block as black (0) with
the span error flag. The spine sets ``STATUS.SPAN_ERR`` as the block passes its
eye's collector, before the block's last pixel leaves the port. Identity and
lens meshes with a local scale up to 4, and channels within 12 source pixels of
each other, stay inside the limit.

Pixel pass and output
---------------------

The pixel pass computes each pixel's coordinates in each channel into a short
footprint queue. The tap crossbar turns the eight words of a footprint (1,024
bits) into the 16 taps of one channel. The filter gives one channel value per
read cycle.

The output block packer merges the three channels into 30-bit pixels in a
two-block buffer (2 x 64 x 30 bits, with clock-gated writes). The pixel pass
starts a block only when a buffer is free for it. A complete block waits for the
collector's grant and then streams at one pixel a cycle, pausing while
``px_stop`` is high. The grant and stop contract is given in the interface
specification.

Fixed latencies
---------------

Both bounds hold without contention, in every slice.

A fill beat reaches its bank within 9 cycles. Edges are counted from the
``fab_rsp`` port capture (edge 1).

====  ====================================================================
edge  where
====  ====================================================================
1     ``fab_rsp`` port register, with slice, entry and beat from the tag
      FIFO head (north end)
2     spine stage at the middle of the spine
3     spine stage beside the slice row
4     fill register of the bank pair, in the slice
5-8   SRAM write edge at the next fill slot
====  ====================================================================

The worst case is 8 cycles, one cycle inside the bound.

An output pixel reaches its eye's port within 6 cycles of the packer output
register (edge 0).

====  ====================================================================
edge  where
====  ====================================================================
0     packer output register, in the slice
1     spine capture beside the slice row
2, 3  spine stages
4     collector input register
5     ``pix_*`` port register (through the bypassed skid FIFO)
====  ====================================================================

Every slice row has the same stage count on the pixel path and on the grant and
stop path, whatever its distance from the collector. The collector's grant
schedule depends on that (see the interface specification).

Rates and the prefetch lead
---------------------------

Eight slices at one pixel in 4 cycles give 2 pixels a cycle, and each eye port
carries one pixel a cycle at full rate. A band needs about 3 tile rows of 45 to
46 tiles in each slice, or about 0.8 fabric beats a cycle over all eight slices,
against a port of 1 beat a cycle and a slice intake of 1.

All eight slices cross a tile column at about the same block, so the worst burst
is 24 tiles (384 beats). The lead is sized on it: 15 cycles of request path, 200
of fabric latency, 384 beats and 9 of fill make 608 cycles, against 768 cycles
(three blocks) of prefetch lead.

At a band wrap the first blocks of the next band often map onto entries that
the last blocks of the band still hold, because a strip's source width is not a
multiple of the 128-pixel window. Their misses wait for those blocks, so a band
wrap can cost up to one fabric round trip (about 1% of a band). A strongly
curved lens mesh also needs far more than three tile rows in some bands (up to
about 2.4 beats a cycle over eight slices), and the fabric port then sets the
rate there.

The sustained target is at least 1.9 pixels a cycle over one 8-line band of both
eyes (46,080 pixels), counted from frame start to the last pixel of the band,
for a frame that starts after the post-reset drain (see Fabric read channel).
Full rate is 23,040 cycles, so the target leaves 1,210 cycles for the start of
the frame. A frame that software enables during the drain starts at once, but
its tile requests wait until the drain ends, 1,024 to 1,030 cycles after the
release, so its first band is slower. Software that needs the rate from the
first frame after a reset waits until ``STATUS.DRAIN`` is 0 before it sets
``CTRL.ENABLE``.

Frames
------

A frame starts when ``CTRL.ENABLE`` is 1 and no frame is running. At frame start
the spine latches both frame base registers, sends frame start to every slice
and starts the vertex broadcast. Every slice then invalidates its directory and
clears its passes, queues and packer. ``STATUS.BUSY`` is 1 from frame start until
both eyes have sent the last pixel of block (359, 359). ``STATUS.FRAME_COUNT``
then counts up, and the next frame starts if ``CTRL.ENABLE`` is still 1.

Since every box belongs to a block of the same frame and every block is sent,
every tile request of a frame has been filled before the frame ends. No tile
survives into the next frame, which may use another source buffer.

Writes to the base registers take effect at the next frame start. Clearing
``CTRL.ENABLE`` stops after the running frame. Mesh writes are taken only while
``STATUS.BUSY`` is 0; a mesh write during a frame is dropped and sets
``STATUS.MESH_ERR``, so the broadcaster never meets a write.

Vertex broadcast
----------------

For each eye the broadcaster reads the mesh rows 0 to 30 in order and sends each
row's 32 vertices, one a cycle, on the eye's vertex bus. Rows 0 and 1 go out
together at frame start, column by column (row 0 and row 1 of column 0, then of
column 1, and so on), so that both rows of the nine columns of strip 0 are
complete after 18 vertices rather than 41. Strip 3, whose columns end at column
30, gains only one cycle (62 rather than 63). This brings the frame's first tile request about 24
cycles earlier, which the sustained-rate target needs. Each slice keeps the
nine vertex columns that its strip crosses (first column 0, 7, 15 and 22 for
strips 0 to 3) in a store of three rows. A slice has three row credits at frame
start. It returns one (``vtx_credit``) when its pixel pass starts the first band
of cell row R + 1, which frees row R. The broadcaster sends a row only when
every slice of the eye has a credit, and the pair of rows 0 and 1 takes two.
The corner and pixel passes wait for the
rows that they need.

Reading a row takes 16 mesh words and 32 bus cycles, far less than a band.

Fabric read channel
-------------------

The spine serves the slices' tile requests earliest deadline first. The eye
port needs block n of strip s at about slot 4 n + s of the eye's stream, the
same slot in both eyes. Each request therefore carries the frame block number of
the box that made it, modulo 16 (``treq_block``), and the arbiter compares the
oldest request of each slice by the key (n mod 16, strip). Request a goes before
request b when (a.n - b.n) mod 16, read as a signed 4-bit value, is negative, or
when it is 0 and a has the lower strip. Equal keys belong to the two eyes'
slices of one strip, and the arbiter alternates between them round robin. The
compare is registered, which adds one cycle to the request path (13 cycles from
the directory to ``fab_req_valid``).

The compare is exact while the requests lie within 8 consecutive block numbers.
Inside an eye they lie within 7 (n to n + 6), for three reasons:

- Collector order. While the collector waits for block n of some strip, the
  oldest unsent block of every slice of the eye is n or n + 1.
- Two packer buffers. A request is pending only for a block that is not complete,
  and a slice's oldest incomplete block is at most two after its oldest unsent one.
- Three blocks of prefetch. The directory holds boxes at most three blocks ahead
  of the slice's oldest incomplete block.

The two eye ports are independent, so no such bound holds between the eyes.
While both ports take pixels at the same rate and the eyes are fewer than 8
blocks apart, the eye that falls behind has the earlier requests and is served
first. When one port is held back, the other eye can run 8 or more blocks
ahead. From 9 to 15 blocks ahead the 4-bit compare reads the leading eye as the
earlier one, and at 16 the keys are equal. Where the fabric port sets the rate
(a strongly curved band), the eye behind then gets fills only when the leading
eye has no request pending, and the lead grows to about 16 block columns and
stays there. Neither eye waits on the other for longer than the leading eye's
own demand takes, the total fabric use is the same, and the order between the
eyes is free. The arbiter
therefore finds the earliest request of each eye first, and then compares only
these two. When that compare does not decide (equal keys, or keys exactly 8
blocks apart) it alternates between the eyes. Requests of different eyes may
then be served in the wrong order, but the order inside each eye stays exact and
a grant is never withheld while a request is pending and the credits allow it.

The spine keeps at most 256 beats outstanding (16 tiles at E = 64, 8 at 32 and
32 at 128) with a tag FIFO of 32 (slice, entry) pairs, and returns a credit for
each beat accepted. Responses come in request order. The slice, entry and beat index come from the FIFO head,
which is known a cycle ahead, so they are registered with the port data.

The fabric returns every beat within 768 cycles of accepting its request, not
counting cycles in which ``fab_rsp_ready`` is 0, since a reset can be longer
than the bound. The tag FIFO pops in the cycle that takes a tile's last beat, so
at 128 entries, where 32 tiles of 8 beats use both the credits and the FIFO
exactly, credits alone keep the FIFO within its depth. After
each release of ``rst_n`` the spine keeps ``fab_req_valid`` low and accepts and
discards every beat that arrives until the drain (``STATUS.DRAIN``) ends, 1,024
to 1,030 cycles after the release. Reads that were in flight before the reset
therefore never meet a new request. Tile requests wait during the drain.

Clocks
------

================  =========  ================  ==========================
clock             func       shift             domain
================  =========  ================  ==========================
``clk``           909 ps     10 ns             spine and slices
``reg_clk``       10 ns      10 ns             register port side of the
                                               register block
================  =========  ================  ==========================

``reg_clk`` may stop only while no access is under way. ``clk`` and
``reg_clk`` are asynchronous. Every crossing is the register port's
request and acknowledge handshake, with a 2-flop synchronizer each way and the
data held stable while it is sampled. The crossings are bounded by one ``clk``
period (909 ps) of maximum delay.

``clk`` enters at the north edge of the spine. The top builds its own trunk down
the spine on M7, in the strip west of the mesh column, as a balanced binary
tree of strong buffers: a line of repeaters at most 200 um apart to the middle
of the spine, a branch to the middle of each half, and one tap per slice row,
level with the row's slice ``clk`` pins. Each tap feeds both slice ``clk`` pins
of its row and the spine registers nearest that row, balanced to the slice pin
plus the slice's insertion delay from its timing view. The trees behind the
spine's clock gates are built first, so that the taps' trees balance the gated
registers against the rest. The tree builder balances each tap's registers
but not the taps against each other, so after the trees are built a tap whose
mean register arrival is more than 8 ps ahead of the latest tap gets repeaters
in front of it, one at a time. This is one pass against the latest tap as found
before it, and a repeater that overshoots the latest tap by more than the gap
that it closes is taken out again. This keeps the port registers of rows 0 and 3
near the mean arrival that the port budgets count from. Each slice builds its
own tree from its ``clk`` pin.

The trunk buffers are SLVT (``BUFx16f``), whose stages are 6 to 10 ps faster at
SS than the LVT ones, and the trunk keeps three times the spacing on M6 and M7.
A wider trunk wire is not possible, since M6 and M7 take only the widths of the
technology's width table, and a wider wire needs cuts as wide as itself.

The four mesh memories are left off the taps while the trees are built. Under
the row 1 and row 2 taps the tree builder clocked them, and with them those
rows' registers, up to 40 ps after the rows' slices. Each memory instead gets
a buffer of its own beside it, fed from the input of the nearest leaf buffer of
a register tree, so that it is clocked with the registers.

The balance after the trees works on placement estimates, which differ from
the extracted wires by up to 25 ps between rows. The final step therefore
trims the tap repeaters again on the routed and extracted layout. It tries
every combination of repeaters taken out of or put into each row, within the
limit of six a row, and keeps the one with the smallest spread of the row
means, and the fewest changes among equals. Rows 0 and 3 mirror each other and
often tie at the early end, where no move of a single row narrows the spread.
One repeater is about 24 ps at SS, so the spread can end above the 8 ps
tolerance. Setup and hold are repaired again on extracted wires after the trim.

Resets
------

Both resets are active low, asserted asynchronously and released synchronously
by ``reset_sync`` in the spine. ``test_mode`` bypasses the synchronizers. The
spine sends a pipelined synchronous reset to the slices, and every slice register
uses a synchronous reset, because ASAP7 scan flops have no asynchronous reset.

``rst_n`` alone resets the spine's ``clk`` side and every slice, drops every
outstanding fabric read and starts the drain. It holds ``fab_rsp_ready``,
``fab_req_valid``, ``pix_l_valid`` and ``pix_r_valid`` low from the assertion,
and ``csr_ack`` low from the first ``reg_clk`` edge after it, until the logic
behind them is out of reset. Registers return to their reset values
(``CTRL.ENABLE`` is 0), so no frame runs until software enables one again.

``csr_ack`` does not rise after the assertion of ``rst_n``, and is 0 from the
first ``reg_clk`` edge after it until the access is done again. An access whose
``csr_ack`` has not risen is done after release on the reset register state and
acknowledged once. One whose ``csr_ack`` has risen is complete, neither done
nor acknowledged again.

``reg_rst_n`` alone resets the register port side of the register block:
``csr_ack`` falls and ``csr_rdata`` clears. The ``clk`` side ends its half of a
handshake in progress, and register contents are kept. The mesh memories keep
their contents through either reset.

==============  ==============  =============================================
reset           minimum         derivation
==============  ==============  =============================================
``rst_n``       48 ``clk``      2 synchronizer stages, 3 stages of the slice
                cycles          reset pipe and the slice's own input register,
                                and 3 ``reg_clk`` cycles (33 ``clk`` cycles) for
                                an acknowledge given before the reset to leave
                                the acknowledge synchronizer, and the request
                                of an acknowledged access to fall, before
                                ``csr_ack`` may rise again
``reg_rst_n``   4 ``reg_clk``   2 synchronizer stages and the acknowledge
                cycles          synchronizer's 2 stages
==============  ==============  =============================================

Modes
-----

========  ===========  =============  ===========================
mode      ``scan_en``  ``test_mode``  clocks
========  ===========  =============  ===========================
func      0            0              ``clk`` 909 ps, ``reg_clk`` 10 ns
shift     1            1              both 10 ns
========  ===========  =============  ===========================

Every register of both levels is on a scan chain. ASAP7 has no scan flop with
an asynchronous clear, so the fifteen flops at the top that clear
asynchronously (the two stages of each of the five reset synchronizers and the
port flops of ``fab_req_valid``, ``fab_rsp_ready``, ``pix_l_valid``,
``pix_r_valid`` and ``csr_ack``) each take a scan mux ahead of the data input, and
``test_mode`` holds their clears inactive in shift and capture. In test mode
the synchronizers still pass the port reset straight through to the logic
that they reset. A chain holds one clock domain and at most 2,000 flops, and
is stitched by location after global placement. The slice has
its own chains, whose ends are slice ports wired to top ports. Clock gates are
``clock_gate`` cells with their test enable on ``scan_en``. A reset follows every
return from test mode.

Memories
--------

=====  ======  ====================  =============  ===========================
level  count   macro                 size           use
=====  ======  ====================  =============  ===========================
slice  8 each  ``fakeram_256x128``   16.72 x 84 um  tile cache banks
top    4       ``fakeram7_256x256``  33.25 x 84 um  lens mesh, two per eye
=====  ======  ====================  =============  ===========================

Both have typical-only Liberty, so timing derates them by 10%. Their
clock-to-output is 218 ps, or 240 ps derated. Read data is registered next to
the crossbar and the broadcaster, and addresses and write data next to each
bank pair. The project's own simulation models of both macros overwrite a word
on a write; the kit's models OR the new word into the old one.

A mesh SRAM word holds vertices 2 m (bits 119:0) and 2 m + 1 (bits 247:128) of
its half of the eye's mesh. Vertex index ``32 row + column`` is in SRAM
``index div 512`` of the eye, word ``(index mod 512) >> 1``. A mesh write reads
the word and writes it back with one vertex replaced.

Floorplan
---------

We draw the slice master for the left side, with the spine to the east, and
place it R0 on the left and MY on the right. All its pins lie on the east edge
on M4 and M6, so the mirror keeps their y positions on the top's tracks.

Slice outline. The eight banks take 8 x 16.72 x 84 = 11,236 um2. The plan's
estimate of 5,100 um2 of cells gave about 30,800 um2 at 53% starting
utilization (133 x 232 um). The synthesized slice has about 7,180 um2 of cells
and 157 um2 of taps, so 53% gives about 35,200 um2. The width stays at
133 um, which the two bank pairs and the east column set, and the height
grows to 264.9 um (aspect 1.99, long edge on the spine). The outline is frozen
at 132.894 x 264.870 um (RTL freeze). The floorplan script still computes the
height that a netlist needs at 53%, and refuses a netlist that needs more than
the frozen height.

.. image:: images/warp_slice_routed.png
   :width: 320
   :alt: routed slice with M6 in colour over grey lower layers

The routed slice, with M6 in colour and the lower layers grey. The eight banks
(green) stand in two rows of four along the north and south edges. The rulers
on the west edge mark the six reserved M6 bands, three over each bank row, free
of straps and wires, and the ruler on the east edge the span of the signal
pins, whose M6 block is the cyan bar at mid-height.

- The banks sit in two rows of four, flush with the north and south edges, as
  bank pairs facing each other: an MY bank, a pin channel of about 22 um and an
  R0 bank. Two pairs take 2 x (2 x 16.72 + 22) = 111 um of the width.
- The east column of about 22 um holds the pins, the port registers and the
  fill input only.
- The centre band between the bank rows, about 265 - 2 x 84 = 97 um tall, holds
  the crossbar and filter, the interpolator, directory and packer. The plan
  fenced the read side into its west half and the rest into its east half;
  placement showed that the fences kept repair buffers out and cost about
  100 ps, so the units are placed without fences. The east column then takes
  some vertex store and packer buffer cells beside their pins and stays about
  a third full.
- Bank address and fill registers sit in the pin channels.

M6 reservation. A third of the M6 tracks over each slice belongs to the display
processor's routes. These are six horizontal bands of 14.715 um (the slice
height over 18), together a third
of the slice height, three over each bank row, with slice M6 straps between
them, so no cell is more than about 7.3 um of M5 from an M6 strap. The centre band keeps all of M6. The slice neither
routes nor straps M6 in the bands, and its abstract leaves them open. Slices
route M1 to M6, and the top routes up to M7. M8 and M9 carry power.

Top outline. Four slice rows on each side with 12 um channels give
4 x 264.9 + 3 x 12 = 1,095.7 um of height. The spine is the mesh SRAM width
plus a 22 um strip on each side (77.3 um), since a 60 um spine overflowed at
the SRAMs' pin edges, so the die is 2 x 132.9 + 77.3 = 343.1 um wide. The four mesh SRAMs stand in one column at
mid-spine (4 x 84 = 336 um), the left eye's with pins to the west and the right
eye's to the east. The fabric port, register port, request arbiter and fill
router are at the north end, and the collectors and pixel ports at the south
end.

.. image:: images/skoll_warp_placed.png
   :width: 180
   :alt: placed spine with its cells coloured by unit

The placed spine, cropped to the spine and a strip of each slice row, with its
cells coloured by unit and its placement regions named on the right. The four
mesh memories form the blue column at mid-spine.

.. image:: images/skoll_warp_routed_large.png
   :width: 200
   :alt: routed top with the slices as abstracts

The routed top, with the eight slices as abstracts, M1 to M6 in colour and M7
grey.

Power. The slice has M1 and M2 rails and M5 and M6 straps, and its supply pins
are its M6 straps. The M5 straps are 0.216 um wide, nearly twice the width of the first
grid, because a cell in the middle of a reserved band draws its current over
7.3 um of M5 and the first routed slice dropped 0.91% there. The top has M7 straps and an M8 and M9 mesh, fed from a bump
array with each rail's bumps 50 um apart. The mesh straps are 1.6 um wide, every 10 um on M8 and every 12.5 um on
M9. At twice those pitches the north end of the spine, beyond the last row of VSS bumps, dropped 1.72%. Estimated power is about 35 mW a slice
and 300 mW in all. The 2.5% static drop of each rail is shared out as 0.8%
inside the slice and 1.7% at the top, since the two drops add.

Timing budgets
--------------

One slice constraint set and one set of slice port budgets serve all eight
instances. The spine register on each side of a slice port sits within about
30 um of the pin. The first budget gives 55% of the period outside the slice
(500 ps) and 45% inside (409 ps), with 20 ps of hold on inputs and outputs.
After the first flat run with extracted parasitics the budget is revised once,
from the worst flat port slack over the eight contexts.

Top port budgets are 500 ps (``fab_``), 360 ps (``pix_``) and 4.5 ns on
``reg_clk`` (``csr_``), counted from the mean clock arrival.

Scan
----

=====  =======  ======================================================
level  chains   ports
=====  =======  ======================================================
slice  8        slice ``scan_in[7:0]`` and ``scan_out[7:0]``
top    69       slice k (l0 to l3 are 0 to 3, r0 to r3 are 4 to 7) uses
                top chains 8k to 8k + 7; chains 64 to 67 are the spine's
                ``clk`` flops and chain 68 its ``reg_clk`` flops
=====  =======  ======================================================

The chains are first stitched by location after global placement, with a
slice's 14,469 flops split evenly over its eight chains and the spine's
``clk`` flops over its four. Once the clock trees are built, the chains are
ordered again by clock leaf. The flops of a leaf that lie on several chains
move to the chain that holds most of them, while that chain stays within
2,000 flops. Inside a chain, a leaf's flops follow one another from the
latest clock arrival down, and a leaf is followed by a sibling under the same
clock buffer where there is one, and otherwise by the nearest leaf left. Each
chain keeps its ports, and no chain ends on the first stage of a
synchronizer. Most hops then share their clock path up to the leaf buffer, so
shift hold has little skew to cover. The new hops are repaired for slew and
capacitance before timing repair. In the release build the slice's chains
hold 1,613 to 1,934 flops, the spine's ``clk`` chains 1,824 to 1,988 and its
``reg_clk`` chain 79. The scan shift simulation flushes every chain of the
routed netlists.

RTL freeze
----------

The RTL is frozen at commit 618cb7f, the last change that the first routed
runs called for. Later RTL changes cite the report, review finding or failing
test that calls for them. The outlines are frozen with it.

==========  ===================  =========================================
level       outline              derivation
==========  ===================  =========================================
slice       132.894 x 264.870    11,236 um2 of banks, 7,176 um2 of cells and
                                 157 um2 of taps of the synthesized slice
                                 (40,215 cells) fill 52.8% of it; the width
                                 is set by the two bank pairs and the east
                                 column, and the height is rounded up to
                                 whole cell rows
die         343.062 x 1095.660   two slices and the 77.3 um spine wide, four
                                 slice rows and three 12 um channels tall
==========  ===================  =========================================

Since the freeze, two RTL changes have been made. Commit e63355f removes the
directory's stale-fill state, which frame start entered for an entry whose
fill was still pending. The coverage report of the sign-off bench showed its
branches never taken, and the tile protocol model holds that no read is
outstanding when a frame ends (its early frame start counterexample shows the
fault that the state once guarded). Frame start now invalidates every entry,
and a fill makes its pending entry valid.

Commit 042e71f puts the top's twelve flops that clear asynchronously on the
scan chains (Modes), as the requirements' full scan asks: each takes a scan
mux ahead of its data input and a clear that ``test_mode`` holds inactive.
The kit cells that it instantiates (a buffer ahead of each mux's scan input,
the clear gate beside each flop and the synchronizers' bypass mux) are kept
by synthesis, which otherwise shared them across the spine or gave the mux a
consensus term of the raw reset. The slice RTL is unchanged.

Commits 0c6e378 and 3ed0c4c change the register port's handshake to meet the
rule of Resets around ``rst_n``. The port registers load only as an access
starts, and the request to the ``clk`` side stays high until ``csr_ack`` has
been 1 at a ``reg_clk`` edge. ``csr_ack`` is a ``reg_clk`` flop that
``reg_rst_n`` clears at once. A fifth reset synchronizer on ``reg_clk``, fed by
``rst_n``, stops it from rising and lowers it at the next edge. The slice RTL
is unchanged.

The slice outline was derived from the netlist at the freeze (40,215 cells).
Synthesis reads the slice port budgets, and after the one budget revision
(commit 9ea66b7) it gave 40,734 cells. The stale-fill removal then took the
netlist to 40,503 cells with 14,469 flops, the release build's figures. In
that build the placed slice starts at 52.7% of the frozen outline under cells,
taps and banks, so the outline stays.
