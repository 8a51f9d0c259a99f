Global and detailed routing
===========================

This run continues from the tree and hold repair of ``runs/clock_tree.rst`` (RTL of commit 5fc255f) with
``flow/route_global.tcl`` and ``flow/route_detail.tcl`` at 8 threads (flow of commit ec95512).

Global route
------------

Signals use M2 to M7 and clocks M4 to M7, with a capacity adjustment of 0.25 on every layer. The router needed three
extra iterations and ended with no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              692817        338410           48.85%             0 /  0 /  0
    M3              940576        413151           43.93%             0 /  0 /  0
    M4              727751        310365           42.65%             0 /  0 /  0
    M5              739228        129425           17.51%             0 /  0 /  0
    M6              521182        221724           42.54%             0 /  0 /  0
    M7              479178         10547            2.20%             0 /  0 /  0
    Total          4100732       1423622           34.72%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 980019 um

On global-route parasitics the design read -136.4 ps (TNS -34.5 ns, 1,485 endpoints) before the stage's repair, about
90 ps worse than after the tree, and -29.3 ps (TNS -0.38 ns) after it, with hold at +8.9 ps. M5 and M7 carry little:
the fill bus runs on M4 and M6, and the vertical signal demand stays on M3.

Detailed route
--------------

The first attempt stopped at once, because the router no longer takes ``-top_routing_layer`` (DRT-0510); the layers now
come from ``set_routing_layers``. The second ran pin access (8 minutes) and track assignment, and its first iteration
took 101 minutes at 8 threads and up to 30 GB, and left 40,613 markers, most of them end-of-line
keep-outs and shorts on M2::

    [INFO DRT-0199]   Number of violations = 40613.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Metal Spacing      156      0   1066      0   2729      0    984      0    263      0     49      0     21
    Short                0      1   3665    177   1630     30    897     35    214     27    199      1      5
    eolKeepOut           0      0  12183      0   1852      0   1833      0    195      0     24      0     27
    Total wire length = 829003 um.

The second iteration reached 20% in 27 minutes, still at 40,613 markers, so it would not have ended within this
session; it was stopped, and the ECO, finishing, the GDS and the full sign-off run were not reached. M2 holds most of the markers while M5 and M7 carry 74 and 6 mm of the 829 mm, so the next run reserves more of
M2 and M3 in global routing, to move wiring up and give the first iteration fewer conflicts.

Reserve on M2 and M3
--------------------

A second global route of the same clock-tree database reserved half of M2 and 40% of M3 (0.25 elsewhere), without the
stage's repair, to move wiring off M2. It needed all 30 extra iterations (12 minutes) and ended with no overflow:

======  ==================  ==================
layer   demand, 0.25 all    demand, M2 0.5 M3 0.4
======  ==================  ==================
M2      338,410 (48.9%)     262,880 (57.3%)
M3      413,151 (43.9%)     376,237 (52.1%)
M4      310,365 (42.7%)     372,043 (51.1%)
M5      129,425 (17.5%)     189,957 (25.7%)
M6      221,724 (42.5%)     235,367 (45.2%)
M7      10,547 (2.2%)       29,296 (6.1%)
======  ==================  ==================

Wire length rose from 980 to 1,021 mm. Setup on global-route parasitics before repair was -139.2 ps, against -136.4 ps.
The router's first iteration on this global route, also at 8 threads, was compared with the first run's at the same
points; it was stopped at 70% when the session ended:

==========  ========================  ========================
progress    0.25 on every layer       M2 0.5, M3 0.4
==========  ========================  ========================
30%         12:47, 9,971 markers      12:18, 7,918 markers
40%         19:16                     17:48
60%         41:06, 19,316 markers     37:55, 15,249 markers
70%         49:38                     47:00
==========  ========================  ========================

The reserve cuts the markers by about a fifth and the time by 5 to 8% so far, for 4% more wire. It is a step, not a
cure: the first iteration still takes well over an hour. The flow's settings keep 0.25 until a whole detailed route
has confirmed the change; the next run routes with the reserve and compares the final marker count and the time of the
later iterations, which the first run's 40,613 markers made the slow part.

Reserve of 65% on M2, 50% on M3 and 15% above
-----------------------------------------------

A third global route of the same clock-tree database, at 6 threads, reserved 65% of M2, 50% of M3 and 15% of M4 to M7,
so that the wiring moves up as well as off M2. It needed its extra iterations once, ended without overflow after
4.7 minutes of routing, and was stopped in its hold repair:

======  ==================  ==================  ==================
layer   demand, 0.25 all    M2 0.5, M3 0.4      M2 0.65, M3 0.5, 0.15
======  ==================  ==================  ==================
M2      338,410 (48.9%)     262,880 (57.3%)     178,016 (59.5%)
M3      413,151 (43.9%)     376,237 (52.1%)     332,440 (53.2%)
M4      310,365 (42.7%)     372,043 (51.1%)     424,287 (52.2%)
M5      129,425 (17.5%)     189,957 (25.7%)     218,963 (26.3%)
M6      221,724 (42.5%)     235,367 (45.2%)     264,550 (44.8%)
M7      10,547 (2.2%)       29,296 (6.1%)       31,537 (5.8%)
wire    980 mm              1,021 mm            1,008 mm
======  ==================  ==================  ==================

Setup before the stage's repair read -94.7 ps, against -136.4 and -139.2 ps. The flow took this reserve for the run on
the frozen outline (``runs/full_pass.rst``), where the router's first iteration took 79:50 at 8 threads and left
31,177 markers, against 101:43 and 40,613 here:

==========  ========================  ========================
progress    0.25 on every layer       M2 0.65, M3 0.5, 0.15
==========  ========================  ========================
10%         3:38                      2:14
30%         12:47, 9,971 markers      10:16, 8,322 markers
50%         26:50                     18:36
70%         49:38                     39:52, 15,391 markers
100%        101:43, 40,613 markers    79:50, 31,177 markers
==========  ========================  ========================

The second run is on the larger outline as well, so the two effects are not separated. M2's end-of-line keep-outs fell
from 12,183 to 8,124, while M4's shorts and keep-outs rose (1,574 and 2,460, against 897 and 1,833), as M4 took the
wiring that left M2.
