First whole sign-off runs
=========================

We ran ``signoff run`` in full on the slice twice and once on the top, on
the routed layouts of runs 4 and 5 (``runs/06-first-layout.rst``), and the
project's own checks on the routed designs.

Slice
-----

Run 1 (layout of run 4, flow at 1174188) ended SIGNOFF FAIL. Its real misses:
static drop of 0.91% on VDD and 0.82% on VSS (limit 0.8%) in the middle of a
reserved M6 band, 18 unread inputs not listed, and the mutant score in the
slice's own draw, 25 of 30 (83.3%, bar 85%). The rest failed only on pending
rows written before any routed layout existed.

Run 2 (layout of run 5, commit 33aa9e0, 12:38 to 14:15) also ended SIGNOFF
FAIL. The wider M5 straps brought the drop to 0.53%, and the listed inputs
passed structure. Slack, clocks, routing (0 router violations), DRC, LVS (the
kit has no deck; metal traced to pins), equivalence, crossings, gate
simulation and coverage (99.4% of lines, 98.8% of branches) passed. Its real
misses:

- mutants: 25 of 30 caught (83.3%, bar 85%), unchanged;
- electrical: ``scan_out[6]`` and ``scan_out[7]`` without a port buffer, which
  the routed repair had removed (mended in e669a72, not yet run);
- sdc: the shift-mode bars of our configuration still asked 5.5 ns of every
  port, while the revised shares give 3.9 to 6.05 ns at the 10 ns shift
  period (mended in ca95f54, not yet run);
- record: no row in ``runs/signoff.csv`` yet.

Figures of run 2: setup slack 25.4 ps, hold 9.2 ps, clock latency 259 ps and
skew 32 ps, power 50.5 mW, drop 0.53%, 435,514 um of signal wire.

Top
---

The first attempt stopped at reading the routed netlist: a trunk buffer and
its net had one name (mended in 35bf9e6). The whole run on the layout of
35bf9e6 started at 13:03. By 14:35 every check but DRC had finished. Slack,
clocks, electrical, sdc, constrained, exceptions, equivalence, gate
simulation, routing, LVS, coverage and mutants passed (the bench's seven runs
took 57 s). The real misses:

- structure: 12 constant outputs (the request's beat count and spare bits,
  bits 31:30 of each pixel stream) and the two low register address bits were
  not listed;
- crossings: the func scan inputs into the slices were not listed, and the
  shift-mode reset entry matched nothing after shift began to hold the resets
  inactive;
- power and ir: the workload programs the registers at 1.25 ns, faster than
  the 10 ns that func signs off, so power was not priced and the drop was not
  judged.

The configuration was mended for all three in 0dba31d and ca95f54; none of it
has been through a whole run yet. DRC of the merged GDS had not finished when
this record was written, and ``levels`` cannot pass while the slice's run
fails.

Own checks
----------

=====================================  ==========================================  =======
check                                  result                                      layout
=====================================  ==========================================  =======
floorplan and scan targets             pass at both levels; SLVT 10.9% (slice)     run 5
                                       and 12.7% (top) of cells
scan shift, every chain                pass: 8 of 8 slice chains, 69 of 69 top     run 5
                                       chains (143,393 bits compared); seen to
                                       fail on a copy with two chains swapped
four-state reset                       pass on the RTL and the routed netlists:    run 5
                                       7 of 7 control outputs known after reset;
                                       seen to fail on a copy with a reset cut
flat timing, eight contexts            every slice port group met at SS and FF     run 5
                                       in func and shift; the top's own hold at
                                       FF misses by 2.0 ps on one path
                                       (``fab_req_ready`` into the tag FIFO)
latency monitors                       fill 8 cycles (bound 9), output 5 (bound    618cb7f
                                       6), every slice
clock rows                             spine registers 742 to 799 ps at SS, each   run 5
                                       port group within 7.5 ps of its mean
=====================================  ==========================================  =======

The landing checks (``.ci/run``) passed on a clean clone of ed73ca5 with an
empty HOME: 12 passed, 0 failed, with coverage at both levels and the top's
mutants (29.8 minutes for the top bench step, with sign-off runs beside it).
