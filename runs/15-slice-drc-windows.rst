Run 15: the slice's DRC over more of its windows
================================================

Sign-off's DRC cuts the slice into 378 windows of about 10 um (14 columns of
9.49 um and 27 rows of 9.81 um) and judges 76 of them in a run, drawn by its
seed. Every whole run of the slice so far drew the same 76. We ran the DRC
with seeds 1 to 7 on the slice layout of release 1.0, side by side, each
with its own output folder, to judge at least 90% of the windows at least
once.

That layout is also release 1.1's. The fresh build of 1fdefbb gave the same
slice DEF, database, netlist and SPEF, byte for byte, and a GDS whose cells
and shapes compare equal (it differs only in the GDS records' dates).

Sign-off runs
-------------

``signoff run signoff/warp_slice.toml --only drc --seed N --out
build/signoff/warp_slice.drc_seedN`` for N = 1 to 7, three or two at a time on
three or four cores each (``make drc-seeds-warp_slice`` runs the same). The
windows are found from the GDS that each run cut for them, and counted by
``tests/drc_windows.py``.

=========  =======  =====  ===============  ===============  ======
run        windows  new    union            judged markers   time
=========  =======  =====  ===============  ===============  ======
whole run  76       76     76 (20.1%)       0                35 min
seed 1     76       49     125 (33.1%)      0                25 min
seed 2     76       35     160 (42.3%)      0                26 min
seed 3     76       20     180 (47.6%)      0                26 min
seed 4     76       10     190 (50.3%)      0                33 min
seed 5     76       7      197 (52.1%)      0                34 min
seed 6     76       8      205 (54.2%)      0                33 min
seed 7     76       7      212 (56.1%)      0                35 min
=========  =======  =====  ===============  ===============  ======

Every run passed its DRC check with no marker judged. The markers that it
does not judge lie in rules that stock blocks break too, 40,000 to 43,000 a
run, in 11 to 13 of these rules: GATE.ACTIVE.S.4, GATE.S.1, LIG.LISD.S.7,
LIG.S.4-5, M1.S.2, M4.S.3, M4.S.4, M4.S.5, M5.S.5, V0.S.1, V2.M3.AUX.2,
V4.M5.AUX.2 and V5.M6.AUX.2. No other rule fired in any run, so no defect of
the layout was found.

The draw is not even. Of the 298 windows that hold standard cells, 206 were
judged, most of them in the centre band, where the cells are densest. Of the
80 windows over the bank interiors, which hold none, 6 were judged once each.
Each further seed added fewer new windows, 7 or 8 after the fourth, so at
this rate about 18 more seeds would be needed for the cell windows alone, and
the bank windows would stay mostly unjudged.

The flow's deck over the bank areas
-----------------------------------

Since sign-off almost never judges the windows over the banks, the flow's own
KLayout deck was run over them (``make drc-banks-warp_slice``). A first try
ran the deck over the whole slice GDS. It spent over an hour on one
operation of rule GATE.ACTIVE.S.4 in its hierarchical mode, at 15 GB and
still growing, and was stopped after 97 minutes, since it put the release
build's memory at risk.

``tests/bank_drc.py`` instead cuts each bank's area out of the slice GDS, the
bank's outline plus 2 um, with 1 um more of halo, and runs the deck on the
eight cuts. Markers in the halo come from the cut's own edges and are left
out. Inside, every rule must be one that sign-off's slice runs above list, and
the markers of M4.W.3 must lie on the banks' M4 pins, since the slice GDS
draws no pins for the banks. It took 4 minutes on 7 cores::

    8 bank areas judged, 80 of sign-off's 378 windows wholly inside them
      M4.S.5: 82 (allowed)
      M4.W.3: 16 (on bank pins)
      M5.S.5: 189 (allowed)
      V5.M6.AUX.2: 29 (allowed)
    PASS

With these 80 windows, 286 of the 378 windows (75.7%) have been judged, and
the 90% that was asked for is not reached. Sign-off's own share is 56.1%. The
pending list keeps the item (``slice_drc_windows``).

The project's scripts were each seen to fail on a bad input. The window count
fails on a marker line that it cannot read and on a run folder that lacks
some of its window files. The bank areas' check fails when the allowed list
holds M4.S.5 alone (218 markers of M5.S.5 and V5.M6.AUX.2 not allowed).

The top's DRC keeps the windows of its whole runs (770 of 3,850).

Not run or not met
------------------

- 90% of the slice's windows: 56.1% by sign-off, 75.7% with the bank areas.
- The flow's deck over the whole slice did not finish.
- No seed other than the whole run's was run on the top.
