Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and
who had only the requirements and the plan. They worked concrete cases through
it and reported faults that they could show. A second reading of the plan
against the requirements added cases S1 to S5. Cases D1 to D5 were found later
in our own runs and models, and changed the architecture. They and the other
changes since the plan review were then reviewed in the same way (cases A1 to
A5). Each row gives the failing case, its severity, the fix and the test or run
that covers it.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - A beat captured in the slice input register in the cycle in which the
       bank pair registers load misses that slot and is written at edge 10.
     - high
     - Slice, entry and beat are registered with the port data, since the tag
       FIFO head is known a cycle early. Each beat is captured straight into
       its pair's fill register (edge 4) and written at the next fill slot
       (edges 5 to 8).
     - Latency monitors (fill, every slice, beats in all four slot phases).
   * - R2
     - At a band wrap the next band's first box takes an entry whose tile the
       current block still needs, since only queued footprints held
       references.
     - high
     - Each box adds a reference to every entry that it covers, and the block's
       last footprint releases them. A miss allocates only an entry with no
       references.
     - Bench run with an aliasing mesh across a band wrap; directory pipeline
       model with two aliasing blocks in flight.
   * - R3
     - The box went out when the block started, so the lead was the footprint
       queue depth, and the 24-tile column burst stalled the last slice.
     - high
     - The corner pass sends boxes three blocks (768 cycles) ahead through a
       3-deep box FIFO and continues into the next band. The lead is sized on
       15 + 200 + 384 + 9 = 608 cycles.
     - Workload run (rate from frame start) and the 200-cycle fabric run.
   * - R4
     - Without a stop a granted slice streams its whole block, and a falling
       ready overflows a small skid FIFO.
     - high
     - ``px_stop`` pauses the packer mid-block; the skid FIFO (16 entries) covers
       the stop round trip; grants follow the collector's schedule.
     - Bench run with ready held low for 100 to 1,000 cycles at every pixel
       offset, and random ready.
   * - R5
     - At 32 and 128 entries the beat rule, bank address and credits lose rows
       or rate.
     - high
     - Tiles are 8 rows tall at every size; beat k holds row
       (k mod 4) + 4 (k div 4P) and pair (k div 4) mod P; credits are 256
       beats with a 32-deep tag FIFO.
     - Bench workload and fabric runs at 32 and 128 entries; model checks of
       the beat order at every size.
   * - R6
     - Two wide reserved M6 bands left bank-row logic 7 um to 11 um of M5 from
       any strap, above the slice's share of the drop.
     - high
     - Six bands of about 13 um, three over each bank row, with slice M6 straps
       between them.
     - Static IR of the slice on its grid; sign-off ir on the routed slice.
   * - R7
     - The east column is 22 um, too small for the packer, directory and vertex
       store.
     - medium
     - The east column holds pins, port registers and the fill input only; the
       rest goes to the centre band.
     - Floorplan and global placement, density and congestion per region.
   * - R8
     - The kit's SRAM models OR each write into the old word, so reused
       entries read old OR new.
     - medium
     - The project's own plain-overwrite models are used in every simulation
       and named in sign-off.
     - Bench run with entry reuse and complementary patterns.

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - S1
     - With row latencies that differ, a stop within about three cycles of the
       strip 3 to strip 0 grant lets slice 0's first pixels reach the skid
       FIFO ahead of slice 3's last ones.
     - high
     - Every row has the same stage count on the pixel path and on the grant
       and stop path. The collector grants in its own time, counting only
       cycles in which its stop is low, so pixels arrive in schedule order.
     - Bench run with ready low at every pixel offset, including the handover
       cycles.
   * - S2
     - Nothing said what the filter reads outside the source frame, so the
       directory, crossbar, model and software could disagree.
     - medium
     - Edge repetition. The window is clamped into the frame and the crossbar
       takes each outside tap from the clamped column or row.
     - Bench run with a mesh that points outside the frame; model.
   * - S3
     - Reads in flight at a reset return after release and are taken as beats
       of new requests.
     - high
     - After each release the spine keeps requests back for 1,024 cycles and
       discards every beat that arrives; the fabric's bound is 768 cycles.
     - Bench reset runs with a fabric that keeps its reads across the reset,
       and the directed run's 2,000-cycle reset; tile protocol model with a
       reset.
   * - S4
     - Frame change was undefined, and tiles of the old frame could hit in the
       next one.
     - high
     - Frame start latches both bases and invalidates every directory; every
       tile of a frame is filled before the frame ends; mesh writes during a
       frame are dropped and set MESH_ERR.
     - Register run (bases written during a frame are not used, MESH_ERR).
       No test of the repository reaches a frame end without a reset: a
       frame is 8.3 million cycles, beyond the bench's time budget.
   * - S5
     - A block whose boxes span more than the cache window waits on its own
       reference and stops the eye.
     - high
     - Span limit: the corner pass skips the block's fetches, outputs it black
       and sets SPAN_ERR.
     - Bench span run; directed run with boxes of exactly eight and of nine
       tile columns; directory pipeline model with and without the limit.

Found in our own runs
---------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - D1
     - The start of a frame cost about 1,600 cycles in the workload run,
       against the 1,210 that the rate target leaves. Under round robin the
       prefetch tiles of blocks 1 to 3 of some slices reached the fabric
       between the block 0 tiles of others, a block waited for its whole box,
       and the first request waited for two whole mesh rows.
     - high
     - Tile requests carry their box's block number modulo 16 and are served
       earliest deadline first; a pixel issues as soon as its own tiles are
       valid; mesh rows 0 and 1 are broadcast together, column by column.
     - Workload run, rate figure.
   * - D2
     - With the valid bit alone, the first footprint after an aliasing release
       reads the old tile one cycle before the walk reallocates its entry.
     - high
     - A footprint also waits until its box has been walked.
     - Directory pipeline model (walk gate counterexample); bench fabric run
       with the aliasing mesh.
   * - D3
     - A box tile that no footprint reads can still be in flight when the block
       releases it; a later miss takes the entry while the old beats arrive,
       and reads can remain at frame end.
     - high
     - The block's last footprint waits until its whole box is valid.
     - Directory pipeline model (box gate counterexample); bench directed run,
       in which a box tile that no footprint reads returns 700 cycles late.
   * - D4
     - A reset longer than the fabric's 768-cycle bound lets old reads return
       after the 1,024-cycle drain if the bound counts reset cycles.
     - medium
     - The bound counts only cycles in which ``fab_rsp_ready`` is 1.
     - Tile protocol model (drain counterexample); bench reset runs.
   * - D5
     - At 128 entries the credits and the 32-entry tag FIFO fill together, so a
       slot freed one cycle late lets the arbiter grant into a full FIFO.
     - medium
     - The tag FIFO pops in the cycle that takes a tile's last beat.
     - Tile protocol model (late slot counterexample); bench runs at 128
       entries.

Review of the architecture changes
----------------------------------

A reviewer who had no part in the design was given the requirements, the
specification, the interface specification and the models document, and
nothing else. It worked concrete cases through every change since the plan
review, commonest cases first: D1 to D5, the removal of the directory's
stale-fill state, the mesh memories clocked from the register trees, the clock
trunk with its tap balance and trim as they bear on the clock plan and the port
budgets, and the scan chains reordered by clock leaf as they bear on shift. It
reported five faults, two of medium severity and three of low, and found none
in the walk gate, the box gate, the drain bound, the tag FIFO pop, frame start
without the stale-fill state, the mesh memory clocks or the scan reorder. None
of the five changes a rule of the protocol models, so the models stand as they
were.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - A1
     - After routing, rows 0 and 3 extract at -8 ps and rows 1 and 2 at
       +25 ps, and rows 1 and 2 have no repeater to give up. The tap trim
       moved one row at a time, and a repeater (about 24 ps) on row 0 or on
       row 3 alone leaves the spread at 33 ps, so it stopped there, with the
       fabric and pixel port rows 16.5 ps ahead of the mean arrival that
       their budgets count from. A repeater on both rows gives 9 ps.
     - medium
     - The trim tries every combination of repeaters taken out of or put
       into each row, within six a row, and keeps the smallest spread, with
       the fewest changes among equals. The specification says so, and that
       the balance after the trees is one pass against the latest tap.
     - The top's layout run on the release 1.0 netlists (run 13). On
       extracted wires the row means were 707.3, 738.8, 724.1 and 708.8 ps.
       The one-row trim took the repeater out of row 1 and ended at a 17.1 ps
       spread, with rows 0 and 3 8.1 and 6.4 ps ahead of the mean of the
       rows. The new trim put a repeater into rows 0 and 3 together, a move
       that no single row could make, and ended at 14.6 ps, with those rows
       4.0 and 2.5 ps ahead. The sign-off runs judge the port skew.
   * - A2
     - A frame enabled in the first cycle after ``rst_n`` starts at once,
       but its tile requests wait for the 1,024-cycle drain, so its first
       band misses the 1,210 cycles that the rate target leaves for a frame
       start, at about 1.88 pixels a cycle by hand.
     - medium
     - The rate target is counted on a frame that starts after the drain, and
       software that needs it from the first frame after a reset waits for
       ``STATUS.DRAIN`` to clear before it sets ``CTRL.ENABLE``
       (specification, Rates and the prefetch lead). No RTL change, since
       the drain itself must hold the requests.
     - The workload run, which sets ``CTRL.ENABLE`` once ``STATUS.DRAIN`` is
       0 (1.9012 pixels a cycle with the bench of release 1.0). The same run with an ``rst_n`` pulse just
       before the frame is enabled passed every pixel check at 1.8334, with
       the first pixels after 1,603 cycles (run 13), so a target counted from
       a frame enabled in the drain would fail. The bench's reset runs start
       frames during the drain and check every pixel.
   * - A3
     - One eye's port held low for about 2,400 cycles leaves the other 9 block
       columns ahead. The 4-bit compare then reads the leading eye as the
       earlier one, and in a curved band where the fabric port sets the rate
       the eye behind gets fills only when the leading eye has none pending,
       until the lead is 16 blocks. The specification said that the eyes stay
       close.
     - low
     - The specification now gives the behaviour beyond 8 blocks and says
       that the order between the eyes is free. No RTL change, since no
       requirement binds the order between the eyes and the total fabric use
       is the same.
     - Bench stall runs, which hold one eye's ready low for up to 1,000
       cycles and check both eyes' order and pixels.
   * - A4
     - The interface specification said that each row arrives as 32 vertices
       in column order, so a bench or bus monitor written from it would flag
       the paired broadcast of rows 0 and 1. The figures 18 and 41 in the
       specification described the nine columns of strip 0, not its first
       cell.
     - low
     - The interface specification gives the paired order of rows 0 and 1 and
       their two credits, and the specification says that 18 and 41 are for
       the nine columns of strip 0 (62 and 63 for strip 3).
     - The slice bench, whose spine model sends rows 0 and 1 interleaved for
       two credits, and every top-level bench run.
   * - A5
     - The specification called the netlist after the stale-fill removal
       smaller than the one the outline was frozen on, but gave it more
       cells (40,503 against 40,215).
     - low
     - The specification gives the three counts in order (40,215 at the
       freeze, 40,734 after the budget revision, 40,503 after the removal)
       and the release netlist's 14,469 flops.
     - None needed.

The reviewer also listed points that the documents leave unsaid. We answer
those that bear on the design here. A mesh memory's own clock buffer is fed
from the nearest leaf buffer of the tap trees, whichever tap it is under, and
the trees behind clock gates are not used. Setup and hold are repaired again
on extracted wires after the tap trim. A slice starts every frame with three
row credits, whatever it returned in the frame before. A block over the span
limit fetches nothing and is sent black, which the span runs of the bench and
the directed run's second frame check. The sustained-rate run uses a fabric
latency of 100 cycles and the fabric run 200, against the bound of 768.

Mutants that the top-level bench does not catch
-----------------------------------------------

A release counts the slice's mutants that the top-level bench catches alone. In
the slice's draw on the RTL without the directory's stale-fill state, it
catches 26 of the 30 mutants and 18 of the 20 in control logic (run 20). The
table gives our answer for each of the others. Line numbers are those of that
RTL.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - mutant
     - answer
   * - ``warp_block_walk.sv:46``, bit 0 of
       ``slot_bottom + 2'd1`` stuck at 0
     - Caught by the slice bench. It shows first at band 36. Frame start sets
       the corner walk's slots to 0 and 1, and the walk adds 1 to slot 0 only
       at the start of cell rows 3, 6 and so on. Vertex rows are 96 lines
       apart, a frame always starts at band 0 and a slice makes one pixel in
       four cycles, so the corner pass reaches band 36 no earlier than about
       829,000 cycles after frame start (35 bands and 87 blocks of the pixel
       pass). The top-level bench simulates about 9,000 cycles a second, so
       such a run would take about 90 s, more than the time limit of a
       sign-off run and more than twice the budget of the whole bench. The
       slice bench reaches band 37 in about 10 s.
   * - ``warp_tile_cache.sv:291``, the pending flag of bank pair 0 is not
       cleared at the fill slot
     - No allowed input tells it apart. Every fill slot then writes the pair's
       fill register again, which holds the last beat that the pair took, to
       that beat's own address, so the banks get the words that they already
       hold. Only a newer beat of the pair changes the register, and only pair
       3 reports a tile complete. The same fault on pair 3 repeats the last
       tile's completion and marks its entry valid again. The ladder frame of
       the directed run catches that: block 1's only new tile takes the entry
       of the tile requested just before it, and block 1 would read the old
       words long before its own beats arrive.
   * - ``warp_interp.sv:524``, ``stage_valid`` is not cleared by ``rst_n``
     - No allowed input tells it apart. Frame start clears the flag as well.
       After ``rst_n``, ``CTRL.ENABLE`` is 0, so a frame starts only after a
       register write. Until then the stale stage can put one footprint into
       the queue, but a footprint issues only when its block has been walked,
       and no box reaches the directory before the corner pass has the
       frame's vertex rows. Frame start empties the queue.
   * - ``warp_interp.sv:663``, the corner pass hands over a box only once the
       box register is empty
     - The difference is one cycle, which the specification leaves free. When
       the directory takes the waiting box, the next box follows a cycle later.
       Boxes run three blocks (768 cycles) ahead of the pixel pass, with 160
       cycles of margin, so only the cycle of a tile request can move, never
       the order of a slice's requests or a pixel. The workload run with this
       mutant gives the same rate as without it (1.9012 with the bench of
       release 1.0, 1.9009 with that of run 14) and passes.
   * - ``warp_block_walk.sv:35``, bit 6 of the corner walk's next column
       inverted (control draw)
     - Caught by the slice bench's run that starts its frame 201 cycles after
       reset instead of 200. The fault flips the bit at every edge, and the
       corner pass reads the column only at a box handoff. With frame start
       200 cycles after reset every handoff falls at an edge where the column
       reads true. One cycle later column 25 reads as 89, so the band wraps
       after 26 blocks and band 0 requests a wrong tile. The top-level
       bench starts its frames at the parity that hides the fault.
   * - ``warp_tile_dir.sv:177``, the directory state is not cleared by
       ``rst_n`` (control draw)
     - No allowed input tells it apart. Frame start sets every entry invalid
       in the same way. Before it, no entry is allocated, since no box reaches
       the directory, and no entry fills, since the spine discards every beat
       during the drain and no slice requests a tile before frame start.

The top's own draw leaves one survivor, ``spine_vertex_bcast.sv:45``, bit 0 of
the slice number inverted where the left eye's broadcaster reads the credit
counts, so that it checks slice 3's count for slice 2 and never slice 2's.
Frame start gives every slice three credits, and the rows that it sends take
the same from each, so the counts differ only after one slice has returned a
credit that another has not. A slice returns its first credit when its pixel
pass starts band 12 (cell row 1), at least 1,080 blocks of 64 footprints, or
about 276,000 cycles, after the frame's first read. In ordinary traffic the
collector's order lets slice 2 return each credit before slice 3, so the check
that the mutant drops never decides. An input does tell the mutant apart: a
mesh 8 pixels further left in strips 0 to 2 and a fabric that takes no request
for 2,000 cycles when slice 2 asks for its first new tile of band 11's block
88. Row 3 then goes out while slice 2 has no credit, and its block 89 comes out
wrong. That run is about 295,000 cycles, 50 s on the RTL alone, which is more
than the bench's budget for all its runs together, so the bench leaves it out
and the mutant stays listed.
