Slice port budgets
==================

One slice constraint set and one set of port budgets serve all eight slice
instances, in both orientations and at the ends and the middle of the spine.
The budgets are input and output delays on the slice ports, counted from the
mean clock arrival at the slice's registers, as shares of the 909 ps period.
Hold is budgeted as 20 ps outside the slice on every port.

We revised the budgets exactly once, from the first flat run of the whole
hierarchy with extracted parasitics. The budgets in
``constraints/warp_slice_budgets.tcl`` are the revised ones, and they are the
one slice budget set from here on.

Method
------

For each port group and direction, the slice's own run gives the slack of its
part of the path under the old budget, and the flat run gives the slack of
the whole path in each context. At the worst context, the outside part took

  outside = old budget + slice slack - flat slack

and the new budget is that time plus half of the worst flat slack, rounded
down to 5 ps, so that the slice and the spine keep equal margins. Setup at SS
in func decides the budgets. Flat hold at FF passed in every context, so the
hold budget stays at 20 ps. ``slice_id`` is tied at the top and the scan ports
have no func setup path, so these groups keep the first budget.
``tests/budget_revision.py`` computes the table and the per-context tables
below from the flat run's CSV and the slice's port group report.

Budgets
-------

The figures come from flat run 1: the slice routed from commit 1174188 with
the first budgets, and the top routed from commit 8f44262 with that slice's
views (``make flat-timing``, routed netlists and the flow's SPEF files,
propagated clocks).

=========  ====  ===========  ==========  =======  ==========  ==========
group      dir   slice slack  flat slack  outside  old budget  new budget
=========  ====  ===========  ==========  =======  ==========  ==========
fill       in    63.2         276.6       286.6    500 (0.55)  420 (0.462)
vtx        in    179.9        527.4       152.5    500 (0.55)  415 (0.457)
vtx        out   163.3        588.4       74.9     500 (0.55)  365 (0.402)
treq       in    90.6         445.6       145.0    500 (0.55)  365 (0.402)
treq       out   157.0        545.8       111.2    500 (0.55)  380 (0.418)
px         in    235.4        569.0       166.4    500 (0.55)  450 (0.495)
px         out   135.9        559.2       76.6     500 (0.55)  355 (0.391)
rst_n      in    250.9        393.5       357.4    500 (0.55)  550 (0.605)
slice_id   in    244.4        no path     n/a      500 (0.55)  500 (0.55)
scan       in    207.3        no path     n/a      500 (0.55)  500 (0.55)
scan       out   151.1        no path     n/a      500 (0.55)  500 (0.55)
=========  ====  ===========  ==========  =======  ==========  ==========

Slack is in ps, at SS in func. Budgets are in ps, with the share of the
period in parentheses. The fill outputs carry no signal (the slice has no
``fill_`` output).

Flat slack before the revision
------------------------------

Worst slack of each port group in each context in flat run 1. The contexts are
the slice rows from the north (0 to 3), on the left (l, R0) and right (r, MY)
of the spine.

Setup at SS, func (ps)

========  =====  =====  =====  =====  =====  =====  =====  =====
group     l0     l1     l2     l3     r0     r1     r2     r3
========  =====  =====  =====  =====  =====  =====  =====  =====
fill in   357.3  283.4  276.6  355.3  390.9  297.3  324.8  398.4
vtx in    564.7  527.4  549.1  578.1  568.6  547.9  551.3  559.1
vtx out   588.4  630.6  618.0  604.1  618.8  589.0  625.7  612.0
treq in   461.2  446.1  455.7  445.6  468.0  453.4  463.6  458.6
treq out  555.8  545.8  566.6  554.2  546.8  550.1  549.5  555.4
px in     603.8  569.0  594.5  617.6  611.9  588.4  598.2  582.1
px out    567.0  559.2  573.9  576.0  564.3  575.5  577.7  581.0
rst_n in  504.1  393.5  470.3  450.3  504.6  504.4  485.2  460.3
========  =====  =====  =====  =====  =====  =====  =====  =====

Hold at FF, func (ps)

========  =====  =====  =====  =====  ====  =====  =====  =====
group     l0     l1     l2     l3     r0    r1     r2     r3
========  =====  =====  =====  =====  ====  =====  =====  =====
fill in   72.7   70.6   61.3   62.2   55.6  66.1   61.6   55.3
vtx in    31.5   47.9   33.3   31.1   30.9  33.7   37.3   31.0
vtx out   62.6   45.5   55.8   62.7   48.4  68.6   49.4   59.0
treq in   69.8   76.0   69.8   76.5   64.1  65.9   65.9   66.6
treq out  66.0   50.5   59.6   66.0   67.4  53.7   57.0   65.1
px in     54.9   72.3   55.2   49.0   48.0  58.3   57.6   45.9
px out    63.1   56.5   60.2   59.7   60.3  53.0   58.7   60.2
rst_n in  103.2  157.5  117.9  127.8  99.1  102.7  113.5  118.8
scan in   50.8   105.1  291.3  320.8  60.9  93.5   291.7  407.7
scan out  83.6   189.2  317.9  491.2  68.7  197.4  368.0  485.7
========  =====  =====  =====  =====  ====  =====  =====  =====

Flat slack after the revision
-----------------------------

Flat run 2 takes the slice routed with the revised budgets (and the wider M5
straps of the same run) and the top routed on its views, both from commit
35bf9e6. Every slice port group meets setup and hold in all eight contexts,
at SS and FF, in func and in shift. The worst setup margin of a group fell
from 276.6 ps (fill in) to 197.4 ps. The slice's own slack under the new
budgets, at SS in func, is 55.8 ps (fill in), 254.1 and 315.2 ps (vtx in and
out), 193.2 and 288.0 ps (treq), 258.9 and 322.4 ps (px) and 167.0 ps
(rst_n): the layout tools spend slack beyond their target on area, so the
slice's share did not grow by the full amount that it was given. The run fails on one path of the top's own: hold into
the tag FIFO from ``fab_req_ready`` at FF, -2.0 ps in func and in shift.

Setup at SS, func (ps)

========  =====  =====  =====  =====  =====  =====  =====  =====
group     l0     l1     l2     l3     r0     r1     r2     r3
========  =====  =====  =====  =====  =====  =====  =====  =====
fill in   263.2  218.5  219.6  293.9  289.3  197.4  260.8  311.0
vtx in    553.3  523.7  558.4  559.1  558.2  537.1  542.5  561.7
vtx out   606.6  653.5  635.5  570.5  648.1  554.9  641.3  627.5
treq in   384.2  398.4  421.4  441.5  430.9  409.7  423.9  439.4
treq out  542.6  529.4  555.5  558.0  530.1  525.5  518.8  561.0
px in     557.0  530.7  566.9  583.7  569.4  539.7  566.2  582.8
px out    540.4  553.9  555.1  555.7  550.9  549.0  545.6  566.6
rst_n in  427.9  415.3  484.2  412.8  523.2  428.3  422.1  458.5
========  =====  =====  =====  =====  =====  =====  =====  =====

Hold at FF, func (ps)

========  =====  =====  =====  =====  ====  =====  =====  =====
group     l0     l1     l2     l3     r0    r1     r2     r3
========  =====  =====  =====  =====  ====  =====  =====  =====
fill in   93.2   88.9   70.8   66.0   71.0  81.9   66.6   63.2
vtx in    61.5   73.5   53.0   55.3   58.4  67.6   55.2   49.5
vtx out   56.4   36.9   48.0   80.4   37.6  84.3   44.6   54.4
treq in   101.3  95.1   80.2   72.2   80.1  87.9   79.0   72.8
treq out  76.8   59.7   69.9   76.6   76.7  70.6   75.1   76.3
px in     64.8   89.7   66.2   58.4   70.7  81.8   69.1   59.7
px out    67.8   38.3   44.2   50.2   48.2  65.7   44.5   66.3
rst_n in  140.3  153.7  109.7  140.5  96.3  142.4  141.5  117.5
scan in   28.5   67.5   286.6  445.8  30.5  129.8  257.7  463.6
scan out  102.3  189.8  335.4  487.0  97.5  203.6  358.6  516.3
========  =====  =====  =====  =====  ====  =====  =====  =====

Flat slack of the release build
-------------------------------

The release 1.1 build of 1c894a8 (run 17) was timed flat by
``make flat-timing`` with the same budgets, on the routed netlists and the
flow's SPEF files with propagated clocks. Every slice port group meets setup
and hold in all eight contexts, at SS and FF, in func and in shift. The worst
setup margin of a port group is 221.0 ps (fill in, l2) and the worst hold
margin 26.4 ps (scan in, r0, at FF). The worst paths overall are inside a
slice (setup +17.4 ps at SS) and inside the top (hold +8.4 ps at FF, at a
fabric input). The slice layout is release 1.0's. Against release 1.0's
build (run 11) only the scan groups moved by more than 1 ps, by up to 8.9 ps,
since the top's end of each chain changed with its layout.

Setup at SS, func (ps)

========  =====  =====  =====  =====  =====  =====  =====  =====
group     l0     l1     l2     l3     r0     r1     r2     r3
========  =====  =====  =====  =====  =====  =====  =====  =====
fill in   303.3  262.7  221.0  287.4  320.3  223.1  239.4  314.8
vtx in    579.9  564.1  543.7  567.7  589.1  554.2  526.5  574.4
vtx out   602.5  620.5  641.2  604.8  621.2  631.9  584.8  624.6
treq in   412.1  431.7  397.4  422.4  433.0  386.3  400.6  434.8
treq out  554.6  544.5  548.2  561.8  528.0  525.9  541.4  565.7
px in     596.5  566.6  563.8  575.2  605.9  546.7  552.7  585.2
px out    548.2  553.1  555.1  612.3  527.0  548.0  556.1  619.4
rst_n in  480.0  445.8  496.6  473.3  520.3  378.8  441.7  516.8
========  =====  =====  =====  =====  =====  =====  =====  =====

Hold at FF, func (ps)

========  =====  =====  =====  =====  =====  =====  =====  =====
group     l0     l1     l2     l3     r0     r1     r2     r3
========  =====  =====  =====  =====  =====  =====  =====  =====
fill in   92.0   83.9   86.8   75.9   66.5   71.5   80.9   70.5
vtx in    46.9   59.1   59.3   48.4   42.9   57.4   62.8   41.2
vtx out   52.7   43.8   38.2   54.1   44.7   36.7   62.9   46.1
treq in   107.5  99.5   107.3  101.7  94.6   113.7  107.2  95.7
treq out  36.2   34.8   40.7   26.9   46.1   41.4   38.9   27.1
px in     54.6   72.3   68.9   75.3   51.2   79.5   75.5   66.8
px out    34.5   33.4   51.1   26.9   41.9   36.7   34.0   28.1
rst_n in  120.1  139.3  110.5  121.9  99.1   170.7  132.9  100.7
scan in   29.5   102.6  299.9  390.5  26.4   120.4  304.5  438.3
scan out  120.7  202.4  367.4  519.6  109.9  235.7  400.9  493.5
========  =====  =====  =====  =====  =====  =====  =====  =====
