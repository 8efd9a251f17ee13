Protocol models
===============

The tile request, fill and credit protocol and the directory pipeline were
model-checked in Murphi before the directory RTL was written. ``make model``
runs both models and one copy of each with a fix turned off, which must fail
with its counterexample (Debian package ``rumur``; outside CI).

Models
------

``model/murphi/tile_protocol.m`` is the message model: two slices, the spine's
per-slice request buffers and arbiter with beat credits, the in-order tag FIFO,
an in-order fabric, the fill path, ``rst_n`` with reads in flight and the drain,
and frame start. A message that its receiver does not expect is an error. The
arbiter may grant any waiting slice, since the design serves requests earliest
deadline first and the protocol must not depend on the order.

``model/murphi/tile_dir.m`` is one slice's directory pipeline, cycle by cycle:
the 4-cycle slot, the box FIFO, the walk of one tile a cycle, the tag, state and
reference tables, the request register, the release at pixel 63, the footprint
queue and its phase-3 decision, reads in phases 0 to 2 and the fill slot, in
front of a spine and fabric with two tiles of credit.

Both check ownership (no entry is reallocated while referenced, at most one
read per entry), data (a footprint reads its own tile, a beat carries its own
tile's bytes), order (responses match the tag FIFO head, credits plus
outstanding beats are constant) and deadlock.

=====================================  ==============================================  =========
run                                    result                                          states
=====================================  ==============================================  =========
tile_protocol                          pass                                            178,556
tile_dir                               pass                                            756,035
tile_protocol without the drain        response beat with no read outstanding          1,879
tile_protocol, frame start early       one read per pending entry fails                45
tile_protocol, tag slot freed late     tag FIFO overflow                               28,831
tile_dir without the span check        the slice is never stuck fails (deadlock)       554,957
tile_dir without the walk gate         a footprint reads another tile                  655,705
tile_dir without the box gate          a fill beat for an entry that does not wait,    768,678
                                       or a read outstanding at frame end
tile_dir with only a pending wait      a read is outstanding when the frame ends       784,674
=====================================  ==============================================  =========

The figures are from ``make model THREADS=2 -j2`` on the models as committed
with this note. Every run ends in under two minutes; the whole target takes
about six.

What they found
---------------

- A footprint must wait for the walk of its own box. With the valid bit alone,
  the first footprint after an aliasing release reads the old tile one cycle
  before the walk reallocates the entry. This is the band wrap of review
  finding R2 again.
- The block's last footprint must wait until its whole box is valid. A tile of
  the box that no footprint reads can still be in flight at the release, and a
  later miss then takes its entry while the old beats are on their way. A
  weaker fix, a miss that waits on a pending entry, still leaves reads
  outstanding when a frame ends.
- The span limit is what prevents the self-deadlock: a box wider than the
  window waits on its own reference.
- The drain is needed, and the fabric's bound must not count cycles in which
  ``fab_rsp_ready`` is 0, since a reset may be longer than the bound.
- At 128 entries the credits and the tag FIFO fill exactly together, so the FIFO
  must pop in the cycle in which the tile's last beat is taken.

Each of these is in the specification. The counterexamples are directed tests
in the test plan of the design review table.

Decisions the models made
-------------------------

- Every unit reads the registers as they were at the start of the cycle; there
  is no bypass between the walk, the release, the fill and the footprint
  decision.
- A miss allocates only when the request register is empty. The next box is
  taken in the cycle after the last tile of the previous one.
- The release reaches the directory in the phase-3 decision that follows the
  blue read, and an entry becomes valid at the end of the fill slot that writes
  its last beat.
- Deadlock in the directory model is checked as "never stuck": from every state
  one slot runs with the corner pass, the pixel pass and the fabric acting
  whenever they can, and a state that comes back unchanged is reported. Rumur's
  own liveness check does not finish at this size. The message model uses the
  liveness check.

What they leave out
-------------------

- The directory model has one tile row of 2 entries and 3 tile columns, 4
  blocks of 2 footprints, 2 beats a tile and one beat a fill slot. Tile rows,
  four-tile footprints, the three channels of a pixel, bank pairs, the fill
  latency and the packer's free-buffer condition are not modelled. It has no
  reset.
- The message model is untimed: the ``treq_ready`` round trip, the tag FIFO
  head known a cycle early, the fill pipe stages and the 768 and 1,024-cycle
  figures are outside it. It has 2 slices of 2 entries, 2 beats a tile, 4 beats
  of credit and a tag FIFO of 2. Reset clears the spine and every slice in one
  step.
