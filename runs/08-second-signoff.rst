Second whole sign-off runs
==========================

The first whole run of the top (``runs/07-first-signoff.rst``) finished its
DRC after that record was written. We mended what it found, routed both
levels again (runs 6 and 7), and ran ``signoff run`` in full on the slice and
then on the top, this time with ``--record``.

DRC of the first top run
------------------------

The deck ran on 770 of the die's 3,850 windows. Two rules that stock blocks
never break failed::

    rule/M4.W.3    9408 of 'M4 vertical width may not be an even integer multiple of its minimum width'
    rule/M5.AUX.3  100096 of 'M5 may not bend' at (173.23, 1090.51) in skoll_warp ...

``M5.AUX.3`` came from the GDS merge. The slice and the top each define a
grid via named ``VIA45_1_2_58_58``, with M5 enclosures of 132 nm and 120 nm
that follow each level's strap width. The merge joins cells by name, so every
such via at the top drew both, and the wider one stuck out of the top's
0.12 um M5 straps. ``flow/scripts/gds_unique_vias.py`` now gives the slice's
via cells the prefix ``warp_slice_`` in its GDS, which is also what a parent
needs from a hand-off GDS.

``M4.W.3`` lies only over the slices' banks. The slice grid drops M5 to M4
vias onto each bank's M4 supply pins, and ``fakeram_256x128`` has no layout,
so each via's 96 nm M4 pad stands alone in the GDS. The command draws the LEF
pins of the black boxes that a level places itself, and excuses markers on
them, so the slice's own run passes. At the top the banks sit inside the
slice's GDS and their pins are not drawn. This is listed as a fault of the
command (a ``tool:`` row), and ``make check-nested-pins`` stands in for it::

    M4.W.3: 9408 markers, 9408 on M4 pins of fakeram_256x128 in 8 warp_slice placements, 0 elsewhere
    PASS

Its spoiled run, with every marker moved 0.2 um off the pins, fails.

Layout runs 6 and 7
-------------------

Run 6 routed the slice again at ae23e23, with the port buffers kept through
the routed repair (e669a72) and the via cells renamed. Its one-corner reports
read +14.9 ps of setup at SS and +8.6 ps of hold at FF.

The top was routed twice on the new slice views:

- At ae23e23 the routed repair asked 45 ps of hold, to cover the 2.0 ps that
  flat run 2 missed. The repair undid its second round, and the fast report
  read -17.5 ps on the pixel outputs. That figure was wrong in part: the report
  sessions read the constraints before the parasitics, so the register nearest
  the mean clock arrival, which the port budgets count from, was picked on
  unloaded wires. It lay 25 ps after the output port registers. Sign-off reads
  the parasitics first. With that order (b9c9238) the same layout read +16.0 ps
  of hold, but -4.1 ps of setup on the fabric inputs, where the repair had
  strung nine hold buffers.
- Run 7 (c9cbe4d) asks 30 ps again, and reads the constraints a second time on
  extracted wires before the routed repair. The repair's own session read
  -5.3 ps of setup and +21.0 ps of hold, the one-corner reports +14.9 ps and
  +1.9 ps. Its working parasitics price most nets quickly, which is the likely
  cause of the 20 ps between them.

=======================  ==================  ===============  ==================
figure                   slice, run 6        top, ae23e23     top, run 7
=======================  ==================  ===============  ==================
routed hold margin       8 ps                45 ps            30 ps
setup at SS, WNS / TNS   +14.9 ps / 0        -4.1 ps          +14.9 ps / 0
hold at FF               +8.6 ps             +16.0 ps         +1.9 ps
global route overflow    4                   n/a              142
router violations        0                   0                0
=======================  ==================  ===============  ==================

Flat run 3 (func at FF only, on run 7) met every slice port group in all
eight contexts. The top's own input path from ``fab_req_ready`` into the
request arbiter missed hold by 6.8 ps, where the top alone reads +1.9 ps.

Run 8: grid and hold ECO
------------------------

The top's whole run on run 7 (below) failed static drop on VSS by 0.02%, at
the north end of the spine, beyond the last row of VSS bumps. Run 8
(8461f48) halves the M9 strap pitch to 12.5 um and the M8 pitch to 10 um, so
that each pad covers more straps and the mesh spreads the north end's
current over more metal.

Run 8 also ends the flow with a hold ECO on the routed database
(``flow/scripts/top_hold_eco.tcl``, in the final step). It extracts the
routed wires exactly, reads the constraints again, repairs hold with a 12 ps
margin, and routes again only the nets of new and moved cells (82 nets in
run 8, 0 router violations). On run 7's database it inserted 34 hold buffers
and lifted the two-corner hold from +4.4 to +12.1 ps with setup unchanged. At
a 20 ps margin it inserted 170, ran into setup (+8.3 ps) and ended at
+11.5 ps, so the margin stays at 12 ps.

=======================  ==================  ==================
figure                   top, run 7          top, run 8
=======================  ==================  ==================
commit                   c9cbe4d             8461f48
setup at SS (sign-off)   +16.5 ps            +9.9 ps
hold at FF (sign-off)    +2.9 ps             +12.4 ps
static drop VDD / VSS    1.57% / 1.72%       1.10% / 1.35%
flat top hold at FF      -6.8 ps             +3.7 ps
global route overflow    142                 115
=======================  ==================  ==================

Sign-off figures are from the top's whole runs (below); the drop of run 8 is
from its whole run, since a partial run prices the top's own cells alone
(35.0 mW) and read only 1.07%. Flat run 4 on run 8 met every group in all
eight contexts at SS and FF in func and shift::

    top       internal       11.1                  22.1      (func, SS: setup, hold)
    top       internal      165.9                   3.7      (func, FF)
    all       internal      385.4 u_slice_l0        9.8 u_slice_l0
    PASS

Scan shift (69 of 69 chains, 143,393 bits), the four-state reset of the
routed netlist (7 of 7 control outputs known) and the floorplan and scan
targets pass on run 8.

Slice, third whole run
----------------------

On run 6 at ae23e23, from 18:59 to 19:54: SIGNOFF OPEN, with mutants the only
open check. Electrical (port buffers) and sdc (shift-mode bars) now pass.

=============================  =============================
figure                         slice, third whole run
=============================  =============================
setup at SS                    +24.8 ps
hold at FF                     +8.7 ps
clock latency / skew           256 ps / 25 ps
static drop                    VDD 0.69%, VSS 0.55% (0.8%)
power (workload, TT)           50.97 mW
coverage                       99.4% lines, 98.8% branches
mutants                        25 of 30 (83.3%, bar 85%);
                               control 19 of 20
DRC                            0 beyond stock (76 of 378
                               windows)
=============================  =============================

The five survivors are the same as in the runs before.

Top, second whole run
---------------------

On run 7 at 096cb56, from 19:55 to 21:50: SIGNOFF FAIL. Structure,
crossings and power, which failed the first run, pass. The workload now runs
the register clock at the signed-off 10 ns, and the top's total with each
slice counted at its own run's 50.97 mW is 442.6 mW. What did not pass::

    FAIL  ir     fail drop/VSS: 1.7214 % (at most 1.7), 12.1 mV at clkbuf_leaf_42_clk_tap_row0 (174.96, 1070.82)
    OPEN  drc    rule/M4.W.3: 9226 markers, all on the banks' M4 pins (tool row)
    OPEN  levels warp_slice: build/signoff/warp_slice/report.json says OPEN

``M5.AUX.3`` is gone. The drop led to run 8. Setup +16.5 ps at SS, hold
+2.9 ps at FF, 28 of 30 mutants in the top's draw caught (93.3%), coverage
99.3% of lines and 98.8% of branches.

Top, third whole run
--------------------

On run 8 at fd4d4d2, from 21:51: SIGNOFF OPEN, with only the listed rows
open (``drc`` for the banks' pins, and ``levels`` while the slice is open).
Static drop VDD 1.10% and VSS 1.35%, setup +9.9 ps at SS, hold +12.4 ps at
FF, 442.8 mW with the slices, mutants and coverage within their bars.

The landing checks passed on a clean clone of fd4d4d2 with an empty HOME:
12 passed, 0 failed.
