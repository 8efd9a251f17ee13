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

Flat slack of the current build
-------------------------------

The build of abda0a2 (run 20, the register port's acknowledge held to
``reg_clk`` edges) was timed flat by ``make flat-timing`` with the same budgets,
on the routed netlists and the flow's SPEF files with propagated clocks. Every
slice port group meets setup and hold in all eight contexts, at SS and FF, in
func and in shift. The worst setup margin of a port group is 231.2 ps (fill in,
l2) and the worst hold margin 30.3 ps (scan in, r0, at FF). The worst paths
overall are inside a slice (setup +17.4 ps at SS) and inside the top (hold
+12.6 ps at FF). The slice's netlist is release 1.1's; the groups moved with
the top's new layout. The tables below are printed by ``python3
tests/budget_revision.py --contexts``.

Setup at SS, func (ps)

========  =====  =====  =====  =====  =====  =====  =====  =====
group     l0     l1     l2     l3     r0     r1     r2     r3
========  =====  =====  =====  =====  =====  =====  =====  =====
fill in   274.7  231.7  231.2  277.3  318.5  262.9  264.5  305.2
vtx in    563.0  543.3  555.9  556.9  586.6  555.7  558.3  566.3
vtx out   607.7  557.5  630.2  601.6  626.1  621.0  632.6  626.5
treq in   416.0  426.4  420.0  407.9  403.8  418.0  417.6  424.3
treq out  560.2  536.7  551.1  553.3  574.3  545.7  557.9  560.2
px in     579.7  573.8  580.5  589.6  606.5  567.2  575.6  584.6
px out    551.6  549.3  569.7  561.3  579.8  555.6  561.8  578.3
rst_n in  462.8  520.9  456.3  418.6  454.7  393.1  477.4  429.1
========  =====  =====  =====  =====  =====  =====  =====  =====

Hold at FF, func (ps)

========  =====  =====  =====  =====  =====  =====  =====  =====
group     l0     l1     l2     l3     r0     r1     r2     r3
========  =====  =====  =====  =====  =====  =====  =====  =====
fill in   84.1   85.5   78.5   98.2   62.9   70.9   73.0   67.6
vtx in    43.7   53.2   51.5   48.6   40.2   49.1   55.3   43.0
vtx out   52.1   75.7   40.3   55.3   46.8   43.4   41.7   46.2
treq in   104.8  100.4  97.9   108.0  106.5  100.2  98.1   95.9
treq out  33.1   42.1   36.9   31.9   30.7   38.2   40.7   34.5
px in     53.5   69.2   60.8   67.3   52.9   72.8   62.2   55.1
px out    33.6   42.7   32.9   39.4   32.4   36.3   31.3   30.4
rst_n in  125.7  103.2  130.4  142.8  132.5  159.3  115.4  137.5
scan in   31.4   118.6  253.9  395.6  30.3   96.1   271.6  419.0
scan out  111.4  209.4  397.2  489.3  103.4  201.0  361.8  514.6
========  =====  =====  =====  =====  =====  =====  =====  =====
