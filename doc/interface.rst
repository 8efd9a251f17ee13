Skoll-WARP interface specification
==================================

This note gives what is seen at the ports of the top level (``skoll_warp``) and
of the warp slice (``warp_slice``), and at the registers. It is written to be
verified from. Behaviour inside the blocks is in the Skoll-WARP specification.

A transfer on a valid and ready pair happens at a rising clock edge at which
both are 1. Every output comes from a register.

Top ports
---------

================================  ===  =====  ===========  =============================================
port                              dir  width  clock        use
================================  ===  =====  ===========  =============================================
``clk``                           in   1                   pixel clock, 909 ps
``rst_n``                         in   1      async        pixel clock reset, active low
``reg_clk``                       in   1                   register clock, 10 ns
``reg_rst_n``                     in   1      async        register clock reset, active low
``test_mode``                     in   1      static       1 in shift mode, bypasses reset synchronizers
``scan_en``                       in   1      ``clk``      scan shift enable
``scan_in``                       in   69     ``clk``      scan chain inputs (68 on ``reg_clk``)
``scan_out``                      out  69     ``clk``      scan chain outputs (68 on ``reg_clk``)
``fab_req_valid``                 out  1      ``clk``      tile request valid
``fab_req_ready``                 in   1      ``clk``      tile request ready
``fab_req_data``                  out  48     ``clk``      tile request, see below
``fab_rsp_valid``                 in   1      ``clk``      response beat valid
``fab_rsp_ready``                 out  1      ``clk``      response ready, low only in reset
``fab_rsp_data``                  in   256    ``clk``      response beat, two bank words
``pix_l_valid``, ``pix_r_valid``  out  1      ``clk``      output pixel valid, one stream per eye
``pix_l_ready``, ``pix_r_ready``  in   1      ``clk``      output pixel ready
``pix_l_data``, ``pix_r_data``    out  32     ``clk``      pixel, red 9:0, green 19:10, blue 29:20
``pix_l_block_x``, ``pix_r_...``  out  9      ``clk``      block column in the eye, 0 to 359
``pix_l_block_y``, ``pix_r_...``  out  9      ``clk``      band, 0 to 359
``csr_req``                       in   1      ``reg_clk``  register request, 4-phase
``csr_ack``                       out  1      ``reg_clk``  register acknowledge
``csr_write``                     in   1      ``reg_clk``  1 for a write
``csr_addr``                      in   12     ``reg_clk``  byte address, bits 1:0 ignored
``csr_wdata``                     in   32     ``reg_clk``  write data
``csr_rdata``                     out  32     ``reg_clk``  read data, valid while ``csr_ack`` is 1
================================  ===  =====  ===========  =============================================

The fabric and register ports are at the north end of the spine and the pixel
ports at the south end. Port budgets are 500 ps (``fab_``), 360 ps (``pix_``) and
4.5 ns on ``reg_clk`` (``csr_``), counted from the mean clock arrival.

Fabric read channel
~~~~~~~~~~~~~~~~~~~

=============  ==================================================
bits           ``fab_req_data``
=============  ==================================================
39:0           byte address of the tile, a multiple of 32
45:40          beats in the tile minus 1 (7, 15 or 31)
47:46          0
=============  ==================================================

The fabric answers each request with the tile's beats, in request order, on
``fab_rsp``. Beat k of a tile is the 32 bytes at ``address + 32 k``. Each half of
a beat is a bank word, four pixels in bits 119:0 and zero in bits 127:120. The
spine never has more than 256 beats outstanding. Once ``fab_req_valid`` is 1,
it and ``fab_req_data`` hold until ``fab_req_ready`` takes the request.
``fab_rsp_ready`` is 1 except in reset, and rises within 5 ``clk`` cycles of the
``rst_n`` release. The fabric must return every beat within 768 cycles of
accepting its request, not counting cycles in which ``fab_rsp_ready`` is 0.

After each release of ``rst_n`` the spine keeps ``fab_req_valid`` at 0 and
accepts and discards every response beat until the drain ends. The drain ends,
and ``STATUS.DRAIN`` falls, 1,024 to 1,030 ``clk`` cycles after the release.

Output streams
~~~~~~~~~~~~~~

Each eye's stream carries its blocks in the order (band, block column, strip)
and the pixels of a block in raster order, with the block's coordinates on
every pixel. Bits 31:30 of ``pix_*_data`` are 0. A block whose source span is too
large (see the specification, Block span limit) is sent as 64 black pixels. The
stream may pause between any two pixels. While ``pix_*_ready`` is 0 the stream
holds its pixel.

Register port
~~~~~~~~~~~~~

A 4-phase handshake on ``reg_clk``. The requester sets ``csr_addr``,
``csr_write`` and ``csr_wdata`` no later than the ``reg_clk`` edge at which it
raises ``csr_req``, and holds all four stable. The block raises ``csr_ack`` when
the access is done, with ``csr_rdata`` valid for a read. The requester then
lowers ``csr_req``, and the block lowers ``csr_ack``. A new request may start
once ``csr_ack`` is 0. The port is registered on ``reg_clk`` before it crosses.
``csr_ack`` rises within 7 ``reg_clk`` cycles of ``csr_req`` rising, and falls
within 7 cycles of its fall. An access is acknowledged when ``csr_ack`` is 1
at a rising edge of ``reg_clk``.

Registers
---------

Unmapped addresses, and bits outside the listed fields, read 0 and ignore
writes. Reset values are 0 unless given.

========  ===========  ======  ==================================================
address   name         access  fields
========  ===========  ======  ==================================================
0x000     ID           RO      0x53570001
0x004     CTRL         RW      bit 0 ENABLE: run frames
0x008     STATUS       RO/W1C  bit 0 BUSY (RO): a frame is running;
                               bit 1 DRAIN (RO): the post-reset drain is on;
                               bit 8 MESH_ERR (W1C): a mesh write came during a frame;
                               bit 9 SPAN_ERR (W1C): a block exceeded the span limit;
                               bits 31:16 FRAME_COUNT (RO): frames finished, modulo 65,536
0x00C     CONFIG       RO      bits 7:0 TILE_ENTRIES; bits 15:8 tile width in pixels;
                               bits 23:16 beats in a tile
0x010     BASE_L_LO    RW      bits 31:5 of the left source frame base; 4:0 read 0
0x014     BASE_L_HI    RW      bits 7:0 are bits 39:32 of the base
0x018     BASE_R_LO    RW      as BASE_L_LO, right eye
0x01C     BASE_R_HI    RW      as BASE_L_HI, right eye
0x020     MESH_ADDR    RW      bits 10:0: bit 10 eye (1 right), bits 9:0 vertex 32 row + column
0x024     MESH_DATA0   RW      vertex bits 31:0
0x028     MESH_DATA1   RW      vertex bits 63:32
0x02C     MESH_DATA2   RW      vertex bits 95:64
0x030     MESH_DATA3   RW      bits 23:0 are vertex bits 119:96; a write stores the
                               vertex at MESH_ADDR and adds 1 to MESH_ADDR
========  ===========  ======  ==================================================

The mesh is write-only through the window. MESH_DATA0 to 3 read back their
fields as written. A write to MESH_DATA3 while BUSY is 1 updates MESH_DATA3 but
stores no vertex, leaves MESH_ADDR as it is and sets MESH_ERR.

Frame start latches BASE_L and BASE_R for the frame. A base written in the
cycle of frame start is used from the next frame.

Slice ports
-----------

Every slice port lies on the spine-facing edge. Every input goes to a register
and every output comes from one, so no path passes through a slice. Widths are
for every ``TILE_ENTRIES``.

=====================  ===  =====  ===================================================
port                   dir  width  use
=====================  ===  =====  ===================================================
``clk``                in   1      pixel clock
``rst_n``              in   1      synchronous reset from the spine's reset pipe
``slice_id``           in   3      eye (bit 2) and strip (bits 1:0), tied off
``scan_en``            in   1      scan shift enable, test enable of the clock gates
``scan_in``            in   8      scan chain inputs
``scan_out``           out  8      scan chain outputs
``fill_valid``         in   1      a beat for this slice
``fill_entry``         in   7      directory entry of the beat's tile
``fill_beat``          in   5      beat index k in the tile
``fill_data``          in   256    the beat
``vtx_valid``          in   1      a vertex on the bus
``vtx_frame_start``    in   1      one-cycle frame start
``vtx_row``            in   5      vertex row
``vtx_col``            in   5      vertex column
``vtx_data``           in   120    the vertex
``vtx_credit``         out  1      one-cycle row credit
``treq_valid``         out  1      tile request
``treq_ready``         in   1      request permission
``treq_entry``         out  7      directory entry to fill
``treq_tile_x``        out  9      tile column in the eye's source frame
``treq_tile_y``        out  9      tile row
``treq_block``         out  4      frame block number of the box, modulo 16
``px_grant``           in   1      one-cycle grant of one block
``px_stop``            in   1      pause the stream
``px_avail``           out  1      a complete block waits for a grant
``px_valid``           out  1      a pixel
``px_data``            out  32     the pixel, as ``pix_*_data``
``px_block_x``         out  9      block column in the eye
``px_block_y``         out  9      band
``px_span_err``        out  1      the pixel's block exceeded the span limit
=====================  ===  =====  ===================================================

Unused high bits of ``fill_entry`` and ``treq_entry`` are 0 at 32 and 64 entries.

Slice input timing
~~~~~~~~~~~~~~~~~~

Fill. A beat is taken at every edge at which ``fill_valid`` is 1, straight into
the fill register of bank pair ``fill_beat mod 4``. Beats of one slice come in
tile order and in beat order inside a tile, and beats of one pair are at least 4
cycles apart.

Tile requests. The slice registers ``treq_ready``, and drives ``treq_valid`` high
only in cycles in which that register is 1. A request is taken in every cycle
in which ``treq_valid`` is 1: the spine keeps ``treq_ready`` high only while it
can take every request that may be on the way.

Vertices. At ``vtx_frame_start`` the slice starts a frame with three row
credits. Rows 0 and 1 arrive first and together, column by column (row 0 and
then row 1 of column 0, then of column 1, and so on), 64 vertices with
``vtx_valid`` that take two of the credits. Every later row arrives alone as
32 vertices, columns 0 to 31 in order, and takes one. The slice keeps the
columns of its strip. It pulses ``vtx_credit`` when it frees a row.

Grant and stop
~~~~~~~~~~~~~~

The slice registers ``px_grant`` and ``px_stop``, and acts on the registered
values g and s of each cycle.

- ``px_avail`` is 1 while the packer holds a complete block that has not been
  granted.
- On g = 1 the oldest complete block that has not been granted starts
  streaming.
- In each cycle in which a block is streaming and s = 0, the next pixel is
  loaded into the output register. With g = 1 and s = 0 the first pixel is
  loaded in the grant's own cycle. After 64 pixels the block's buffer is free.

The collector of each eye grants its four slices in the order 0, 1, 2, 3 and
sends one ``px_stop`` to all four. Grant and stop reach every slice of the eye
through the same number of registers, so every slice's pixels follow the
collector's own cycles: a pixel is sent, in the collector's time, in each cycle
in which its stop output is 0 and a block is in its schedule. The collector
grants the next slice in the first such cycle after the 64th pixel of the block
before, and only after it has seen that slice's ``px_avail`` high since the
slice's last grant. Pixels therefore arrive in order, whatever the distance of
the slice row. The collector holds stop high while the pixels that it has
scheduled and not yet passed to the port would fill its skid FIFO (16 entries
an eye).

Where requests meet
-------------------

=================================================  ===================================================
case                                               outcome
=================================================  ===================================================
two or more slices request in one cycle            earliest deadline first by block number and
                                                   strip, then alternately between the eyes
a tile is requested while its fill is pending      it hits the pending entry and adds a reference; no
                                                   second request; footprints wait for valid
a fill and a read on one bank                      never in one cycle: reads use phases 0 to 2, fills
                                                   phase 3
a miss on an entry whose fill is in flight         cannot happen: a pending entry keeps a reference
                                                   until it is valid
a miss on an entry that another block still uses   waits until the entry has no references
mesh write while the broadcaster reads             cannot happen: writes during a frame are dropped
                                                   and set MESH_ERR
register write during a frame                      bases take effect at the next frame start; clearing
                                                   ENABLE ends after the running frame
base write in the cycle of frame start             the frame uses the old base
STATUS write-1-to-clear in the cycle of a new      the bit stays set
error
``rst_n`` during a register handshake              ``csr_ack`` does not rise after the assertion,
                                                   and is 0 from the first ``reg_clk`` edge after
                                                   it until the access is done again; an access
                                                   whose ``csr_ack`` has not risen is done after
                                                   release on the reset register state and
                                                   acknowledged once; one whose ``csr_ack`` has
                                                   risen is complete, neither done nor
                                                   acknowledged again
``reg_rst_n`` during a register handshake          ``csr_ack`` falls; the ``clk`` side finishes its
                                                   half; a write that was already done stays done;
                                                   ``csr_req`` must be 0 while ``reg_rst_n`` is
                                                   asserted
=================================================  ===================================================
